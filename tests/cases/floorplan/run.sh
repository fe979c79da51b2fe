#!/bin/sh
# Faulty copies of the placed slice, which the floorplan check must reject

base=${BASE_DEF:-build/rf_slice/place/place.def}
work=${WORK:-build/tests/floorplan}
settings=flow/levels/rf_slice.tcl
tool=${PNR:?PNR must name the place-and-route tool}
mkdir -p "$work"
status=0

check() {
  LEVEL=rf_slice DEF=$1 SETTINGS=$2 $tool -exit -no_init scripts/check_floorplan.tcl > "$3" 2>&1
}

if ! check "$base" "$settings" "$work/base.log"; then
  echo "note: the unchanged slice fails some checks, see $work/base.log"
fi

expect() {
  name=$1
  line=$2
  def=$3
  case_settings=$4
  if ! grep -q "^PASS $line " "$work/base.log"; then
    echo "FAIL $name: the unchanged slice does not pass '$line', so the case shows nothing"
    status=1
    return
  fi
  if check "$def" "$case_settings" "$work/$name.log"; then
    echo "FAIL $name: the check passed"
    status=1
  elif grep -q "^FAIL $line " "$work/$name.log"; then
    echo "PASS $name: $(grep "^FAIL $line " "$work/$name.log" | cut -c1-160)"
  else
    echo "FAIL $name: '$line' did not fail, see $work/$name.log"
    status=1
  fi
}

for fault in spare_group_removed pin_wrong_side long_chain; do
  if ! LEVEL=rf_slice CASE=$fault BASE_DEF=$base OUT_DEF=$work/$fault.def $tool -exit -no_init \
       tests/cases/floorplan/break.tcl > "$work/$fault.make.log" 2>&1; then
    echo "FAIL $fault: could not build the faulty copy, see $work/$fault.make.log"
    status=1
    continue
  fi
  case $fault in
    spare_group_removed) line=spares ;;
    pin_wrong_side) line=pins ;;
    long_chain) line=scan ;;
  esac
  expect $fault $line "$work/$fault.def" "$settings"
done
expect top_layer_m7 layers "$base" tests/cases/floorplan/top_layer_m7.tcl

exit $status
