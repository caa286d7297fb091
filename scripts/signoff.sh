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

# Release 1.1, then release 1.2 beside the release's views and checks. Two
# sign-off runs together need more than the machine's 48 GB. Extra arguments,
# such as --record, go to the command.
signoff run signoff/bp_slice.toml --out build/signoff/bp_slice "$@" | tee build/signoff/bp_slice.log
verdict=$(tail -1 build/signoff/bp_slice.log)
signoff run signoff/bp_slice-saturation.toml --out build/signoff/bp_slice-saturation "$@" \
    > build/signoff/bp_slice-saturation.log 2>&1 &
eco_run=$!

# the views read the run's extraction and workload activity, so they follow it,
# side by side in sessions of one thread
step views make --no-print-directory -j 4 views
design=build/bp_slice/6_final.def
for check in check-scan check-xprop check-vt check-clock check-spares report-leakage check-views; do
    step $check make --no-print-directory $check CHECK_DESIGN=$design
done

wait $eco_run
cat build/signoff/bp_slice-saturation.log
eco_verdict=$(tail -1 build/signoff/bp_slice-saturation.log)

# release 1.2, the saturation flag made in metal on release 1.1
step eco-views make --no-print-directory -j 4 eco-views
design=build/bp_slice_saturation/6_final.def
for check in check-scan check-vt check-clock; do
    step eco-$check make --no-print-directory $check CHECK_DESIGN=$design CHECKS=build/bp_slice_saturation/checks
done
step eco-check-spares make --no-print-directory check-spares test-check-spares-used CHECK_DESIGN=$design \
    CHECKS=build/bp_slice_saturation/checks SPARES_USED=build/bp_slice_saturation/saturation.eco
step eco-report-leakage make --no-print-directory report-leakage CHECK_DESIGN=$design CHECKS=build/bp_slice_saturation/checks \
    LEAKAGE_RUN=build/signoff/bp_slice-saturation LEAKAGE_LAYOUT=$design
for check in eco-cells eco-check-xprop test-eco-check-xprop eco-check-views eco-lef eco-taps test-eco-refusals; do
    step $check make --no-print-directory $check
done

echo "$verdict"
echo "$eco_verdict"
echo "own checks: $passed passed, $failed failed"
case "$verdict" in
    "SIGNOFF PASS"*) ;;
    *) exit 1 ;;
esac
case "$eco_verdict" in
    "SIGNOFF PASS"*) [ $failed -eq 0 ] ;;
    *) false ;;
esac
