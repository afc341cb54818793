#!/usr/bin/env bash
# Tools that the flow and the checks call, none of them from a registry
missing=0
for tool in signoff gatesyn laypnr poppy eqcheck openroad sta verilator klayout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "missing tool: $tool"
        missing=1
    fi
done
exit $missing
