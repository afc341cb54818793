#!/usr/bin/env bash
# Landing checks: each step passes, fails, or is an open item of signoff/pending.
set -u
cd "$(dirname "$0")/.."

jobs=${CHECK_JOBS:-8}
out=build/check
mkdir -p "$out"
passed=0
failed=0
open_items=0
failures=()

# An own check whose key (no colon) stands in signoff/pending is an open item:
# it still runs and prints, and its miss does not stop the landing.
pending_key() {
    grep -E "^$1[[:space:]]" signoff/pending 2>/dev/null | head -n 1
}

step() {
    local name=$1
    shift
    local log=$out/$name.log
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
        return 0
    fi
    tail -n 25 "$log" | sed 's/^/   | /'
    local row
    row=$(pending_key "$name")
    if [ -n "$row" ]; then
        open_items=$((open_items + 1))
        echo "   open, listed in signoff/pending: $row"
        return 0
    fi
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), log $log"
    return 1
}

# A signoff verdict of PASS, OPEN or PARTIAL exits 0; FAIL and ERROR do not.
signoff_step() {
    local name=$1
    shift
    step "$name" signoff run -j "$jobs" --out "$out/$name" "$@"
}

step lock signoff lock
step model make --no-print-directory model-test
signoff_step tile_function signoff/mlse_tile.toml --only lock,design,bench,coverage,mutants
signoff_step top_function signoff/mlse_top.toml --only lock,design,bench,coverage,mutants
step latency make --no-print-directory bench-latency
step tile_place make --no-print-directory tile-place
step tile_equivalence make --no-print-directory tile-equivalence
step tile_floorplan make --no-print-directory tile-check
signoff_step tile_early signoff/mlse_tile.toml --early build/mlse_tile/3_place.def
step top_synth make --no-print-directory top-synth
signoff_step top_early signoff/mlse_top.toml --early build/mlse_top/synth.v

echo
if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "open items: $open_items"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
