#!/bin/bash
# every step runs, so that one report lists all misses
set -u
mkdir -p build/ci
steps="model-test check-cases check-walk-windows test-power check-xprop check-assertions test-assertions check-mutant-equiv test-mutant-equiv check-accum-phase test-accum-phase check-mutant23-equiv test-mutant23-equiv check-lockstep-reference test-lockstep-reference lockstep test-lockstep xbar-unit dense-run test-dense-run function place check-floorplan test-check-floorplan test-check-abstract check-placed test-check-placed check-spares-placed check-scan equiv-place test-equiv early gds check-pins test-check-pins check-spares eco-metal test-eco-refusals equiv-eco test-check-gds-outline \
compact:place compact:check-floorplan compact:test-check-floorplan compact:check-placed compact:check-spares-placed \
compact:check-scan compact:equiv-place compact:early \
compact:check-pin-table-compact compact:check-pins compact:test-check-pins"
passed=0
failed=0
# a step named compact:TARGET makes TARGET on the compact outline
for step in $steps; do
    start=$(date +%s)
    target=${step#compact:}
    outline=full
    [ "$target" = "$step" ] || outline=compact
    if make --no-print-directory OUTLINE=$outline $target > build/ci/$step.log 2>&1; then
        passed=$((passed + 1))
        echo "PASS $step ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $step ($(( $(date +%s) - start )) s)"
        tail -20 build/ci/$step.log | sed 's/^/    /'
    fi
done
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
