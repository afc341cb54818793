#!/usr/bin/env bash
# Fails a stage whose log shows a constraint that matched nothing
log=$1
if [ ! -s "$log" ]; then
    echo "log gate: no log $log"
    exit 1
fi
# laypnr reports such a constraint only as a warning (STA-0349, STA-0366 and
# the like: "... not found", or an exception that "does nothing").
hits=$(grep -E '^\[WARNING STA-[0-9]+\] .*( not found\.|does nothing)' "$log")
if [ -n "$hits" ]; then
    echo "log gate: constraints that match nothing in $log"
    echo "$hits" | head -n 20
    exit 1
fi
echo "log gate: every constraint in $log matched"
