#!/usr/bin/env bash
# Utilization and SLVT check against bad reports

set -u
failed=0
for report in tests/cases/vt/mre_lane_slvt30.txt tests/cases/vt/mre_head_util58.txt; do
  level=$(basename "$report" | cut -d_ -f1-2)
  [ -f "$report" ] || { echo "check-vt-cases: missing $report, FAIL"; failed=1; continue; }
  echo "check-vt-cases: $report as $level"
  python3 scripts/check_vt.py "$level=$report" | sed 's/^/    /'
  if [ "${PIPESTATUS[0]}" -ne 0 ]; then
    echo "check-vt-cases: $report rejected as expected"
  else
    echo "check-vt-cases: $report NOT rejected, FAIL"
    failed=1
  fi
done
exit $failed
