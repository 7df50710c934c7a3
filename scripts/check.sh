#!/usr/bin/env bash
# the project's checks, in order; each must pass, and the last line counts them
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
passed=0
failed=0
failures=()

step() {
    local name="$1"
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "--- $name: pass"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name: FAIL"
    fi
}

verdict_ok() {
    # signoff exits 0 on PASS, OPEN and PARTIAL; anything else fails
    signoff "$@"
}

step "model self-test" python3 model/test_model.py
step "documentation parses without a warning" make check-docs
step "documentation check fails on a bad table and a bad directive" make check-docs-fault
step "test vectors reproduce" python3 model/make_cases.py --check
step "sign-off: lock, design, bench, coverage, mutants" verdict_ok run signoff/salzburg_de.toml --only lock,design,bench,coverage,mutants
step "layout at full size through detailed routing and fill" make finish THREADS="$threads"
step "routed layout checks fail on broken constraints" make route-checks-fault
step "floorplan and scan targets" make check-floorplan
step "floorplan targets fail on a bad layout" make check-floorplan-fault
step "equivalence of the placed netlist with the RTL" make equivalence EQ_NETLIST=build/pnr/3_place.v EQ_DIR=build/equivalence_place
step "equivalence of the routed netlist with the placed netlist" make equivalence-layout
step "equivalence of the routed netlist fails on a changed gate" make equivalence-layout-fault
step "scan shift through every chain of the routed netlist" make scan-shift
step "scan shift fails on a cut chain" make scan-shift-fault
step "four-state simulation from reset" make four-state
step "four-state simulation fails on a lost reset" make four-state-fault
step "early sign-off on the placed layout" verdict_ok run signoff/salzburg_de.toml --early build/pnr/3_place.def
step "ECO: patched model self-test and vectors" make eco-model
step "ECO sign-off: design, bench, coverage, mutants" verdict_ok run signoff/salzburg_de_eco.toml --only design,bench,coverage,mutants
step "ECO layout on the base's routed database" make eco-layout THREADS="$threads"
step "ECO: ports, pins, pin order, outline, clock tree, placement and grid layers frozen" verdict_ok run signoff/salzburg_de_eco.toml --only frozen
step "ECO: equivalence of the routed netlist with the patched RTL" make eco-equivalence THREADS="$threads"
step "ECO: equivalence fails on a changed gate" make eco-equivalence-fault THREADS="$threads"
step "ECO: scan shift through every chain" make eco-scan-shift
step "hand-off views of both revisions: pin order and abstract equal" make compare-views
step "view comparison fails on a moved pin" make compare-views-fault

step "derivative: design description is the base's with its define" make e4-design-check
step "derivative: design description check fails on a lost bench run" make e4-design-check-fault
step "derivative: sign-off lock, design, bench, coverage, mutants at four engines" verdict_ok run signoff/salzburg_de_e4.toml --only lock,design,bench,coverage,mutants
step "derivative: four-state simulation from reset" make e4-four-state
step "derivative: layout through detailed routing, sizing and fill" make e4-finish THREADS="$threads"
step "derivative: floorplan and scan targets" make e4-check-floorplan
step "derivative: floorplan targets fail on a bad layout" make e4-check-floorplan-fault
step "derivative: early sign-off on the placed layout" verdict_ok run signoff/salzburg_de_e4.toml --early build/e4/pnr/3_place.def
step "derivative: scan shift through every chain of the routed netlist" make e4-scan-shift
step "derivative: equivalence of the placed netlist with the RTL, through the synthesis netlist" make e4-equivalence-placed THREADS="$threads"
step "derivative: equivalence of the routed netlist with the placed netlist" make e4-equivalence-layout

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
