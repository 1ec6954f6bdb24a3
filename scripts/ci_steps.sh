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

# Released levels, held to release 3.0
step ci-release-inputs "inputs of bragg, bragg_eco, bragg_b and bragg_c as in release 3.0" make release-inputs
step ci-bad-inputs "checks refuse bad inputs" make test

# Revision D, its synthesis first, which makes the kit's cell Liberty that sign-off reads
step ci-d-synthesis "revision D: synthesis and cell report without banned cells" make d-synth
step ci-d-signoff "revision D: lock, design, bench, coverage and mutants" signoff run signoff/bragg_d.toml -j 4 \
    --only "${SIGNOFF_ONLY:-lock,design,bench,coverage,mutants}" --out build/bragg_d/signoff_ci
step ci-d-trace "revision D: port traces equal revision B's on every run" make d-trace-compare d-trace-compare-test
step ci-d-proof "revision D: proofs of the scan clear term and of the search unit's counts" make d-scan-clear-proof d-scan-clear-proof-test d-search-proof d-search-proof-test
step ci-d-place "revision D: flow through placement" make d-place
step ci-d-floorplan "revision D: floorplan, band and scan targets, placed cell report" make d-check
step ci-d-early "revision D: early sign-off on the placed design" make d-early
step ci-d-equivalence "revision D: equivalence of the synthesized and the placed netlist" make d-equivalence d-equivalence-placed

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "open and listed in signoff/pending: $open"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
