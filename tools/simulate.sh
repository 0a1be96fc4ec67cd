#!/bin/sh
# Simulator run for the project's own scripts
set -eu

sources=""
libraries=""
includes=""
top=""
seed=1
log=""
wall=600
while [ $# -gt 0 ]; do
    case "$1" in
        --sources) sources=$2; shift 2 ;;
        --libraries) libraries=$2; shift 2 ;;
        --include) includes="$includes $2"; shift 2 ;;
        --top) top=$2; shift 2 ;;
        --seed) seed=$2; shift 2 ;;
        --log) log=$2; shift 2 ;;
        --wall) wall=$2; shift 2 ;;
        --) shift; break ;;
        *) echo "simulate: unknown option $1" >&2; exit 2 ;;
    esac
done
if [ -z "$sources" ] || [ -z "$top" ] || [ -z "$log" ]; then
    echo "simulate: --sources, --top and --log are required" >&2
    exit 2
fi

# Write the argument file: sources, then kit models as libraries
arguments="$log.f"
cat "$sources" > "$arguments"
if [ -n "$libraries" ]; then
    sed 's/^/-v /' "$libraries" >> "$arguments"
fi
for directory in $includes; do
    echo "+incdir+$directory" >> "$arguments"
done

# Run four-state, from X, without the models' specify blocks
status=0
timeout "$wall" poppy sim -f "$arguments" --top "$top" --seed "$seed" -nospecify \
    --timescale 1ns/1ps --threads "${SIM_THREADS:-4}" "$@" > "$log" 2>&1 || status=$?
if [ "$status" -eq 124 ]; then
    echo "simulate: no end after $wall s" >> "$log"
fi
exit "$status"
