#!/bin/bash
# Usage: tests/power/activity.sh SIMULATOR TEST FIRST_FIGURE LAST_FIGURE OUT_DIR
# The bench run TEST on the netlists, then the activity between the two figures that it prints.
set -euo pipefail
simulator=$1
test=$2
first=$3
last=$4
out=$5
here=$(dirname "$0")
mkdir -p "$out"

# whole run: it must pass, and it gives the window
"$simulator" +test="$test" +period_ns=1.1428 > "$out/$test.log" 2>&1 || true
if ! tail -5 "$out/$test.log" | grep -q '^BENCH PASS' || grep -q 'BENCH FAIL' "$out/$test.log"; then
  echo "activity: the $test run does not pass on the netlists, see $out/$test.log"
  exit 1
fi
from=$(awk -v name="$first" '$1 == "FIGURE" && $2 == name {print $3}' "$out/$test.log")
to=$(awk -v name="$last" '$1 == "FIGURE" && $2 == name {print $3}' "$out/$test.log")
if [ -z "$from" ] || [ -z "$to" ]; then
  echo "activity: no FIGURE $first or $last in $out/$test.log"
  exit 1
fi

# the same run stopped at each end of the window
rm -f "$out/$test.start.txt" "$out/$test.end.txt"
"$simulator" +test="$test" +period_ns=1.1428 +activity="$out/$test.start.txt" +stop_ns="$from" > "$out/$test.start.log" 2>&1
"$simulator" +test="$test" +period_ns=1.1428 +activity="$out/$test.end.txt" +stop_ns="$to" > "$out/$test.end.log" 2>&1
python3 "$here/activity_saif.py" "$out/$test.start.txt" "$out/$test.end.txt" "$from" "$to" "$out/$test.saif"
echo "activity: $test from $from to $to ns"
