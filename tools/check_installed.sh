#!/bin/sh
# Installed tools
set -u
status=0
for program in signoff gatesyn laypnr poppy eqcheck verilator openroad klayout; do
    if command -v "$program" >/dev/null 2>&1; then
        echo "tools: $program found"
    else
        echo "tools: $program is not installed"
        status=1
    fi
done
exit $status
