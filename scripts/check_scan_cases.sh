#!/usr/bin/env bash
# Scan check against broken chain links

set -u
level=$1
cases=tests/cases/scan/links.txt
work=build/checks_own/scan/cases/$level
good=build/$level/place.v

[ -f "$cases" ] && [ -f "$good" ] || { echo "check-scan-cases: $level: missing $cases or $good, FAIL"; exit 1; }
mkdir -p "$work"
python3 scripts/scan_chains.py "$good" --json "$work/good.json" --quiet > /dev/null \
  || { echo "check-scan-cases: $level: the good netlist does not trace, FAIL"; exit 1; }

failed=0
number=0
while read -r line; do
  case "$line" in ''|'#'*) continue ;; esac
  number=$((number + 1))
  echo "check-scan-cases: $level case $number: $line"

  # broken netlist, made here and never kept
  bad=$work/case$number.v
  python3 scripts/scan_mutate.py "$good" "$work/good.json" "$line" "$bad" || { failed=1; continue; }
  bash scripts/check_scan.sh "$level" "$bad" "$work/case$number" > "$work/case$number.log" 2>&1
  status=$?
  grep -E 'MISS|FAIL' "$work/case$number.log" | sed 's/^/    /' | head -n 8
  rm -f "$bad"

  # the simulation, not only the tracer, must see the break
  if [ $status -ne 0 ] && grep -q '^check-scan: .* chain [0-9]* of [0-9]*: .*MISS$' "$work/case$number.log"; then
    echo "check-scan-cases: $level case $number: rejected as expected"
  else
    echo "check-scan-cases: $level case $number: NOT rejected by the shift simulation (exit $status), FAIL"
    failed=1
  fi
done < "$cases"

[ $number -gt 0 ] || { echo "check-scan-cases: $level: no cases in $cases, FAIL"; exit 1; }
exit $failed
