# Synthesis of one level with gatesyn, run from the repository root by tools/tools.mk

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/common.tcl
set_thread_count $::env(THREADS)

# Libraries at SS, standard cells first since the first file sets the units
foreach lib [concat [cell_libs ss] [block_libs ss] [macro_libs ss]] {
  read_liberty $lib
}
read_lef -tech $tech_lef
read_lef -library [concat $cell_lefs $macro_lefs]
set_dont_use $synth_dont_use

# Registers as written, for the sign-off RTL check and the equivalence checker
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# Design
set boxes {}
if {$level eq "cavern"} {
  set boxes rf_slice
}
set read_options [list -top $level]
foreach box $boxes {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

# The FORCE_SINGLE synchronizer has no load in stepping A0. The B0 change uses its output, so it
# must survive synthesis.
if {$level eq "cavern"} {
  set_dont_touch [get_cells u_sched_node/u_force_single_sync]
}

# Build
file mkdir $out_dir/stages
synthesize -effort high -stages $out_dir/stages

# Results
report_results > $out_dir/reports/synth_results.rpt
report_cell_usage > $out_dir/reports/synth_cells.rpt
report_checks -path_count 10 > $out_dir/reports/synth_checks.rpt
report_estimate > $out_dir/reports/synth_estimate.rpt
# Cell counts: all cells, and logic cells (neither register, clock gate nor macro)
set counts [dict create all 0 registers 0 clock_gates 0 macros 0 logic 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts all
  switch -glob $master {
    DFF* - SDF* - DHL* - DLL* {dict incr counts registers}
    ICG* {dict incr counts clock_gates}
    fakeregfile_* - rf_slice {dict incr counts macros}
    default {dict incr counts logic}
  }
}
set out [open $out_dir/reports/synth_counts.rpt w]
dict for {kind count} $counts {
  puts $out [format "%-12s %6d" $kind $count]
}
close $out

write_netlist $out_dir/synth.v
write_reference $out_dir/reference.v
