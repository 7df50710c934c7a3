#!/usr/bin/env bash
# the project's checks in four lanes side by side: function, the three-engine
# layouts, the derivative's layout and its ECO revision's layout; each step must pass, and the last line
# counts them
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
lanes=build/check
rm -rf "$lanes"
mkdir -p "$lanes"

step() {
    local name="$1"
    shift
    local started=$SECONDS
    echo "=== $name"
    if "$@"; then
        echo "pass $name" >> "$results"
        echo "--- $name: pass ($((SECONDS - started)) s)"
    else
        echo "FAIL $name" >> "$results"
        echo "--- $name: FAIL ($((SECONDS - started)) s)"
    fi
}

# a step that later steps need stops its lane when it fails
needed() {
    step "$@"
    tail -1 "$results" | grep -q "^pass" || { echo "FAIL later steps of this lane not run" >> "$results"; return 1; }
}

verdict_ok() {
    # signoff exits 0 on PASS, OPEN and PARTIAL; anything else fails
    signoff "$@"
}

function_lane() {
    step "model self-test" python3 model/test_model.py
    step "documentation parses without a warning" make check-docs
    step "documentation check fails on a bad table and a bad directive" make check-docs-fault
    step "test vectors reproduce" python3 model/make_cases.py --check
    step "sign-off: lock, design, bench, coverage, mutants" verdict_ok run signoff/salzburg_de.toml --only lock,design,bench,coverage,mutants \
        --out build/check/function_base
    step "ECO: patched model self-test and vectors" make eco-model
    step "ECO sign-off: design, bench, coverage, mutants" verdict_ok run signoff/salzburg_de_eco.toml --only design,bench,coverage,mutants \
        --out build/check/function_eco
    step "survivors of the derivative's mutants proved to change no output" make mutant-proofs
    step "survivor proof fails on a change that reaches an output" make mutant-proofs-fault
    step "derivative: design description is the base's with its define" make e4-design-check
    step "derivative: design description check fails on a lost bench run" make e4-design-check-fault
    step "derivative: sign-off lock, design, bench, coverage, mutants at four engines" \
        verdict_ok run signoff/salzburg_de_e4.toml --only lock,design,bench,coverage,mutants --out build/check/function_e4
    step "derivative ECO: design description is the ECO revision's with its define" make e4-eco-design-check
    step "derivative ECO: design description check fails on a lost damping run" make e4-eco-design-check-fault
    step "derivative ECO: sign-off lock, design, bench, coverage, mutants at four engines" \
        verdict_ok run signoff/salzburg_de_e4_eco.toml --only lock,design,bench,coverage,mutants --out build/check/function_e4_eco
}

base_lane() {
    needed "layout at full size through detailed routing and fill" make finish THREADS="$threads" || return
    step "routed layout checks fail on broken constraints" make route-checks-fault
    step "floorplan and scan targets" make check-floorplan
    step "floorplan targets fail on a bad layout" make check-floorplan-fault
    step "equivalence of the placed netlist with the RTL, through the synthesis netlist" make equivalence-placed THREADS="$threads"
    step "equivalence of the routed netlist with the placed netlist" make equivalence-layout
    step "equivalence of the routed netlist fails on a changed gate" make equivalence-layout-fault
    step "scan shift through every chain of the routed netlist" make scan-shift
    step "scan shift fails on a cut chain" make scan-shift-fault
    step "four-state simulation from reset" make four-state
    step "four-state simulation fails on a lost reset" make four-state-fault
    step "early sign-off on the placed layout" verdict_ok run signoff/salzburg_de.toml --early build/pnr/3_place.def --out build/check/early_base
    needed "ECO layout on the base's routed database" make eco-layout THREADS="$threads" || return
    step "ECO: ports, pins, pin order, outline, clock tree, placement and grid layers frozen" \
        verdict_ok run signoff/salzburg_de_eco.toml --only frozen --out build/check/frozen_eco
    step "ECO: equivalence of the routed netlist with the patched RTL" make eco-equivalence THREADS="$threads"
    step "ECO: equivalence fails on a changed gate" make eco-equivalence-fault THREADS="$threads"
    step "ECO: scan shift through every chain" make eco-scan-shift
    step "hand-off views of both revisions: pin order and abstract equal" make compare-views
    step "view comparison fails on a moved pin" make compare-views-fault
    needed "metal and front-end fill of the base layout" make fill || return
    step "density report fails on a file that is no layout" make density-fault
    step "extra rules' record fails on a GDS of another md5" make extra-rules-check-fault
    step "ECO: fill from the base layout's fill" make eco-fill
    step "ECO: fill stops on an unknown changed cell" make eco-fill-fault
}

derivative_lane() {
    step "derivative: four-state simulation from reset" make e4-four-state
    if ! needed "derivative: layout with spare cells through detailed routing and fill" make e4-finish THREADS="$threads"; then
        touch "$lanes/e4_failed"
        return
    fi
    touch "$lanes/e4_ready"
    step "derivative: floorplan and scan targets" make e4-check-floorplan
    step "derivative: floorplan targets fail on a bad layout" make e4-check-floorplan-fault
    step "derivative: early sign-off on the placed layout" verdict_ok run signoff/salzburg_de_e4.toml --early build/e4/pnr/3_place.def \
        --out build/check/early_e4
    step "derivative: scan shift through every chain of the routed netlist, spare flops included" make e4-scan-shift
    step "derivative: equivalence of the placed netlist with the RTL, through the synthesis netlist" make e4-equivalence-placed THREADS="$threads"
    step "derivative: equivalence of the routed netlist with the placed netlist" make e4-equivalence-layout
}

# the derivative's ECO revision starts once the derivative's layout is made
derivative_eco_lane() {
    while [ ! -e "$lanes/e4_ready" ] && [ ! -e "$lanes/e4_failed" ]; do
        sleep 10
    done
    if [ -e "$lanes/e4_failed" ]; then
        echo "FAIL derivative ECO: not run, the derivative's layout failed" >> "$results"
        return
    fi
    needed "derivative ECO: damping from the spare cells on the routed database" make e4-eco-layout THREADS="$threads" || return
    # the checks of the ECO layout read it and nothing else, so they run side by side
    (step "derivative ECO: the script stops on an island emptied of its multiplexers" make e4-eco-spares-fault) \
        > "$lanes/eco_fault.log" 2>&1 &
    (step "derivative ECO: scan shift through every chain, the used spare flops included" make e4-eco-scan-shift) \
        > "$lanes/eco_scan.log" 2>&1 &
    (step "derivative ECO: ports, pins, outline, clock tree, placement, base layers and unchanged masks frozen" \
        verdict_ok run signoff/salzburg_de_e4_eco.toml --only frozen --out build/check/frozen_e4_eco) \
        > "$lanes/eco_frozen.log" 2>&1 &
    (step "derivative ECO: the spare map in the integration notes is the map of both layouts" make e4-spare-map-check
     step "derivative ECO: the spare map fails on broken islands" make e4-spare-map-fault
     step "derivative: the spare reach table in the integration notes is the layout's" make e4-spare-reach-check
     step "derivative: the spare reach table fails on a layout without spares" make spare-reach-fault) \
        > "$lanes/eco_map.log" 2>&1 &
    wait
    cat "$lanes"/eco_fault.log "$lanes"/eco_scan.log "$lanes"/eco_frozen.log "$lanes"/eco_map.log
}

# the patched sources serve every lane, so they are made once ahead
make eco-sources || { echo "checks: 0 passed, 1 failed"; exit 1; }

for lane in function base derivative derivative_eco; do
    (results="$lanes/$lane.results"; : > "$results"; ${lane}_lane) > "$lanes/$lane.log" 2>&1 &
done
wait

passed=0
failed=0
for lane in function base derivative derivative_eco; do
    echo "##### lane $lane"
    cat "$lanes/$lane.log"
    passed=$((passed + $(grep -c "^pass" "$lanes/$lane.results")))
    failed=$((failed + $(grep -c "^FAIL" "$lanes/$lane.results")))
done
grep -h "^FAIL" "$lanes"/*.results | sed 's/^FAIL /failed: /'
echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
