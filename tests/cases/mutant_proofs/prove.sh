#!/bin/bash
# Sequential equivalence of RTL modules with a mutated copy, judged on a miter: prove.sh OUT NAME
# NAME is a line of proofs.txt. The miter's output bad must stay low from the all-zero start.
set -u
out=$1
name=$2
here=tests/cases/mutant_proofs
limit=${PROOF_SECONDS:-1800}
depth=${PROOF_DEPTH:-8}

read -r _ mutation miter files <<< "$(awk -v name="$name" '$1 == name' "$here/proofs.txt")"
if [ -z "${miter:-}" ]; then
  echo "prove: no proof $name in $here/proofs.txt"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out/mutant"

# mutated copies, renamed
changed=""
for file in $files; do
  copy="$out/mutant/$(basename "$file")"
  sed -f "$here/$mutation" "$file" > "$copy"
  if ! cmp -s "$file" "$copy"; then
    diff "$file" "$copy" >> "$out/mutation.diff"
    sed -i -E 's/^module ([a-z_0-9]+)/module \1_mutant/' "$copy"
    changed="$changed $copy"
  fi
done
if [ -z "$changed" ]; then
  echo "prove: $mutation changed no line of $files"
  exit 1
fi

# miter model
cat > "$out/miter.ys" <<SCRIPT
read_slang --ignore-assertions rtl/wab_pkg.sv $files $changed rtl/wab_clock_gate.sv sim/cells/ICGx2_ASAP7_75t_L.sv $here/$miter --top ${miter%.sv}
hierarchy -top ${miter%.sv}
proc
flatten
memory -nomap
memory_map
opt_clean
formalff -declockgate
opt_clean
select -assert-none t:\$dlatch t:\$_DLATCH_*
# Every flop is on the global clock now. The clock net is tied low, so each clock gate's
# latch passes the enable of its cycle.
formalff -clk2ff
delete -input w:clk
setundef -undriven -zero
setundef -init -zero
opt -fast -noff
dffunmap
techmap
opt -fast -noff
dffunmap
aigmap
opt_clean
stat
write_aiger -zinit -map $out/miter.map $out/miter.aig
SCRIPT
if ! TMPDIR=/tmp yosys -q -l "$out/miter.log" "$out/miter.ys" > /dev/null 2>&1; then
  echo "prove: the miter model failed, see $out/miter.log"
  exit 1
fi
if [ "$(grep -c '^output' "$out/miter.map")" != 1 ]; then
  echo "prove: the miter must have exactly one output"
  exit 1
fi

# A bounded search from the start finds a difference, and the miter's relation between the
# copies is inductive when the property holds in every cycle after one that satisfies it.
TMPDIR=/tmp timeout "$limit" yosys-abc -c "read_aiger $out/miter.aig; print_stats; bmc3 -F $depth" \
  > "$out/bmc.log" 2>&1
tail -n 1 "$out/bmc.log"
if grep -q "was asserted in frame" "$out/bmc.log"; then
  echo "prove: $name differs from its mutant"
  exit 1
fi
if ! grep -q "No output asserted in $depth frames" "$out/bmc.log"; then
  echo "prove: $name bounded search did not finish"
  exit 1
fi
TMPDIR=/tmp timeout "$limit" yosys-abc -c "read_aiger $out/miter.aig; ind -F 2 -v" > "$out/ind.log" 2>&1
tail -n 1 "$out/ind.log"
if grep -q "Networks are equivalent" "$out/ind.log"; then
  echo "prove: $name equivalent"
  exit 0
fi
echo "prove: $name not proved equivalent"
exit 1
