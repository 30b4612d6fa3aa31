#!/bin/sh
# Routing log excerpts
#
# Prints the routed report of a level, then the lines of the place-and-route tool's stage logs
# that give the clock tree, global-route overflow and slack, router violations, antennas and run
# times. Usage: route_excerpts.sh LEVEL ROUTED_REPORT TOOL_LOG RESULTS_DIR

level=$1
report=$2
tool_log=$3
logs=$(echo "$4" | sed 's|/results/|/logs/|')
reports=$(echo "$4" | sed 's|/results/|/reports/|')

need() {
  if [ ! -s "$1" ]; then
    echo "route_excerpts: missing $1" >&2
    exit 1
  fi
}
for file in "$report" "$tool_log" "$logs/4_1_cts.log" "$logs/5_1_grt.log" "$logs/5_2_route.log" "$logs/6_report.log"; do
  need "$file"
done

# the last COUNT lines matching a pattern (0: all), or a failure if none does
pick() {
  pattern=$1
  count=$2
  shift 2
  lines=$(grep -h -E "$pattern" "$@")
  if [ -z "$lines" ]; then
    echo "route_excerpts: no line matching '$pattern' in $*" >&2
    exit 1
  fi
  if [ "$count" -gt 0 ]; then
    echo "$lines" | tail -n "$count"
  else
    echo "$lines"
  fi
}

echo "== $level: routed database, every mode and corner on sign-off's parasitics"
cat "$report"

echo
echo "== clock tree (tree builder at SS, then the timer at SS in the functional mode after routing)"
pick 'CTS-0901|CTS-0928' 0 "$logs/4_1_cts.log"
pick '^cts: ' 0 "$logs/4_1_cts.log"
awk '/^route_report: clock (latency|skew) at/ {show = 1} /^(Startpoint|Endpoint|route_report: .* written)/ {show = 0}
  show && /route_report:|latency|skew|^Clock/' "$tool_log"

echo
echo "== global route"
pick 'GRT-9038\] Overflow:' 1 "$logs/5_1_grt.log"
pick '^Total ' 1 "$logs/5_1_grt.log"
pick '^grt: ' 0 "$logs/5_1_grt.log"
pick 'RSZ-0032|RSZ-0040' 0 "$logs/4_1_cts.log" "$logs/5_1_grt.log"

echo
echo "== detailed route and antennas"
pick 'DRT-0199' 1 "$logs/5_2_route.log"
pick 'ANT-0002|ANT-0001' 2 "$logs/5_2_route.log"

echo
echo "== run times (s)"
for log in "$logs"/*.log; do
  name=$(basename "$log" .log)
  seconds=$(sed -n 's/^Elapsed time: \([0-9:.]*\)\[h:\]min:sec.*/\1/p' "$log" | tail -1)
  [ -n "$seconds" ] && echo "$name $seconds"
done
