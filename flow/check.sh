#!/usr/bin/env bash
# check.sh NAME COMMAND...: runs one check of the test command and applies the
# list of known misses, so a listed check that fails is reported and does not
# stop the run, and a listed check that passes stops it until the list is updated
set -uo pipefail
ROOT=$(cd "$(dirname "$0")/.." && pwd)
name=${1:?check name}
shift
list=$ROOT/tests/known_misses.txt
[ -f "$list" ] || { echo "check: $list is missing"; exit 1; }

"$@"
status=$?
reason=$(awk -v n="$name" '$1 == n { $1 = ""; sub(/^ /, ""); print; exit }' "$list")

if [ -n "$reason" ]; then
    if [ $status -eq 0 ]; then
        echo "check $name: passes but is listed as a known miss; take it off tests/known_misses.txt"
        exit 1
    fi
    echo "check $name: failed, a listed known miss: $reason"
    exit 0
fi
[ $status -eq 0 ] || echo "check $name: FAILED"
exit $status
