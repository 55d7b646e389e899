#!/bin/sh
# Build and check the Murphi models; any error, failed build or time-out fails the run.
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../build/murphi}
limit=300
threads=4
mkdir -p "$build" || exit 1

status=0
for model in link_messages join_pipeline; do
    log=$build/$model.log

    if ! rumur --threads $threads --output "$build/$model.c" "$here/$model.m"; then
        echo "$model: rumur failed"
        status=1
        continue
    fi
    if ! cc -O2 -mcx16 -o "$build/$model" "$build/$model.c" -lpthread; then
        echo "$model: compile failed"
        status=1
        continue
    fi

    start=$(date +%s)
    timeout $limit "$build/$model" > "$log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))
    states=$(grep -E '^[[:space:]]*[0-9]+ states' "$log" | tail -1 | awk '{print $1}')

    if [ $code -eq 124 ]; then
        echo "$model: FAIL, over $limit s"
        status=1
    elif [ $code -ne 0 ] || ! grep -q 'No error found' "$log"; then
        echo "$model: FAIL after $seconds s, see $log"
        status=1
    else
        echo "$model: pass, ${states:-?} states in $seconds s"
    fi
done
exit $status
