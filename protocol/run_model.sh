#!/usr/bin/env bash
# Build and run one Murphi model: run_model.sh pass|counterexample NAME SOURCE DEADLOCK BUILD
set -u

expect=$1
name=$2
source=$3
deadlock=$4
build=$5
threads=${THREADS:-4}
limit=${TIME_LIMIT:-300}

rumur --threads "$threads" --deadlock-detection "$deadlock" \
      --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1 \
  || { cat "$build/$name.rumur.log" >&2; echo "FAIL $name: rumur could not read the model" >&2; exit 1; }
cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
  || { echo "FAIL $name: verifier did not compile" >&2; exit 1; }

start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$build/$name.log" | tail -1 | tr -dc 0-9)
finding=$(grep -A2 'error trace for the error' "$build/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//')

if [ "$status" -eq 124 ]; then
  echo "FAIL $name: no result within $limit s (see $build/$name.log)" >&2
  exit 1
fi

case "$expect" in
  pass)
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
      echo "PASS $name: ${states:-?} states, $seconds s"
      exit 0
    fi
    echo "FAIL $name: $finding (see $build/$name.log)" >&2
    exit 1
    ;;
  counterexample)
    if [ "$status" -eq 1 ] && [ -n "$finding" ]; then
      echo "PASS $name (expected counterexample): $finding, ${states:-?} states, $seconds s"
      exit 0
    fi
    echo "FAIL $name: the variant without the fix found no counterexample" >&2
    exit 1
    ;;
esac
echo "FAIL $name: unknown expectation $expect" >&2
exit 1
