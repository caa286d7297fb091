#!/bin/bash
# Proves that a mutant of rtl/bp_seq.sv leaves the sequencer's outputs equal to
# the RTL's in every cycle, tag_phase whenever tag_valid is 1
# (tests/cases/mutant_equiv/bp_seq_miter.sv says why that suffices), from
# power-up with every register at 0 and with every input free, rst_n and the
# clock included. Both copies take the behavioural clock-gate model, and PDR
# proves the miter's assertions.
#   scripts/mutant_equiv.sh MUTANT.sed OUT_FOLDER
# The sed script must change exactly the lines it names (two), or the check
# fails. Only the prover's PASS passes: a counterexample, an unknown or an error
# fails.
set -u
mutant=$1
out=$2
name=$(basename "$mutant" .sed)
here=$(cd "$(dirname "$0")/.." && pwd)
cases=$here/tests/cases/mutant_equiv

fail() { echo "mutant equivalence: FAIL, $name: $*"; exit 1; }

[ -f "$mutant" ] || fail "no mutant $mutant"
command -v yosys > /dev/null || fail "yosys not found"
command -v sby > /dev/null || fail "sby not found"

rm -rf "$out"
mkdir -p "$out/src"
cp "$here/rtl/bp_seq.sv" "$here/rtl/bp_clock_gate.sv" "$cases/icg_model.sv" "$cases/bp_seq_miter.sv" "$out/src/"
sed -f "$mutant" -e 's/^module bp_seq #($/module bp_seq_mutant #(/' "$here/rtl/bp_seq.sv" > "$out/src/bp_seq_mutant.sv"
changed=$(diff "$here/rtl/bp_seq.sv" "$out/src/bp_seq_mutant.sv" | grep -c '^>')
expected=$(( $(grep -c '^s/' "$mutant") + 1 ))
[ "$changed" -eq "$expected" ] || fail "the mutant changed $changed lines of rtl/bp_seq.sv, expected $expected (its expressions and the module name)"

cat > "$out/equiv.sby" <<SBY
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --top bp_seq_miter icg_model.sv bp_clock_gate.sv bp_seq.sv bp_seq_mutant.sv bp_seq_miter.sv
proc
flatten
setundef -init -zero
opt_clean

[files]
src/icg_model.sv
src/bp_clock_gate.sv
src/bp_seq.sv
src/bp_seq_mutant.sv
src/bp_seq_miter.sv
SBY

( cd "$out" && timeout 600 sby -f equiv.sby > sby.log 2>&1 )
status=$?
verdict=$(cat "$out/equiv/status" 2>/dev/null | awk '{print $1}')
[ "$status" -eq 124 ] && fail "the prover timed out after 10 minutes ($out/sby.log)"
if [ "$verdict" = PASS ] && [ "$status" -eq 0 ]; then
    echo "mutant equivalence: PASS, $name: every output of the sequencer equals the RTL's in every cycle from power-up (PDR, $out/sby.log)"
    exit 0
fi
trace=$(ls "$out"/equiv/engine_0/*.vcd 2>/dev/null | head -1)
fail "the prover says ${verdict:-nothing} (exit $status)${trace:+, trace $trace}; $out/sby.log"
