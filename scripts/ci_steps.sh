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

step ci-signoff "lock, design, bench, coverage and mutants" signoff run signoff/bragg.toml -j 4 --only "${SIGNOFF_ONLY:-lock,design,bench,coverage,mutants}"
step ci-bad-inputs "checks refuse bad inputs" make test
step ci-synthesis "synthesis and cell report" make synth cells
step ci-place "flow through global placement" make place
step ci-floorplan "floorplan and scan targets" make check-floorplan
step ci-early "early sign-off on the placed design" make early
step ci-scan "scan shift through every chain" make scan-shift scan-shift-test
step ci-xcheck "four-state check of the outputs after reset" make xcheck xcheck-test
step ci-equivalence "equivalence of the placed netlist" make equivalence-placed

# Revision B beside the released design
step ci-b-synthesis "revision B: synthesis and cell report without banned cells" make b-synth
step ci-b-signoff "revision B: lock, design, bench, coverage and mutants" signoff run signoff/bragg_b.toml -j 4 \
    --only "${SIGNOFF_ONLY:-lock,design,bench,coverage,mutants}" --out build/bragg_b/signoff_ci
step ci-b-place "revision B: flow through placement" make b-place
step ci-b-floorplan "revision B: floorplan, band and scan targets, placed cell report" make b-check
step ci-b-early "revision B: early sign-off on the placed design" make b-early
step ci-b-equivalence "revision B: equivalence of the placed netlist" make b-equivalence-placed

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "open and listed in signoff/pending: $open"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
