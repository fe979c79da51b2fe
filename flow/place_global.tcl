# Global placement

source flow/common.tcl
source flow/levels/$::env(LEVEL).tcl
open_stage

set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1

estimate_parasitics -placement
close_stage
report_timing_summary place_global
