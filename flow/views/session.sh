#!/bin/bash
# ============================================================================
# session.sh -- one tool session with a log of its own
# ============================================================================
# session.sh LOG COMMAND...

log=$1
shift
mkdir -p "$(dirname "$log")"

if "$@" > "$log" 2>&1; then
    grep -E '^[a-z_]+: ' "$log" || true
    exit 0
else
    status=$?
    tail -n 30 "$log"
    echo "views: failed with status $status, whole log in $log"
    exit $status
fi
