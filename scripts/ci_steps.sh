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

# Released levels, held to release 5.0, which holds release 4.0's inputs too
step ci-release-inputs "inputs of bragg, bragg_eco, bragg_scan, bragg_b, bragg_c, bragg_d and bragg_e as in release 5.0" \
    make release-inputs
step ci-bad-inputs "checks refuse bad inputs" make test

# Revision F, its synthesis first, which makes the kit's cell Liberty that sign-off reads
step ci-f-synthesis "revision F: synthesis and cell report without banned cells" make f-synth
step ci-f-signoff "revision F: lock, design and bench" signoff run signoff/bragg_f.toml -j 4 \
    --only lock,design,bench --out build/bragg_f/signoff_ci
step ci-f-place "revision F: flow through placement, spares and thinned stacks included" make f-place
step ci-f-floorplan "revision F: floorplan, pin span, band, scan and feed targets, placed cell report" make f-check
step ci-f-spares "revision F: spare clusters' count, mix, ties and spacing, and the check refusing bad layouts" \
    make f-spares f-spares-test
step ci-f-stacks "revision F: end stacks of every rail piece, and the check refusing a missing one" \
    make f-stacks f-stacks-test
step ci-f-early "revision F: early sign-off on the placed design" make f-early
step ci-f-equivalence "revision F: equivalence of the placed netlist" make f-equivalence-placed

# Metal revision 2's patched RTL
step ci-metal-copies "metal revision 2: patched copies and regenerated cases" make metal-copies metal-cases
step ci-metal-signoff "metal revision 2: lock, design and bench" signoff run signoff/bragg_f_eco.toml -j 4 \
    --only lock,design,bench --out build/bragg_f_eco/signoff_ci

# Revision D's RTL checks
# Revision D's synthesis, placement, floorplan check, early sign-off and
# equivalence run in make signoff-d only, because release 4.0's checksums
# hold every file that they read. From the step times of revision D's CI
# runs, CI is estimated at 11 minutes without them and 13 with them.
step ci-d-signoff "revision D: lock, design, bench, coverage and mutants" signoff run signoff/bragg_d.toml -j 4 \
    --only "${SIGNOFF_ONLY:-lock,design,bench,coverage,mutants}" --out build/bragg_d/signoff_ci
step ci-d-trace "revision D: port traces equal revision B's on every run" make d-trace-compare d-trace-compare-test
step ci-d-proof "revision D: proofs of the scan clear term and of the search unit's counts" make d-scan-clear-proof d-scan-clear-proof-test d-search-proof d-search-proof-test

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "open and listed in signoff/pending: $open"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
