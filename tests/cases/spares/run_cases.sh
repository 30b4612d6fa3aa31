#!/usr/bin/env bash
# Spare cell check cases
set -u

here=tests/cases/spares
work=${CHECK_WORK:-build/checks/spares_cases}
lane_def=${SPARES_LANE_DEF:-build/940b/mre_lane/place.def}
top_def=${SPARES_TOP_DEF:-build/940b/mre_top/place.def}
threads=4
source "$(dirname "${BASH_SOURCE[0]}")/../lib.sh" || exit 2
skipped=0

check_setup
if [ ! -f "$lane_def" ] || ! grep -q 'spare_g[0-9]*_flop' "$lane_def"; then
  echo "run_cases: no placed lane with spare flops at $lane_def, so the cases can't run"
  exit 2
fi
kit=$FLOW_HOME/platforms/asap7/lef
cell_lefs="$kit/asap7_tech_1x_201209.lef $kit/asap7sc7p5t_28_R_1x_220121a.lef $kit/asap7sc7p5t_28_L_1x_220121a.lef $kit/asap7sc7p5t_28_SL_1x_220121a.lef"
lane_lefs=${SPARES_LANE_LEFS:-$cell_lefs $kit/fakeram_256x64.lef $kit/fakeram7_128x64.lef}
mini_lefs="$cell_lefs tests/cases/floorplan/mini_blocks.lef"
top_lefs=${SPARES_TOP_LEFS:-$cell_lefs build/940b/mre_lane/views/mre_lane.lef build/940b/mre_head/views/mre_head.lef}
rm -rf "$work"
mkdir -p "$work"

# The placed top joins the cases for the version ties when it has been built.
inputs="lane mini_top placed_top"
top_missing=""
for file in $top_def $top_lefs; do
  [ -f "$file" ] || top_missing="$top_missing $file"
done

# the design, LEFs and targets of an input
input_def() {
  case $1 in lane) echo "$lane_def" ;; mini_top) echo "$here/mini_top.def" ;; placed_top) echo "$top_def" ;; esac
}
input_lefs() {
  case $1 in lane) echo "$lane_lefs" ;; mini_top) echo "$mini_lefs" ;; placed_top) echo "$top_lefs" ;; esac
}
input_targets() {
  case $1 in
    lane) echo 940b/mre_lane/spares.targets ;;
    mini_top) echo "$here/mini_top.targets" ;;
    placed_top) echo 940b/mre_top/spares.targets ;;
  esac
}

# Run the check: targets, DEF, LEFs, log
run_check() {
  SPARES_TARGETS=$1 SPARES_DEF=$2 SPARES_LEFS=$3 \
    openroad -no_init -threads $threads -exit scripts/check_spares.tcl > "$4" 2>&1
}

# Write an edited copy of a DEF: edit, input DEF, LEFs, output DEF, log
run_edit() {
  EDIT=$1 EDIT_INPUT=$2 SPARES_LEFS=$3 EDIT_OUTPUT=$4 \
    openroad -no_init -threads $threads -exit $here/edit_def.tcl > "$5" 2>&1 && [ -s "$4" ]
}

# Check the good inputs first, as they are and as written back unchanged by the edit script.
for input in $inputs; do
  for form in original rewritten; do
    name=good_${input}_$form
    echo "run_cases: $name, which must pass"
    if [ $input = placed_top ] && [ -n "$top_missing" ]; then
      echo "  SKIP  $name: not built, no$top_missing"
      skipped=$((skipped + 1))
      continue
    fi
    design=$(input_def $input)
    if [ $form = rewritten ]; then
      design=$work/$name.def
      if ! run_edit unchanged "$(input_def $input)" "$(input_lefs $input)" "$design" "$work/$name.edit.log"; then
        echo "  FAIL  $name: the edit script failed, see $work/$name.edit.log"
        failed=$((failed + 1))
        continue
      fi
    fi
    log=$work/$name.log
    run_check "$(input_targets $input)" "$design" "$(input_lefs $input)" "$log"
    status=$?
    if [ $status -eq 0 ] && grep -qE '^check_spares: [a-z_]+: [0-9]+ passed, 0 failed, 1 skipped$' "$log"; then
      echo "  ok    $name passes: $(grep -E '^  figure  largest reach' "$log" | sed 's/^ *figure  //')"
      passed=$((passed + 1))
    else
      echo "  FAIL  $name: exit $status, see $log"
      grep -E '^  FAIL  |ERROR' "$log" | head -5
      failed=$((failed + 1))
    fi
  done
done

# Then every bad input, which must fail for a reason that the good input does not show
while IFS=$'\t' read -r name input change want expected; do
  case "$name" in
    \#*|"") continue ;;
  esac
  echo "run_cases: $name"
  if [ $input = placed_top ] && [ -n "$top_missing" ]; then
    echo "  SKIP  $name: not built, no$top_missing"
    skipped=$((skipped + 1))
    continue
  fi
  folder=$work/$name
  mkdir -p "$folder"
  design=$(input_def $input)
  targets=$(input_targets $input)
  lefs=$(input_lefs $input)
  read -r kind argument <<< "$change"
  case $kind in
    edit)
      if ! run_edit "$argument" "$design" "$lefs" "$folder/design.def" "$folder/edit.log"; then
        echo "  FAIL  $name: the edit failed, see $folder/edit.log"
        failed=$((failed + 1))
        continue
      fi
      design=$folder/design.def
      ;;
    targets)
      cp "$targets" "$folder/spares.targets"
      sed -i -e "$argument" "$folder/spares.targets"
      if cmp -s "$targets" "$folder/spares.targets"; then
        echo "  FAIL  $name: the edit changed nothing"
        failed=$((failed + 1))
        continue
      fi
      targets=$folder/spares.targets
      ;;
    def)
      design=$folder/design.def
      if [ "$argument" = garbage ]; then
        echo "this is not a DEF" > "$design"
      fi
      ;;
    *)
      echo "  FAIL  $name: unknown change '$change'"
      failed=$((failed + 1))
      continue
      ;;
  esac
  log=$folder/check.log
  run_check "$targets" "$design" "$lefs" "$log"
  status=$?
  if judge_bad_input "$name" $status "$want" "$expected" "$log" "$work/good_${input}_original.log"; then
    echo "  ok    $name rejected (exit $status): $(grep -E -m1 -- "$expected" "$log" | sed 's/^ *//')"
    passed=$((passed + 1))
  fi
done < $here/cases.tsv

echo "run_cases: $passed passed, $failed failed, $skipped skipped"
[ $failed -eq 0 ]
