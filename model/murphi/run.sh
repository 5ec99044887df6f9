#!/usr/bin/env bash
# ==========================================================================
# run.sh : check the Murphi models with rumur
# ==========================================================================

set -u -o pipefail

models="tile_slot blend_pipe"
source_dir=$(cd "$(dirname "$0")" && pwd)
out_dir=${1:-build/cycle/murphi}
threads=${MURPHI_THREADS:-2}
limit=${MURPHI_LIMIT:-300}

if ! command -v rumur > /dev/null; then
    echo "FAIL: rumur is not installed (Debian package rumur)"
    exit 1
fi
mkdir -p "$out_dir"

failed=0
for model in $models; do
    log=$out_dir/$model.log

    # generate and compile the verifier
    if ! rumur --quiet --threads "$threads" --deadlock-detection stuck \
            --output "$out_dir/$model.c" "$source_dir/$model.m" ||
       ! cc -std=gnu11 -O2 -mcx16 -o "$out_dir/$model" "$out_dir/$model.c" -lpthread; then
        echo "FAIL: $model does not build"
        failed=1
        continue
    fi

    # check, with a time limit
    start=$(date +%s)
    timeout "$limit" "$out_dir/$model" > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1)

    # a missed cover counts as an error, so "No error found" covers it too
    if [ $status -eq 124 ]; then
        echo "FAIL: $model did not finish in $limit s"
        failed=1
    elif [ $status -ne 0 ] || ! grep -q 'No error found' "$log"; then
        echo "FAIL: $model (exit $status), see $log"
        grep -m 3 -A 2 'error trace for\|not hit\|error(s) found' "$log"
        failed=1
    else
        echo "PASS: $model, $states in $seconds s"
    fi
done

exit $failed
