#!/usr/bin/env bash
# Cases of the LEF pin comparison: the good abstract against itself passes, and each edited copy
# of it fails with its own line. Run from the repository's root.
set -u
here=tests/cases/lef_pins
work=build/checks/cases/lef_pins
mkdir -p $work
passed=0
failed=0

run() {
  python3 scripts/compare_lef_pins.py --macro block --released $here/good.lef --new "$1" > "$2" 2>&1
}

run $here/good.lef $work/good.log
if [ $? -eq 0 ] && grep -q ", pass$" $work/good.log; then
  echo "  ok    good: the abstract against itself passes"; passed=$((passed + 1))
else
  echo "  FAIL  good: see $work/good.log"; failed=$((failed + 1))
fi

# name, sed edit of the good abstract, expected line
while IFS='|' read -r name edit expected; do
  [ -z "$name" ] && continue
  sed "$edit" $here/good.lef > $work/$name.lef
  run $work/$name.lef $work/$name.log
  status=$?
  if [ $status -eq 1 ] && grep -qE -- "$expected" $work/$name.log; then
    echo "  ok    $name: rejected ($(grep -E -- "$expected" $work/$name.log | head -1))"; passed=$((passed + 1))
  else
    echo "  FAIL  $name: exit $status, no line matches '$expected', see $work/$name.log"; failed=$((failed + 1))
  fi
done <<'CASES'
moved_pin|s/RECT 0.000 5.000 0.100 5.024/RECT 0.000 5.048 0.100 5.072/|pin data_in\[0\]: shapes
other_layer|s/LAYER M5 ;/LAYER M6 ;/|pin data_out\[0\]: shapes
renamed_pin|s/data_out\[0\]/data_out[1]/g|pin data_out\[0\] missing
larger_outline|s/SIZE 20.000 BY 10.000/SIZE 20.000 BY 10.080/|^compare-lef-pins: size
direction|0,/DIRECTION INPUT/s//DIRECTION INOUT/|pin clk: direction
no_macro|s/MACRO block/MACRO other/|no MACRO block
bad_rect|s/RECT 10.000 9.900 10.024 10.000/RECT 10.000 9.900 10.024/|cannot read the RECT
CASES

echo "lef-pins cases: $passed passed, $failed failed"
[ $failed -eq 0 ]
