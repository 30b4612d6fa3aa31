#!/usr/bin/env bash
# Bad inputs for the never-idle check of the dr2 run

set -u
here=tests/cases/throughput
work=build/checks_own/throughput
say() { echo "check-throughput-case: $*"; }

if [ ! -f "$here/cases.tsv" ]; then
  say "no $here/cases.tsv, run from the repository's root, FAIL"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# build and run the dr2 run on a copy of the RTL with one file changed
run_case() {
  local edit=$here/$1 source=$2 expected=$3
  local folder=$work/${1%.sed}
  local changed=$folder/$(basename "$source")
  mkdir -p "$folder"
  if [ ! -f "$edit" ] || [ ! -f "$source" ]; then
    say "$1: missing $edit or $source, FAIL"
    return 1
  fi
  sed -f "$edit" "$source" > "$changed"
  if cmp -s "$source" "$changed"; then
    say "$1 changed nothing in $source, FAIL"
    return 1
  fi
  say "$source with $edit applied"

  local rtl
  rtl="rtl/mre_pkg.sv $(ls rtl/models/*.sv | tr '\n' ' ')"
  rtl="$rtl $(ls rtl/*.sv | grep -v '^rtl/mre_pkg.sv$' | sed "s#^$source\$#$changed#" | tr '\n' ' ')"
  make --no-print-directory sim-verilator SIM_BUILD="$folder" SIM_RTL="$rtl" RUN=+test=dr2 > "$folder/make.log" 2>&1
  local status=$?
  local log=$folder/verilator/run.log
  if [ ! -f "$log" ]; then
    tail -n 20 "$folder/make.log"
    say "$1: no run log, FAIL"
    return 1
  fi
  grep -E 'copy port idle|idled on' "$log" | head -n 8

  if [ $status -ne 0 ] && grep -Eq "$expected" "$log" && grep -q '^BENCH FAIL' "$log"; then
    say "$1: rejected as expected"
    return 0
  fi
  say "$1: NOT rejected, FAIL"
  return 1
}

while IFS=$'\t' read -r edit source expected; do
  case "$edit" in
    \#*|"") continue ;;
  esac
  if run_case "$edit" "$source" "$expected"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done < "$here/cases.tsv"

say "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
