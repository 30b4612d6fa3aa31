#!/usr/bin/env bash
# Global placement checks of a level, or of one bad-input case
set -u
level=$1
case_name=${2:-}
log=build/$level/check_global_place${case_name:+.$case_name}.log
mkdir -p build/$level

echo "check-global-place: $level${case_name:+, case $case_name}"
env LEVEL=$level BAD_CASE="$case_name" $PLACE_CHECK_RUN scripts/check_global_place.tcl > "$log" 2>&1
status=$?
grep -E "^check_global_place:" "$log"

# a constraint that names nothing is a warning of the timer, so count it here
unmatched=$(grep -E "STA-[0-9]+\].*(not found|matched? no|no match)" "$log" | sort -u)
if [ -n "$unmatched" ]; then
  echo "check_global_place: FAIL constraints that match nothing:"
  echo "$unmatched" | sed 's/^/  /'
  status=1
fi
if ! grep -q "check_global_place: .*instances in" "$log"; then
  echo "check_global_place: FAIL the check did not run; see $log"
  tail -5 "$log"
  status=2
fi
exit $status
