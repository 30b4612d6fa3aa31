#!/usr/bin/env bash
# IR-drop split check cases
set -u

here=tests/cases/ir_split
work=${CHECK_WORK:-build/checks/cases}/ir_split
levels="mre_lane mre_head mre_top"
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

  # Write the solver's supply line here, so that no log file is kept in the repository.
  for level in $levels; do
    printf 'Supply voltage   : 7.00e-01 V\n' > "$folder/$level/ir/VDD.log"
  done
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
  arguments=""
  for level in $levels; do
    arguments="$arguments $level=$work/$name/$level"
  done
  log=$work/$name.log
  python3 scripts/check_ir_split.py $arguments > "$log" 2>&1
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
