#!/usr/bin/env bash
# ==========================================================================
# run_clean.sh : one tool session that must end without a warning
# ==========================================================================
# usage: run_clean.sh LOG MARKER COMMAND...
#
# The session passes when COMMAND exits with status 0, its output holds the
# line MARKER and no line begins with a warning or an error.
set -u
log=$1
marker=$2
shift 2
name=$(basename "$log" .log)
mkdir -p "$(dirname "$log")"

if ! "$@" > "$log" 2>&1; then
    tail -20 "$log"
    echo "$name: FAIL: the session stopped with an error (log $log)"
    exit 1
fi

# OpenROAD, OpenSTA and KLayout go on past a line that they cannot use with
# a warning only, so a warning fails the session as an error does.
problems=$(grep -E -i '^\[?(warning|error)' "$log")
if [ -n "$problems" ]; then
    echo "$problems" | head -10
    echo "$name: FAIL: $(echo "$problems" | wc -l) warnings or errors (log $log)"
    exit 1
fi

if ! grep -q -x -F -- "$marker" "$log"; then
    tail -20 "$log"
    echo "$name: FAIL: the session did not finish (log $log)"
    exit 1
fi
grep -E '^(read|write)_[a-z]+: ' "$log"
