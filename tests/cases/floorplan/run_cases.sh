#!/usr/bin/env bash
# Floorplan check cases
set -u

here=tests/cases/floorplan
work=${CHECK_WORK:-build/checks/cases}
openroad=openroad
source "$(dirname "${BASH_SOURCE[0]}")/../lib.sh" || exit 2

check_setup
lefs="$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef $here/mini_blocks.lef"
mkdir -p "$work"

# Run the check on one set of inputs
run_check() {
  FLOORPLAN_TARGETS=$1 FLOORPLAN_DESIGN=$2 FLOORPLAN_CONFIG=$3 FLOORPLAN_LEFS=$lefs \
    "$openroad" -no_init -exit scripts/check_floorplan.tcl > "$4" 2>&1
}

# Check the good mini top first
echo "run_cases: mini top, which must pass"
log=$work/good.log
run_check $here/mini_top.targets $here/mini_top.def $here/mini_config.mk $log
status=$?
if [ $status -eq 0 ] && grep -qE "^check_floorplan: mini_top: [0-9]+ passed, 0 failed, 0 skipped$" $log; then
  echo "  ok    mini top passes"
  passed=$((passed + 1))
else
  echo "  FAIL  mini top: exit $status, see $log"
  failed=$((failed + 1))
fi

# Then every bad input, which must fail for its own reason
while IFS= read -r line; do
  case "$line" in
    \#*|"") continue ;;
  esac
  IFS=$'\t' read -r name want input edit expected targets <<< "$line"
  echo "run_cases: $name"
  folder=$work/$name
  rm -rf "$folder"
  mkdir -p "$folder"
  design=$folder/mini_top.def
  config=$folder/mini_config.mk
  target_file=$folder/mini_top.targets
  cp $here/mini_top.def "$design"
  cp $here/mini_config.mk "$config"
  cp ${targets:-$here/mini_top.targets} "$target_file"
  case $input in
    def) edited=$design ;;
    config) edited=$config ;;
    targets) edited=$target_file ;;
    *) echo "  FAIL  $name: unknown input '$input'"; failed=$((failed + 1)); continue ;;
  esac
  if [ "$edit" = delete ]; then
    rm "$edited"
  elif [ "$edit" != - ]; then
    sed -i -e "$edit" "$edited"
    if cmp -s "$edited" "$here/$(basename "$edited")"; then
      echo "  FAIL  $name: the edit changed nothing"
      failed=$((failed + 1))
      continue
    fi
  fi
  log=$folder/check.log
  run_check "$target_file" "$design" "$config" "$log"
  status=$?
  if judge_bad_input "$name" $status "$want" "$expected" "$log"; then
    echo "  ok    $name rejected: $(grep -E -m1 -- "$expected" "$log" | sed 's/^ *//')"
    passed=$((passed + 1))
  fi
done < $here/cases.tsv

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
