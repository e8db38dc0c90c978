#!/usr/bin/env bash
# Runs the landing checks in order and counts them; a check that can't run fails.
cd "$(dirname "$0")/.."
passed=0
failed=0
failures=()

check() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name FAILED in $((SECONDS - start)) s"
    fi
}

verdict() {
    local log=$1
    shift
    "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && grep -q "^SIGNOFF \(PASS\|PARTIAL\|OPEN\)" "$log"
}

mkdir -p build/checks
THREADS=${THREADS:-8}

check "tests" make test
check "tile function" verdict build/checks/tile_function.log \
    signoff run signoff/sad_tile.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_tile
check "top function" verdict build/checks/top_function.log \
    signoff run signoff/mitosis_hdr.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_top
check "tile placement" make tile-place THREADS="$THREADS"
check "tile placement constraints" make tile-place-audit
check "tile equivalence" make tile-equivalence
check "tile floorplan" make tile-check-floorplan
check "tile early" verdict build/checks/tile_early.log \
    signoff run signoff/sad_tile.toml --early build/sad_tile/5_place.def --out build/signoff/ci_tile_early
check "top synthesis" make top-synth THREADS="$THREADS"
check "top early" verdict build/checks/top_early.log \
    signoff run signoff/mitosis_hdr.toml --early build/mitosis_hdr/1_synth.v --out build/signoff/ci_top_early

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
