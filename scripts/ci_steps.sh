#!/usr/bin/env bash
# CI steps with a closing count
set -uo pipefail

passed=0
failed=0
open=0
failures=()

# Own checks whose miss is listed in signoff/pending, by key
listed() {
    test -f signoff/pending && grep -q "^$1[[:space:]]" signoff/pending
}

# Run one named step and count it
step() {
    local key=$1
    local name=$2
    shift 2
    echo "=== ci: $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== ci: $name passed in $((SECONDS - start)) s"
    elif listed "$key"; then
        open=$((open + 1))
        echo "=== ci: $name FAILED in $((SECONDS - start)) s, listed as open under $key in signoff/pending"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== ci: $name FAILED in $((SECONDS - start)) s"
    fi
}

# Every level held to the inputs of its layout of the reset mends
step ci-release-inputs "inputs of every level as in the layouts of the reset mends" make release-inputs
step ci-bad-inputs "checks refuse bad inputs" make test
step ci-solver-units "solver unit tests: bearings against the double-precision reference, gate checks from power-up and after resets" \
    make unit-solver-reference unit-solver-gate UNIT_SOLVER_GATE_DESIGN=design_g.json

# Revision G, its synthesis first, which makes the kit's cell Liberty that sign-off reads
# The bands' comparison with revision F's placed area (make g-bands) runs in
# make signoff, after revision F's layout.
step ci-g-synthesis "revision G: synthesis and cell report without banned cells" make g-netlist
step ci-g-copies "revision G: testbench and model copies and regenerated cases" make g-copies g-cases
step ci-g-signoff "revision G: lock, design, bench, coverage and mutants" signoff run signoff/bragg_g.toml -j 4 \
    --only "${SIGNOFF_ONLY:-lock,design,bench,coverage,mutants}" --out build/bragg_g/signoff_ci
step ci-g-trace "revision G: port traces equal metal revision 2's but for the ID's revision bits" \
    make metal-copies metal-cases g-trace-compare g-trace-compare-test
step ci-g-place "revision G: flow through global placement with the spare clusters" make g-place
step ci-g-floorplan "revision G: eight macros, PAT's place, pin spans, bands and scan targets, and the check refusing a bad floorplan" \
    make g-check g-check-test
step ci-g-spares "revision G: spare clusters' count, mix, ties and spacing, and the check refusing bad layouts" \
    make g-spares g-spares-test
step ci-g-stacks "revision G: end stacks of every rail piece, and the check refusing a missing one" \
    make g-stacks g-stacks-test
step ci-g-early "revision G: early sign-off on the placed design" make g-early
step ci-g-equivalence "revision G: equivalence of the placed netlist" make g-equivalence-placed

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "open and listed in signoff/pending: $open"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
