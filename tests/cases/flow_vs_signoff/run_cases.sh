#!/usr/bin/env bash
# Flow against sign-off check cases
set -u

here=tests/cases/flow_vs_signoff
work=${CHECK_WORK:-build/checks/cases}/flow_vs_signoff
passed=0
failed=0

if [ ! -f "$here/cases.tsv" ]; then
  echo "run_cases: run from the repository's root"
  exit 2
fi
mkdir -p "$work"

# Lay the case's own files over the base set
build_case() {
  local folder=$work/$1
  rm -rf "$folder"
  mkdir -p "$folder"
  cp -r "$here/base/." "$folder/"
  [ "$1" = base ] || cp -r "$here/$1/." "$folder/"
}

# Run the base set, which must pass, then every bad input, which must fail for its own reason
while IFS=$'\t' read -r name want expected; do
  case "$name" in
    \#*|"") continue ;;
  esac
  echo "run_cases: $name"
  if [ ! -d "$here/$name" ]; then
    echo "  FAIL  $name: no folder $here/$name"
    failed=$((failed + 1))
    continue
  fi
  build_case "$name"
  folder=$work/$name
  log=$work/$name.log
  python3 scripts/check_flow_signoff.py --flow "$folder/{level}/route_timing.txt" \
    --signoff "$folder/{level}/report.json" --def "$folder/{level}/final.def" mre_lane > "$log" 2>&1
  status=$?
  sed 's/^/    /' "$log"
  if [ "$status" -eq "$want" ] && grep -qE -- "$expected" "$log"; then
    echo "  ok    $name: exit $status, as expected"
    passed=$((passed + 1))
  else
    echo "  FAIL  $name: exit $status (expected $want), or no line matches '$expected'"
    failed=$((failed + 1))
  fi
done < "$here/cases.tsv"

echo "run_cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
