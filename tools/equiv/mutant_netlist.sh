#!/usr/bin/env bash
# Netlist of the top with one source changed
set -u

# Arguments: the edit (a sed script whose first line names the source it changes), and the work
# folder. The top is synthesized as build/synth has it, from a copy of its sources, with the
# partitions that MUTANT_BOXES names as black boxes (both by default).
edit=$1
work=$2
source=$(head -1 "$edit" | sed 's/^# *//')

if [ ! -f "$edit" ] || [ ! -f "$source" ]; then
  echo "mutant: missing $edit or the source $source that it names"
  exit 5
fi
rm -rf "$work"
mkdir -p "$work/rtl" "$work/synth"

# apply the edit to a copy, and see that it changed something
sed -f "$edit" "$source" > "$work/rtl/$(basename "$source")"
if cmp -s "$source" "$work/rtl/$(basename "$source")"; then
  echo "mutant: $edit changes nothing in $source"
  exit 5
fi
diff "$source" "$work/rtl/$(basename "$source")" | sed 's/^/mutant: /'

# the top's file list, with the copy in place of the source
while read -r pattern; do
  case "$pattern" in \#*|"") continue ;; esac
  for file in $pattern; do
    if [ "$file" = "$source" ]; then
      echo "$work/rtl/$(basename "$source")"
    else
      echo "$file"
    fi
  done
done < flow/mre_top/rtl.f > "$work/rtl.f"

echo "mutant: synthesis of mre_top with $edit, log $work/synth/mre_top.log"
if ! "${SYNTH_EXE:-gatesyn}" tools/synth.tcl mre_top "$work/rtl.f" constraints/mre_top.sdc "$work/synth" \
    flow/common/dont_use.txt "${VT_FLAVOURS:-RVT LVT}" ${MUTANT_BOXES:-mre_lane mre_head} > "$work/synth/mre_top.log" 2>&1; then
  tail -20 "$work/synth/mre_top.log"
  echo "mutant: synthesis failed"
  exit 5
fi
