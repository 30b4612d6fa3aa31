#!/usr/bin/env bash
# Scan shift check of one placed level

set -u
level=$1
netlist=${2:-build/$level/place.v}
work=${3:-build/checks_own/scan/$level}
report=${4:-build/$level/place_report.txt}
kit=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
limit=${CHECK_TIMEOUT:-110}

say() { echo "check-scan: $level: $*"; }

# inputs present
for path in "$netlist" "$report" "$kit" scripts/scan_shift_tb.sv; do
  [ -e "$path" ] || { say "missing $path, MISS"; exit 1; }
done
[ -n "${SCAN_SIM:-}" ] || { say "no simulator command in SCAN_SIM, MISS"; exit 1; }
rm -rf "$work"
mkdir -p "$work"

# trace the chains in the netlist
say "tracing $netlist"
python3 scripts/scan_chains.py "$netlist" --json "$work/chains.json" > "$work/trace.log" 2>&1
trace=$?
grep -v ' ok$' "$work/trace.log" | sed "s/^scan_chains: /check-scan: /"
grep -c ' ok$' "$work/trace.log" | sed "s/^/check-scan: $level: traced chains ok: /"
[ -s "$work/chains.json" ] || { say "tracer wrote no chains, MISS"; exit 1; }

# bench files, with the expected lengths from the placement report
partitions=()
if [ "$level" = mre_top ]; then
  partitions=(build/mre_head/place.v build/mre_lane/place.v)
fi
python3 scripts/scan_bench.py --level "$level" --netlist "$netlist" --report "$report" \
  --chains "$work/chains.json" --kit "$kit" --models rtl/models --partitions "${partitions[@]}" \
  --bench scripts/scan_shift_tb.sv --out "$work"
setup=$?
[ -s "$work/files.f" ] || { say "bench setup failed, MISS"; exit 1; }

# shift simulation, from the command that tools/checks.mk passes in SCAN_SIM
command=${SCAN_SIM//FILES/$work/files.f}
command=${command//INCLUDE/$work}
command=${command//WORK/$work}
say "simulating the shift, at most $limit s"
start=$(date +%s)
timeout "$limit" bash -c "$command" > "$work/sim.log" 2>&1
sim=$?
grep '^check-scan' "$work/sim.log"
say "simulation took $(( $(date +%s) - start )) s, exit $sim"
if [ $sim -eq 124 ]; then
  say "simulation timed out, MISS"
elif [ $sim -ne 0 ] && ! grep -q '^check-scan.*MISS' "$work/sim.log"; then
  grep -iE 'error|fatal' "$work/sim.log" | head -n 20
fi

# verdict
checked=$(grep -c '^check-scan: .* chain [0-9]* of [0-9]*: .*, ok$' "$work/sim.log")
if [ $trace -eq 0 ] && [ $setup -eq 0 ] && [ $sim -eq 0 ] && grep -q "^check-scan: $level: all $checked chains ok" "$work/sim.log" \
   && [ "$checked" -gt 0 ]; then
  say "pass"
  exit 0
fi
say "FAIL (trace $trace, setup $setup, simulation $sim)"
exit 1
