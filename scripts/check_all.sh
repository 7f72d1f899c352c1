#!/usr/bin/env bash
# Check suite

set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name="$1"
    shift
    echo "ci: ---- $name ----"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED in $((SECONDS - start)) s"
    fi
}

# Run the checks in build order
step "reference model tests" make -s model-test
step "lock, design and bench" make -s bench
step "bench from a random register start" make -s sim-random-init
step "write-queue bench in the four-state simulator" make -s sim-queue
step "clock gate activity against the specification" make -s check-gate-activity
step "gate activity check fails on a gate held open" make -s gate-activity-selftest
step "coverage" make -s coverage
step "mutants" make -s mutants
step "lock, design and bench of the metal-only revision" make -s bench-meco
step "mutants of the metal-only revision" make -s mutants-meco
step "faults of the STATUS patch" make -s faults-meco
step "synthesis and equivalence of the patched RTL" make -s equiv-meco
step "synthesis" make -s synth
step "equivalence of the synthesized netlist" make -s equiv
step "flow through placement" make -s def
step "equivalence of the placed netlist" make -s equiv-placed
step "scan shift and reset of the placed netlist" make -s gates
step "floorplan and scan targets" make -s check-layout
step "own checks fail on bad inputs" make -s check-selftest
step "ECO checks fail on bad inputs" make -s eco-selftest
step "patch splice fails on bad inputs" make -s meco-selftest
step "early sign-off on the placed design" make -s early

for name in "${failures[@]}"; do
    echo "ci: failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
