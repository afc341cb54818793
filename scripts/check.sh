#!/usr/bin/env bash
# Landing checks: each step passes, fails, or is an open item of signoff/pending.
set -u
cd "$(dirname "$0")/.."

jobs=${CHECK_JOBS:-8}
out=build/check
mkdir -p "$out"
rm -f "$out"/*.result "$out"/*.report

# An own check whose key (no colon) stands in signoff/pending is an open item:
# it still runs and prints, and its miss does not stop the landing.
pending_key() {
    grep -E "^$1[[:space:]]" signoff/pending 2>/dev/null | head -n 1
}

# Steps of different lanes end at any time, so each one writes its report and
# verdict to files and prints the report whole, under a lock.
step() {
    local name=$1
    shift
    local log=$out/$name.log
    local report=$out/$name.report
    local start=$SECONDS
    local verdict
    echo "== $name: $*" >"$report"
    if "$@" >"$log" 2>&1; then
        verdict=pass
        echo "   pass ($((SECONDS - start)) s)" >>"$report"
    else
        tail -n 25 "$log" | sed 's/^/   | /' >>"$report"
        local row
        row=$(pending_key "$name")
        if [ -n "$row" ]; then
            verdict=open
            echo "   open, listed in signoff/pending: $row" >>"$report"
        else
            verdict=fail
            echo "   FAIL ($((SECONDS - start)) s), log $log" >>"$report"
        fi
    fi
    echo "$verdict" >"$out/$name.result"
    flock "$out/.print" cat "$report"
}

# A sign-off verdict of PASS, OPEN or PARTIAL exits 0, and FAIL or ERROR does not.
signoff_step() {
    local name=$1
    shift
    step "$name" signoff run -j "$jobs" --out "$out/$name" "$@"
}

# A lane runs in the background, where an interrupt would not reach it.
trap 'trap - INT TERM; kill -TERM 0; exit 130' INT TERM

# Three lanes side by side
# The function checks read only the sources, and the flow lane writes only
# build/mlse_tile, build/mlse_top, build/tile_eq and its own folders under
# build/check, so the lanes share no file. The flow lane keeps its order,
# because its later steps read what tile-place and top-synth built, and two make
# calls on one flow would race on its stage hashes.
(
    step lock signoff lock
    step model make --no-print-directory model-test
    signoff_step tile_function signoff/mlse_tile.toml --only lock,design,bench,coverage,mutants
    step latency make --no-print-directory bench-latency
) &
(
    signoff_step top_function signoff/mlse_top.toml --only lock,design,bench,coverage,mutants
) &
(
    step tile_place make --no-print-directory tile-place
    step tile_equivalence make --no-print-directory tile-equivalence
    step tile_floorplan make --no-print-directory tile-check
    signoff_step tile_early signoff/mlse_tile.toml --early build/mlse_tile/3_place.def
    step top_synth make --no-print-directory top-synth
    signoff_step top_early signoff/mlse_top.toml --early build/mlse_top/synth.v
) &
wait

# Tally
# A step that left no verdict, because its lane died before or during it,
# counts as failed.
steps=(lock model tile_function top_function latency tile_place tile_equivalence tile_floorplan
    tile_early top_synth top_early)
passed=0
failed=0
open_items=0
failures=()
for name in "${steps[@]}"; do
    verdict=$(cat "$out/$name.result" 2>/dev/null)
    case $verdict in
        pass) passed=$((passed + 1)) ;;
        open) open_items=$((open_items + 1)) ;;
        fail)
            failed=$((failed + 1))
            failures+=("$name")
            ;;
        *)
            failed=$((failed + 1))
            failures+=("$name (no verdict)")
            ;;
    esac
done

echo
if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "open items: $open_items"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
