# Repair and detailed placement

source flow/common.tcl
source flow/levels/$::env(LEVEL).tcl
open_stage

set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
estimate_parasitics -placement

# Port buffers and electrical repair
buffer_ports -buffer_cell $port_buffer
repair_design
set_placement_padding -global -left 1 -right 1
detailed_placement

# Setup repair at both corners, then legalize again
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_cell_mix place
close_stage
report_timing_summary place
