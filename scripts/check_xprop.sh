#!/usr/bin/env bash
# Four-state reset check of mre_top

set -u
mode=$1
work=${XPROP_WORK:-build/checks_own/xprop}/$mode
limit=${CHECK_TIMEOUT:-110}
say() { echo "check-xprop: $mode: $*"; }

rm -rf "$work"
mkdir -p "$work"
source_dir=${XPROP_RTL_DIR:-rtl}
rtl=($source_dir/mre_pkg.sv $(ls $source_dir/models/*.sv) $(ls $source_dir/*.sv | grep -v "^$source_dir/mre_pkg.sv\$"))

# file list of the run
case "$mode" in
  rtl)
    printf '%s\n' "${rtl[@]}" scripts/xprop_tb.sv > "$work/files.f"
    command=${XPROP_SIM:-}
    ;;
  gates)
    netlists=(${XPROP_NETLISTS:-build/synth/mre_top.v build/synth/mre_head.v build/synth/mre_lane.v})
    for path in "${netlists[@]}"; do
      [ -f "$path" ] || { say "missing $path, MISS"; exit 1; }
    done
    python3 scripts/kit_flavours.py --kit "${FLOW_HOME:-}/platforms/asap7/verilog/stdcell" \
      --out "$work/flavours.v" --files "$work/kit.f" "${netlists[@]}" || { say "no kit models, MISS"; exit 1; }
    { cat "$work/kit.f"; ls $source_dir/models/fakeram*.sv; printf '%s\n' "${netlists[@]}" scripts/xprop_tb.sv; } > "$work/files.f"
    command=${XPROP_GATE_SIM:-}
    ;;
  case)
    edit=tests/cases/xprop/axi_bvalid_reset.sed
    source=rtl/mre_top_axi.sv
    sed -f "$edit" "$source" > "$work/$(basename "$source")"
    if cmp -s "$source" "$work/$(basename "$source")"; then
      say "$edit changed nothing in $source, FAIL"
      exit 1
    fi
    say "$source with $edit applied"
    printf '%s\n' "${rtl[@]}" scripts/xprop_tb.sv | sed "s#^$source\$#$work/$(basename "$source")#" > "$work/files.f"
    command=${XPROP_SIM:-}
    ;;
  *)
    say "unknown mode"; exit 1 ;;
esac
[ -n "$command" ] || { say "no simulator command, MISS"; exit 1; }
command=${command//FILES/$work/files.f}
command=${command//WORK/$work}

# simulation
say "simulating, at most $limit s"
start=$(date +%s)
timeout "$limit" bash -c "$command" > "$work/sim.log" 2>&1
status=$?
grep -E '^check-xprop|ERROR' "$work/sim.log"
say "simulation took $(( $(date +%s) - start )) s, exit $status"
[ $status -eq 124 ] && say "timed out"

passed=0
if [ $status -eq 0 ] && grep -q '^check-xprop: pass' "$work/sim.log"; then
  passed=1
fi
if [ "$mode" = case ]; then
  if [ $passed -eq 0 ] && [ $status -ne 124 ] && grep -q 'unknown control output' "$work/sim.log"; then
    say "rejected as expected"
    exit 0
  fi
  say "NOT rejected, FAIL"
  exit 1
fi
[ $passed -eq 1 ] && { say "pass"; exit 0; }
[ $status -ne 0 ] && ! grep -q '^check-xprop' "$work/sim.log" && tail -n 20 "$work/sim.log"
say "FAIL"
exit 1
