#!/bin/bash
# Failed assertions of a simulation log
# Prints one line a failed immediate assertion, "assertion failed FILE:LINE at TIME ps", from the
# simulator's log, so that the directed runs need not read its messages.
set -euo pipefail

log=$1
if [ ! -f "$log" ]; then
    echo "sim_assertions: FAIL, no log $log" >&2
    exit 2
fi
awk '
    /^ERROR: .*: \[ProcAssertFail\]/ { place = $2; sub(/:$/, "", place); pending = 1; next }
    pending && /Time: [0-9]+/ { match($0, /Time: [0-9]+/); print "assertion failed " place " at " substr($0, RSTART + 6, RLENGTH - 6) " ps"; pending = 0; next }
    pending { print "assertion failed " place " at unknown ps"; pending = 0 }
    END { if (pending) print "assertion failed " place " at unknown ps" }
' "$log"
