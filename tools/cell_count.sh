#!/bin/sh
# Cells by unit of both levels: the flow's flat synthesis, synthesis with every module kept, and
# the table of scripts/cell_count.tcl, all in build/cells
set -e

THREADS=${THREADS:-4}
VIEWS=${VIEWS:-build/rf_slice/views}
OUT=${OUT:-build/cells}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export SLICE_VIEWS=$VIEWS

for level in rf_slice cavern; do
  rtl="rtl/cavern_pkg.sv $(LC_ALL=C ls rtl/common/*.sv rtl/slice/*.sv)"
  if [ $level = cavern ]; then
    rtl="$rtl $(LC_ALL=C ls rtl/top/*.sv)"
  fi

  make -s LEVEL=$level BUILD=$OUT/$level VIEWS=$VIEWS THREADS=$THREADS synth

  mkdir -p $OUT/$level/hier
  LEVEL=$level THREADS=$THREADS SDC=constraints/$level.sdc OUT_DIR=$OUT/$level/hier RTL_FILES="$rtl" \
    gatesyn tools/synth_cells.tcl > $OUT/$level/hier/synth.log 2>&1 \
    || { tail -20 $OUT/$level/hier/synth.log; exit 1; }

  tclsh scripts/cell_count.tcl $level $OUT/$level/hier/synth.v $OUT/$level/synth/synth.v > $OUT/$level/cells.rst
  echo "$level: $OUT/$level/cells.rst"
done
