#!/usr/bin/env bash
# ============================================================================
# ci.sh : landing checks, from a clean checkout
# ============================================================================
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# ---------------------------------------------------------------- model
step model-tests      python3 -m pytest -q tests/test_model.py tests/test_check_stream_log.py
step vectors-current  python3 model/gen_cases.py --check

# ---------------------------------------------------------------- sign-off: function
step signoff-top-function   signoff run signoff/acq_top.toml  -j 8 --only lock,design,bench,coverage,mutants --out build/ci/acq_top.function
step signoff-tile-function  signoff run signoff/acq_tile.toml -j 8 --only lock,design,bench,coverage,mutants --out build/ci/acq_tile.function

# ---------------------------------------------------------------- flow through placement
step tile-place       make tile-place
step tile-floorplan-check  make check-tile-floorplan
step floorplan-check-fails  make test-check-floorplan

# The top stops at its power grid because make top-place takes too long for CI.
# Its scan chains and placement are checked by make check-top-floorplan after
# make top-place.
step top-synth        make top-synth
step top-floorplan    make top-floorplan
step top-pdn          make top-pdn
step top-floorplan-check  make check-top-floorplan TOP_CHECK_STAGE=3_pdn
step top-floorplan-check-fails  make test-check-top-floorplan TOP_CHECK_STAGE=3_pdn
step tile-early       signoff run signoff/acq_tile.toml -j 8 --early build/acq_tile/4_place.odb --out build/ci/acq_tile.early
step top-early        signoff run signoff/acq_top.toml -j 8 --early build/acq_top/1_synth.v --out build/ci/acq_top.early

# ---------------------------------------------------------------- verdict
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
