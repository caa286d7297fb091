#!/bin/bash
set -u
mkdir -p build/signoff

# extra arguments, such as --record or --release, go to the command
signoff run signoff/bp_slice.toml --out build/signoff/bp_slice "$@" | tee build/signoff/bp_slice.log
verdict=$(tail -1 build/signoff/bp_slice.log)

design=build/bp_slice/6_final.def
passed=0
failed=0

# the views read the run's extraction and workload activity, so they follow it,
# side by side in sessions of one thread
if make --no-print-directory -j 4 views > build/signoff/views.log 2>&1; then
    passed=$((passed + 1))
    echo "PASS views"
else
    failed=$((failed + 1))
    echo "FAIL views"
fi
grep -h -E '^[A-Za-z -]+: (PASS|FAIL)' build/signoff/views.log | sed 's/^/    /'

for check in check-scan check-xprop check-vt check-clock check-spares report-leakage check-views; do
    if make --no-print-directory $check CHECK_DESIGN=$design > build/signoff/$check.log 2>&1; then
        passed=$((passed + 1))
        echo "PASS $check"
    else
        failed=$((failed + 1))
        echo "FAIL $check"
    fi
    grep -h -E '^[A-Za-z -]+: (PASS|FAIL)' build/signoff/$check.log | sed 's/^/    /'
done

# the metal-only ECO rehearsal, a variant beside the release
signoff run signoff/bp_slice-eco.toml --out build/signoff/bp_slice-eco "$@" | tee build/signoff/bp_slice-eco.log
eco_verdict=$(tail -1 build/signoff/bp_slice-eco.log)
for step in eco-views eco-check-views; do
    if make --no-print-directory -j 4 $step > build/signoff/$step.log 2>&1; then
        passed=$((passed + 1))
        echo "PASS $step"
    else
        failed=$((failed + 1))
        echo "FAIL $step"
    fi
    grep -h -E '^[A-Za-z -]+: (PASS|FAIL)' build/signoff/$step.log | sed 's/^/    /'
done
if make --no-print-directory test-eco-refusals > build/signoff/test-eco-refusals.log 2>&1; then
    passed=$((passed + 1))
    echo "PASS test-eco-refusals"
else
    failed=$((failed + 1))
    echo "FAIL test-eco-refusals"
fi
sed 's/^/    /' build/signoff/test-eco-refusals.log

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
