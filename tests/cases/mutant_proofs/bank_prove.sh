#!/bin/bash
# Sequential equivalence of wab_bank with a mutated copy, both from the all-zero start:
# bank_prove.sh OUT MUTATION.sed
set -u
out=$1
mutation=$2
here=tests/cases/mutant_proofs
limit=${PROOF_SECONDS:-3600}
depth=${PROOF_DEPTH:-8}
rm -rf "$out"
mkdir -p "$out"

# mutated copy
cp -r rtl "$out/rtl_mutant"
for file in "$out"/rtl_mutant/*.sv; do
  sed -i -f "$mutation" "$file"
done
if diff -rq rtl "$out/rtl_mutant" > /dev/null; then
  echo "prove: $mutation changed no line of the RTL"
  exit 1
fi
diff -r rtl "$out/rtl_mutant" > "$out/mutation.diff"

# models of both copies
for copy in design mutant; do
  rtl=rtl
  [ "$copy" = mutant ] && rtl="$out/rtl_mutant"
  sed -e "s#@DIR@#$here#g" -e "s#@RTL@#$rtl#g" -e "s#@OUT@#$out/$copy#g" "$here/bank_model.ys" > "$out/$copy.ys"
  if ! TMPDIR=/tmp yosys -q -l "$out/$copy.log" "$out/$copy.ys" > /dev/null 2>&1; then
    echo "prove: the model of $copy failed, see $out/$copy.log"
    exit 1
  fi
done

# ports are matched by order
if ! cmp -s <(grep '^input\|^output' "$out/design.map") <(grep '^input\|^output' "$out/mutant.map"); then
  echo "prove: the two models have different ports"
  exit 1
fi

# a bounded search from the start finds a difference quickly
TMPDIR=/tmp timeout "$limit" yosys-abc -c "miter $out/design.aig $out/mutant.aig; bmc3 -F $depth" > "$out/bmc.log" 2>&1
tail -n 1 "$out/bmc.log"
if grep -q "was asserted in frame" "$out/bmc.log"; then
  echo "prove: the mutant differs"
  exit 1
fi
if ! grep -q "No output asserted in $depth frames" "$out/bmc.log"; then
  echo "prove: bounded search did not finish"
  exit 1
fi

TMPDIR=/tmp timeout $((limit + 600)) yosys-abc -c "dsec -n -r -m -v -T $limit $out/design.aig $out/mutant.aig" \
  > "$out/dsec.log" 2>&1
tail -n 2 "$out/dsec.log"
if grep -q "Networks are equivalent" "$out/dsec.log"; then
  echo "prove: equivalent"
  exit 0
fi
echo "prove: not proved equivalent"
exit 1
