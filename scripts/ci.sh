#!/usr/bin/env bash
# ==========================================================================
# ci.sh : continuous-integration steps with a pass and fail count
# ==========================================================================
# Three lanes run side by side: the flow lane (partition through global
# placement with its checks, partition views, top synthesis and the early
# sign-off of both levels), the function lane (lock, model, bench,
# coverage, mutants and faults) and the configuration barrier's proof.
# Each step's log is in build/ci/.
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
jobs=${CI_JOBS:-10}
cores=${CI_FLOW_CORES:-4}
mkdir -p build/ci
rm -f build/ci/*.status

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        echo "pass $((SECONDS - start))" >"build/ci/$name.status"
    else
        echo "FAIL $((SECONDS - start))" >"build/ci/$name.status"
    fi
}

flow_lane() {
    step part_flow    make --no-print-directory part-gp ORFS_CORES="$cores"
    step part_checks  make --no-print-directory part-checks PART_CHECK_ODB=build/rast_part/results/asap7/rast_part/base/3_3_place_gp.odb
    step part_early   signoff run signoff/rast_part.toml --early build/rast_part/results/asap7/rast_part/base/3_3_place_gp.odb
    step top_early    make --no-print-directory top-ci ORFS_CORES="$cores"
}

function_lane() {
    step lock          signoff lock
    step model         python3 -m pytest -q model
    step top_function  signoff run signoff/rast_top.toml  -j "$jobs" --only lock,design,bench,faults --out build/ci/top_function
    step part_function signoff run signoff/rast_part.toml -j "$jobs" --only lock,design,bench --out build/ci/part_function
    step top_mutants   signoff run signoff/rast_top.toml  -j "$jobs" --only coverage,mutants --out build/ci/top_mutants
}

start=$SECONDS
flow_lane &
flow_pid=$!
step barrier_proof make --no-print-directory barrier-proof &
proof_pid=$!
function_lane
wait "$flow_pid" "$proof_pid"

passed=0
failed=0
failures=()
for name in lock model top_function part_function top_mutants barrier_proof \
            part_flow part_checks part_early top_early; do
    status_file=build/ci/$name.status
    if [ ! -f "$status_file" ]; then
        result="FAIL (did not run)"
    else
        result=$(cat "$status_file")
    fi
    echo "=== $name: $result s"
    tail -n 12 "build/ci/$name.log" 2>/dev/null
    if [[ $result == pass* ]]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
done

echo
echo "wall time: $((SECONDS - start)) s"
echo "failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
