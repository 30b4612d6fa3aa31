#!/usr/bin/env bash
# Hand-off manifest against complete and incomplete hand-off folders

set -u
cd "$(dirname "$0")"
cases=$(pwd)
script=$cases/../../../flow/handoff/manifest.py
work=$cases/../../../build/handoff/cases
failed=0

# Build a complete hand-off of one level named block, signed off on its DEF.
make_folder() {
  rm -rf "$work"
  mkdir -p "$work/home/block" "$work/signoff/block/parasitics"
  cp block.lef "$work/home/block/block.lef"
  : > "$work/sources.txt"
  echo "block block.lef copied from tests/cases/handoff/block.lef" >> "$work/sources.txt"
  for name in block.odb block.def block.gds block.v block_SS.lib block_TT.lib block_FF.lib \
      block_func.sdc block_shift.sdc; do
    echo "$name" > "$work/home/block/$name"
    echo "block $name written by run_cases.sh" >> "$work/sources.txt"
  done
  for corner in SS TT FF; do
    echo "$corner" > "$work/signoff/block/parasitics/$corner.spef"
  done
  local checksum
  checksum=$(sha256sum < "$work/home/block/block.def" | cut -d' ' -f1)
  echo "{\"verdict\": \"PASS\", \"inputs\": {\"build/block/final.def\": \"$checksum\"}}" \
    > "$work/signoff/block/report.json"
}

# name, expected exit status, expected line of the output, then the command
run_case() {
  local name=$1 expected=$2 line=$3
  shift 3
  echo "check-handoff-case: $name, expect $([ "$expected" -eq 0 ] && echo pass || echo rejection)"
  local output status
  output=$("$@" 2>&1)
  status=$?
  echo "$output" | sed 's/^/    /'
  if [ "$status" -eq "$expected" ] && grep -qF -- "$line" <<< "$output"; then
    echo "check-handoff-case: $name as expected"
  else
    echo "check-handoff-case: $name exited $status, expected $expected with '$line', FAIL"
    failed=1
  fi
}

parasitics() {
  python3 "$script" parasitics --level block --def "$work/home/block/block.def" --signoff "$work/signoff/block" \
    --output "$work/home/block" --sources "$work/sources.txt"
}
manifest() {
  python3 "$script" write --revision 975 --home "$work/home" --sources "$work/sources.txt" \
    --signoff "$work/signoff" --level block
}

make_folder
run_case "sign-off SPEF of the judged DEF" 0 "block_FF.spef from" parasitics
run_case "complete folder" 0 "Signed off: every level" manifest
run_case "pins by edge" 0 "north edge: 1 on M5" manifest

make_folder
rm "$work/home/block/block_TT.lib"
parasitics > /dev/null
run_case "typical Liberty missing" 1 "missing $work/home/block/block_TT.lib" manifest

make_folder
parasitics > /dev/null
grep -v "block.gds" "$work/sources.txt" > "$work/sources.kept"
mv "$work/sources.kept" "$work/sources.txt"
run_case "GDS of unrecorded origin" 1 "no recorded origin for $work/home/block/block.gds" manifest

make_folder
rm "$work/signoff/block/parasitics/TT.spef"
run_case "sign-off SPEF missing" 1 "missing $work/signoff/block/parasitics/TT.spef" parasitics

make_folder
echo changed >> "$work/home/block/block.def"
run_case "sign-off of another DEF" 0 "judged another DEF" parasitics
run_case "no SPEF and not signed off" 0 "Not signed off in this revision: block" manifest

make_folder
rm "$work/signoff/block/report.json"
run_case "no sign-off report" 0 "Not signed off in this revision: block" manifest

rm -rf "$work"
exit $failed
