#!/usr/bin/env bash
# Each bad input must make the global placement check fail for its own reason
set -u
level=${1:-mre_lane}
failed=0
for case_name in unmatched unclocked macro supply; do
  output=$(bash scripts/check_global_place.sh "$level" "$case_name")
  status=$?
  if [ $status -eq 1 ] && echo "$output" | grep -q "FAIL"; then
    echo "check-global-place-cases: $case_name rejected: $(echo "$output" | grep -m1 FAIL)"
  else
    echo "check-global-place-cases: $case_name NOT rejected (exit $status)"
    echo "$output" | tail -5
    failed=1
  fi
done
exit $failed
