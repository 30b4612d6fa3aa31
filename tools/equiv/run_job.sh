#!/usr/bin/env bash
# Equivalence job of one netlist
set -u

# Arguments: level, kind of netlist, netlist, synthesis stages, SRAMs, clocks, held inputs
# (name=value), output ports taken off both sides and modules boxed in the reference. EQUIV_DIR
# must be a real folder, because the checker refuses a path through a symbolic link. EQUIV_FILE_LIST
# names the RTL file list in place of the level's own.
level=$1
kind=$2
netlist=$3
stages=$4
srams=$5
clocks=$6
constants=$7
removed=$8
boxes=${9:-}

mode=${EQUIV_MODE:-settled}
work=$EQUIV_DIR/$level/$kind
root=$PWD
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

echo "equiv: $level $kind, $netlist against the RTL, mode $mode, in $work"
file_list=${EQUIV_FILE_LIST:-flow/$level/rtl.f}
for input in "$netlist" "$stages" "$file_list"; do
  if [ ! -e "$input" ]; then
    echo "equiv: missing $input"
    exit 5
  fi
done
case "$work" in
  "$(realpath -m "$work")") ;;
  *) echo "equiv: $work runs through a symbolic link, which the checker refuses"; exit 5 ;;
esac

rm -rf "$work"
mkdir -p "$work/in"

# libraries as synthesis read them: SS cells of each flavour, then the SRAMs
libraries=()
for flavour in ${VT_FLAVOURS:-RVT LVT}; do
  for group in INVBUF SIMPLE AO OA SEQ; do
    file=$(ls "$lib_dir"/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib* | sort | head -1)
    libraries+=("$file")
  done
done
for sram in $srams; do
  libraries+=("$lib_dir/$sram.lib")
done

# RTL sources of the level, in the order of its file list
sources=()
while read -r pattern; do
  case "$pattern" in \#*|"") continue ;; esac
  for file in $pattern; do
    [[ " ${sources[*]} " == *" $file "* ]] || sources+=("$file")
  done
done < "$file_list"

# Write the reference, without the ports that the netlist's copy loses.
echo "equiv: reference from ${#sources[@]} files${boxes:+, boxes $boxes}"
reference_args=(ref --top "$level" -o "$work/in/ref.v" --findings "$work/in/ref.findings")
for library in "${libraries[@]}"; do
  reference_args+=(--lib "$library")
done
for port in $removed; do
  reference_args+=(--remove-port "$port")
done
for module in $boxes; do
  reference_args+=(--blackbox "$module")
done
if ! "${SYNTH_EXE:-gatesyn}" "${reference_args[@]}" "${sources[@]}" > "$work/ref.log" 2>&1; then
  tail -20 "$work/ref.log"
  echo "equiv: the reference could not be written"
  exit 5
fi

# copy the netlist, without the removed ports, and the synthesis stages as hints
python3 tools/equiv/drop_ports.py "$netlist" "$work/in/net.v" "$level" $removed || exit 5
cp -r "$stages" "$work/in/stages"

# An x in the reference may take any value only where registers are free.
golden_x=free
if [ "$mode" != paired ] && grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
fi
echo "equiv: findings $(cut -d' ' -f1 "$work/in/ref.findings" | sort | uniq -c | tr -s ' ' | tr '\n' ',')golden_x $golden_x"

# fill the job template
quoted() {
  local words=()
  for word in "$@"; do
    words+=("'$word'")
  done
  local IFS=,
  echo "${words[*]}" | sed 's/,/, /g'
}
if [ "$mode" = paired ]; then
  mode_line="registers: paired"
  reset_line=""
else
  mode_line="mode: $mode"
  reset_line=""
  if [ -n "${EQUIV_RESET:-}" ]; then
    reset_line="reset: {${EQUIV_RESET}: 0}"
  fi
fi
clock_count=$(echo $clocks | wc -w)
control_line=""
if [ "$clock_count" -gt 1 ]; then
  control_line="control_rule: off"
fi
constant_line=""
if [ -n "$constants" ]; then
  constant_line="constants: {$(echo $constants | sed 's/ /, /g; s/=/: /g')}"
fi
sed -e "s|@TOP@|$level|" \
    -e "s|@LIBERTY@|$(quoted "${libraries[@]}")|" \
    -e "s|^mode: @MODE@|$mode_line|" \
    -e "s|@RESET@|$reset_line|" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@CLOCKS@|$(quoted $clocks)|" \
    -e "s|@CONTROL_RULE@|$control_line|" \
    -e "s|@CONSTANTS@|$constant_line|" \
    -e "s|@IGNORED@|$(quoted $(for flavour in ${VT_FLAVOURS:-RVT LVT}; do echo TAPCELL_ASAP7_75t_${flavour%VT}; done))|" \
    -e "s|@THREADS@|${EQUIV_THREADS:-4}|" \
    -e "s|@WALL@|${EQUIV_WALL:-1800}|" \
    "$root/tools/equiv/job.yaml.in" | grep -v '^$' > "$work/job.yaml"

# The checker runs in the job's folder, with its inputs one folder below.
echo "equiv: eqcheck --config $work/job.yaml"
start=$(date +%s)
(cd "$work" && "${EQUIV_EXE:-eqcheck}" --config job.yaml > run.log 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))
grep -v 'search is at work' "$work/run.log" | tail -4 | cut -c1-300
case $status in
  0) echo "equiv: $level $kind equivalent, in $seconds s" ;;
  1) echo "equiv: $level $kind NOT equivalent, in $seconds s" ;;
  2) echo "equiv: $level $kind undecided, in $seconds s, which fails" ;;
  *) echo "equiv: $level $kind could not be checked (exit $status), in $seconds s" ;;
esac
exit $status
