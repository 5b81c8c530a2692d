#!/bin/bash
# Sequential equivalence of wab_bank with a mutated copy: prove.sh OUT MUTATION.sed [renamed]
# Under "renamed" the mutant starts in the renamed copy of the design's all-zero start.
set -u
out=$1
mutation=$2
start=${3:-}
here=tests/cases/seed_proof
limit=${PROOF_SECONDS:-5000}
mkdir -p "$out"

# mutated copy
rm -rf "$out/rtl_mutant"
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
model() {
  sed -e "s#@DIR@#$here#g" -e "s#@RTL@#$2#g" -e "s#@INDEX_MODEL@#$3#g" -e "s#@START@#$4#" \
    -e "s#@OUT@#$out/$1#g" "$here/bank_model.ys" > "$out/$1.ys"
  if ! TMPDIR=/tmp yosys -q -l "$out/$1.log" "$out/$1.ys" > /dev/null 2>&1; then
    echo "prove: the model of $1 failed, see $out/$1.log"
    exit 1
  fi
}
model design rtl sim/macros/fakeram7_64x256.sv ""
if [ "$start" = renamed ]; then
  model mutant "$out/rtl_mutant" "$here/index_ram_swapped.sv" \
    "setattr -set init 6'b010000 w:u_index_unit.work_set w:u_index_unit.head_set_q w:u_drain.held_set*"
else
  model mutant "$out/rtl_mutant" sim/macros/fakeram7_64x256.sv ""
fi

# ports are matched by order
if ! cmp -s <(grep '^input\|^output' "$out/design.map") <(grep '^input\|^output' "$out/mutant.map"); then
  echo "prove: the two models have different ports"
  exit 1
fi

TMPDIR=/tmp timeout $((limit + 600)) yosys-abc -c "dsec -n -r -m -v -T $limit $out/design.aig $out/mutant.aig" \
  > "$out/dsec.log" 2>&1
tail -n 3 "$out/dsec.log"
if grep -q "Networks are equivalent" "$out/dsec.log"; then
  echo "prove: equivalent"
  exit 0
fi
echo "prove: not proved equivalent"
exit 1
