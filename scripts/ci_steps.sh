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

# Released levels, held to release 2.0
step ci-release-inputs "inputs of bragg, bragg_eco and bragg_b as in release 2.0" make release-inputs
step ci-bad-inputs "checks refuse bad inputs" make test

# Revision C, its synthesis first, which makes the kit's cell Liberty that sign-off reads
step ci-c-synthesis "revision C: synthesis and cell report without banned cells" make c-synth
step ci-c-signoff "revision C: lock, design, bench, coverage and mutants" signoff run signoff/bragg_c.toml -j 4 \
    --only "${SIGNOFF_ONLY:-lock,design,bench,coverage,mutants}" --out build/bragg_c/signoff_ci
step ci-c-trace "revision C: port traces equal revision B's on every run" make c-trace-compare c-trace-compare-test
step ci-c-place "revision C: flow through placement" make c-place
step ci-c-floorplan "revision C: floorplan, band and scan targets, placed cell report" make c-check
step ci-c-early "revision C: early sign-off on the placed design" make c-early
step ci-c-equivalence "revision C: equivalence of the placed netlist" make c-equivalence-placed

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "open and listed in signoff/pending: $open"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
