# Shared parts of the check case suites

passed=0
failed=0

# Stop unless the suite runs from the repository's root with the flow at hand
check_setup() {
  if [ ! -f "$here/cases.tsv" ]; then
    echo "run_cases: run from the repository's root"
    exit 2
  fi
  if [ ! -d "${FLOW_HOME:-}/platforms/asap7" ]; then
    echo "run_cases: FLOW_HOME does not point at the flow with the asap7 platform"
    exit 2
  fi
}

# Judge the run on a bad input: name, exit status, wanted status, expected line, log and,
# optionally, the good input's log, which must not show the expected line. A miss is printed and
# counted, and the caller prints and counts the rejection.
judge_bad_input() {
  local name=$1 status=$2 want=$3 expected=$4 log=$5 good_log=${6:-}
  if [ $status -ne "$want" ]; then
    echo "  FAIL  $name: exit $status, expected $want, see $log"
  elif ! grep -qE -- "$expected" "$log"; then
    echo "  FAIL  $name: exit $status but no line matches '$expected', see $log"
  elif [ -n "$good_log" ] && grep -qE -- "$expected" "$good_log"; then
    echo "  FAIL  $name: the good input shows '$expected' too"
  else
    return 0
  fi
  failed=$((failed + 1))
  return 1
}
