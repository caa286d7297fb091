#!/bin/bash
# Proves that a mutant of rtl/bp_accum.sv leaves the accumulator's outputs equal
# to the RTL's in every cycle, the bank write address and data in every cycle
# that writes a bank (tests/cases/mutant_equiv/README.rst), from power-up with
# every register at 0 and with every input free.
#   scripts/accum_mutant_equiv.sh MUTANT.sed OUT_FOLDER
# The sed script must change exactly the lines it names, or the check fails.
set -u
mutant=$1
out=$2
name=$(basename "$mutant" .sed)
here=$(cd "$(dirname "$0")/.." && pwd)
cases=$here/tests/cases/mutant_equiv

fail() { echo "accum mutant equivalence: FAIL, $name: $*"; exit 1; }

[ -f "$mutant" ] || fail "no mutant $mutant"
command -v yosys > /dev/null || fail "yosys not found"
command -v yosys-abc > /dev/null || fail "yosys-abc not found"
command -v sby > /dev/null || fail "sby not found"

rm -rf "$out"
mkdir -p "$out/src"
cp "$here/rtl/bp_accum.sv" "$here/rtl/bp_clock_gate.sv" "$cases/icg_model.sv" \
    "$cases/bp_accum_mutant_miter.sv" "$cases/bp_accum_mutant_proof.sv" "$out/src/"
sed -f "$mutant" -e 's/^module bp_accum #($/module bp_accum_mutant #(/' "$here/rtl/bp_accum.sv" > "$out/src/bp_accum_mutant.sv"
changed=$(diff "$here/rtl/bp_accum.sv" "$out/src/bp_accum_mutant.sv" | grep -c '^>')
expected=$(( $(grep -c '^s/' "$mutant") + 1 ))
[ "$changed" -eq "$expected" ] || fail "the mutant changed $changed lines of rtl/bp_accum.sv, expected $expected (its expressions and the module name)"

# the accumulator's own concurrent assertions are dropped, because the front end
# does not take them, and the miter's are read apart from it
cat > "$out/equiv.sby" <<SBY
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --ignore-assertions --top bp_accum_mutant_miter icg_model.sv bp_clock_gate.sv bp_accum.sv bp_accum_mutant.sv bp_accum_mutant_miter.sv
read_slang --top bp_accum_mutant_proof bp_accum_mutant_proof.sv
hierarchy -top bp_accum_mutant_proof
proc
flatten
setundef -init -zero
opt_clean

[files]
src/icg_model.sv
src/bp_clock_gate.sv
src/bp_accum.sv
src/bp_accum_mutant.sv
src/bp_accum_mutant_miter.sv
src/bp_accum_mutant_proof.sv
SBY

# The prover's budget: the proof took about 4 minutes on the machine of run 14,
# and was still working after 10 on a slower one (2.0 GHz cores), run 15's;
# a proof cut off by the budget fails.
budget=${MUTANT_PROOF_SECONDS:-1800}
( cd "$out" && timeout $budget sby -f equiv.sby > sby.log 2>&1 )
status=$?
verdict=$(awk '{print $1}' "$out/equiv/status" 2>/dev/null)
[ "$status" -eq 124 ] && fail "the prover timed out after $budget s ($out/sby.log)"
if [ "$verdict" = PASS ] && [ "$status" -eq 0 ]; then
    echo "accum mutant equivalence: PASS, $name: every output of the accumulator equals the RTL's in every cycle from power-up, the write address and data in every cycle that writes a bank (PDR, $out/sby.log)"
    exit 0
fi
trace=$(ls "$out"/equiv/engine_0/*.vcd 2>/dev/null | head -1)
fail "the prover says ${verdict:-nothing} (exit $status)${trace:+, trace $trace}; $out/sby.log"
