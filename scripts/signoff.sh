#!/bin/bash
set -u
mkdir -p build/signoff
passed=0
failed=0

# $1 name of the step, the rest its command; the log goes to build/signoff/NAME.log
step() {
    local name=$1
    shift
    if "$@" > build/signoff/$name.log 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        echo "FAIL $name"
    fi
    grep -h -E '^[A-Za-z -]+: (PASS|FAIL)' build/signoff/$name.log | sed 's/^/    /'
}

# The release, then its views and own checks. Extra arguments, such as
# --record, go to the command.
signoff run signoff/bp_slice-1g2.toml --out build/signoff/bp_slice-1g2 "$@" | tee build/signoff/bp_slice-1g2.log
verdict=$(tail -1 build/signoff/bp_slice-1g2.log)

# power over the walks of the workload and of twotiles, and at the dense
# activity, beside the views and checks
make --no-print-directory power-walk power-twotiles power-whole > build/signoff/power-walks.log 2>&1 &
walks=$!
signoff run signoff/bp_slice-dense.toml --only power,ir --out build/signoff/dense > build/signoff/power-dense.log 2>&1 &
dense=$!

# the views read the run's extraction and workload activity, so they follow it,
# side by side in sessions of one thread
step views make --no-print-directory -j 4 views
design=build/bp_slice/6_final.def
for check in check-pins test-check-pins check-scan check-xprop check-vt check-clock check-spares report-leakage check-views test-check-views check-abstract report-endpoints; do
    step $check make --no-print-directory $check CHECK_DESIGN=$design
done

# the metal-only ECO stage on the release: the rehearsal, which changes no
# function, its spares, its equivalence with the RTL and the refused patches
rehearsal=build/bp_slice_rehearsal
step eco-metal make --no-print-directory eco-metal
step eco-check-spares make --no-print-directory check-spares test-check-spares-used CHECK_DESIGN=$rehearsal/6_final.def \
    CHECKS=$rehearsal/checks SPARES_USED=$rehearsal/rehearsal.eco
for check in equiv-eco test-eco-refusals; do
    step $check make --no-print-directory $check
done

# the power runs, once they end
for job in "power-walks $walks" "power-dense $dense"; do
    set -- $job
    if wait $2; then
        passed=$((passed + 1))
        echo "PASS $1"
    else
        failed=$((failed + 1))
        echo "FAIL $1"
    fi
    grep -h -E '^[A-Za-z -]+: (PASS|FAIL)|^SIGNOFF' build/signoff/$1.log | sed 's/^/    /'
done

echo "$verdict"
echo "own checks: $passed passed, $failed failed"
case "$verdict" in
    "SIGNOFF PASS"*) [ $failed -eq 0 ] ;;
    *) false ;;
esac
