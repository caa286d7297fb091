#!/bin/bash
set -u
mkdir -p build/signoff
config=${SIGNOFF_CONFIG_NAME:?}
build=${SIGNOFF_BUILD:?}
outline=${SIGNOFF_OUTLINE:?}
walks=${config%-1g2}
steps=build/signoff/$config-steps
mkdir -p $steps
passed=0
failed=0

# $1 name of the step, the rest its command; the log goes to $steps/NAME.log
step() {
    local name=$1
    shift
    if "$@" > $steps/$name.log 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        echo "FAIL $name"
    fi
    grep -h -E '^[A-Za-z -]+: (PASS|FAIL)' $steps/$name.log | sed 's/^/    /'
}

# The release, then its views and own checks. Extra arguments, such as
# --record, go to the command.
signoff run signoff/$config.toml --out build/signoff/$config "$@" | tee build/signoff/$config.log
verdict=$(tail -1 build/signoff/$config.log)

# power over the walks of the workload and of twotiles, and at the dense
# activity, beside the views and checks
make --no-print-directory OUTLINE=$outline power-walk power-twotiles power-whole > build/signoff/$config-power-walks.log 2>&1 &
walk_job=$!
signoff run signoff/$walks-dense.toml --only power,ir --out build/signoff/$walks-dense > build/signoff/$config-power-dense.log 2>&1 &
dense_job=$!

# the views read the run's extraction and workload activity, so they follow it,
# side by side in sessions of one thread
step views make --no-print-directory OUTLINE=$outline -j 4 views
design=$build/6_final.def
# the compact outline's own checks: its outline in the GDS, its pin table
# against its generator
outline_checks=
[ "$outline" = compact ] && outline_checks="check-gds-outline check-pin-table-compact"
for check in $outline_checks check-pins test-check-pins check-scan check-xprop check-vt check-clock check-spares report-leakage check-views test-check-views check-abstract report-endpoints; do
    step $check make --no-print-directory OUTLINE=$outline $check CHECK_DESIGN=$design
done

# the metal-only ECO stage on the release: the rehearsal, which changes no
# function, its spares, its equivalence with the RTL and the refused patches
rehearsal=${build}_rehearsal
step eco-metal make --no-print-directory OUTLINE=$outline eco-metal
step eco-check-spares make --no-print-directory OUTLINE=$outline check-spares test-check-spares-used CHECK_DESIGN=$rehearsal/6_final.def \
    CHECKS=$rehearsal/checks SPARES_USED=$rehearsal/rehearsal.eco
for check in equiv-eco test-eco-refusals; do
    step $check make --no-print-directory OUTLINE=$outline $check
done

# the power runs, once they end
for job in "$config-power-walks $walk_job" "$config-power-dense $dense_job"; do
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

# the dense drop of the compact outline against release 1.4's dense figures
if [ "$outline" = compact ]; then
    for check in check-dense-drop test-check-dense-drop; do
        step $check make --no-print-directory OUTLINE=$outline $check
    done
fi

echo "$verdict"
echo "own checks: $passed passed, $failed failed"
case "$verdict" in
    "SIGNOFF PASS"*) [ $failed -eq 0 ] ;;
    *) false ;;
esac
