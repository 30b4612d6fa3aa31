#!/usr/bin/env bash
# ECO budget check against good and bad sign-off reports

set -u
cd "$(dirname "$0")"
script=../../../scripts/check_eco_budget.py
failed=0

# name, expected exit status, then the level's reports in order
run_case() {
  local name=$1 expected=$2
  shift 2
  echo "check-eco-budget-case: $name, expect $([ "$expected" -eq 0 ] && echo pass || echo rejection)"
  python3 "$script" --level mre_lane frozen.json "$@" | sed 's/^/    /'
  local status=${PIPESTATUS[0]}
  if [ "$status" -eq "$expected" ]; then
    echo "check-eco-budget-case: $name as expected"
  else
    echo "check-eco-budget-case: $name exited $status, expected $expected, FAIL"
    failed=1
  fi
}

run_case "two rounds within 40 cells each" 0 round1.json round2.json
run_case "second round 45 cells over 40" 1 round1.json round2_over.json
run_case "cells_moved missing" 1 round_missing.json
run_case "cells_resized unparsed" 1 round_unparsed.json
run_case "no frozen check in the report" 1 no_frozen.json
run_case "report file missing" 1 round1.json absent.json
exit $failed
