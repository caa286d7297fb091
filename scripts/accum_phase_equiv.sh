#!/bin/bash
# Proves that tag_phase, while tag_valid is 0, changes no output of
# rtl/bp_accum.sv and no register but input_phase, which then holds no valid
# column (tests/cases/mutant_equiv/README.rst).
#   scripts/accum_phase_equiv.sh OUT_FOLDER [CHANGE.sed]
# A sed script, if given, is applied to the accumulator first and must change
# exactly the lines it names.
set -u
out=$1
change=${2:-}
name=bp_accum
[ -n "$change" ] && name=$(basename "$change" .sed)
here=$(cd "$(dirname "$0")/.." && pwd)
cases=$here/tests/cases/mutant_equiv

fail() { echo "accum phase equivalence: FAIL, $name: $*"; exit 1; }

command -v yosys > /dev/null || fail "yosys not found"
command -v sby > /dev/null || fail "sby not found"
command -v yices-smt2 > /dev/null || fail "yices-smt2 not found"

rm -rf "$out"
mkdir -p "$out/src"
cp "$here/rtl/bp_clock_gate.sv" "$cases/icg_model.sv" "$cases/bp_accum_miter.sv" "$cases/bp_accum_proof.sv" "$out/src/"

if [ -n "$change" ]; then
    [ -f "$change" ] || fail "no sed script $change"
    sed -f "$change" "$here/rtl/bp_accum.sv" > "$out/src/bp_accum.sv"
    changed=$(diff "$here/rtl/bp_accum.sv" "$out/src/bp_accum.sv" | grep -c '^>')
    expected=$(grep -c '^s/' "$change")
    [ "$changed" -eq "$expected" ] || fail "the sed script changed $changed lines of rtl/bp_accum.sv, expected $expected"
else
    cp "$here/rtl/bp_accum.sv" "$out/src/"
fi

# every flip-flop and latch of the accumulator, named by the signal on its Q.
# Its own concurrent assertions are dropped here and in the proof, because the
# front end does not take them. The bench runs them (make check-assertions).
( cd "$out/src" && yosys -q -l ../registers.log -p "
    read_slang --ignore-assertions --top bp_accum icg_model.sv bp_clock_gate.sv bp_accum.sv
    proc
    opt_clean
    select -assert-none t:\$mem*
    tee -q -o ../registers.txt select -list t:\$*ff* t:\$*latch* t:\$sr %u %u %x:+[Q] t:* %d
    tee -q -o ../latches.txt select -list t:\$*latch*
    tee -q -o ../flip_flops.txt select -list t:\$*ff* t:\$sr" ) > /dev/null 2>&1 \
    || fail "the accumulator did not elaborate ($out/registers.log)"
sed -i 's|^bp_accum/||' "$out/registers.txt"
unnamed=$(grep -c '^\$' "$out/registers.txt")
[ "$unnamed" -eq 0 ] || fail "$unnamed registers drive no named signal ($out/registers.txt)"
grep -qx input_phase "$out/registers.txt" || fail "no register input_phase"

# input_phase is compared in the miter itself, only while input_valid is 1
grep -vx input_phase "$out/registers.txt" | awk '
    BEGIN { print "  assign state_differs = |{" }
    { printf "%s    u_a.%s != u_b.%s", (NR > 1 ? ",\n" : ""), $0, $0 }
    END { print "\n  };" }' > "$out/src/accum_state.svh"
signals=$(wc -l < "$out/registers.txt")
flip_flops=$(wc -l < "$out/flip_flops.txt")
latches=$(wc -l < "$out/latches.txt")

# depth 8 is for the base case from power-up, which finds a real trace for a
# bad input; the induction must close in one step
cat > "$out/proof.sby" <<SBY
[options]
mode prove
multiclock on
depth 8

[engines]
smtbmc yices

[script]
read_slang --ignore-assertions --top bp_accum_miter icg_model.sv bp_clock_gate.sv bp_accum.sv bp_accum_miter.sv
read_slang --top bp_accum_proof bp_accum_proof.sv
hierarchy -top bp_accum_proof
proc
flatten
setundef -init -zero
opt_clean

[files]
src/icg_model.sv
src/bp_clock_gate.sv
src/bp_accum.sv
src/bp_accum_miter.sv
src/bp_accum_proof.sv
src/accum_state.svh
SBY

( cd "$out" && timeout 600 sby -f proof.sby > sby.log 2>&1 )
status=$?
verdict=$(awk '{print $1}' "$out/proof/status" 2>/dev/null)
[ "$status" -eq 124 ] && fail "the prover timed out after 10 minutes ($out/sby.log)"
if [ "$verdict" = PASS ] && [ "$status" -eq 0 ]; then
    steps=$(grep -c 'Trying induction in step' "$out/sby.log")
    [ "$steps" -eq 2 ] || fail "the induction took more than one step ($out/sby.log)"
    echo "accum phase equivalence: PASS, $name: the outputs and $signals state signals ($flip_flops flip-flop cells, $latches latches) stay equal one step after any equal state, input_phase while input_valid is 1 ($out/sby.log)"
    exit 0
fi
trace=$(ls "$out"/proof/engine_0/trace*.vcd 2>/dev/null | head -1)
fail "the prover says ${verdict:-nothing} (exit $status)${trace:+, trace $trace}; $out/sby.log"
