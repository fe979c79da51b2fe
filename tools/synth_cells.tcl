# Synthesis of one level with every module kept, for the cell count by unit

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/common.tcl
set_thread_count $::env(THREADS)

# Libraries and registers as in tools/synth.tcl
foreach lib [concat [cell_libs ss] [block_libs ss] [macro_libs ss]] {
  read_liberty $lib
}
read_lef -tech $tech_lef
read_lef -library [concat $cell_lefs $macro_lefs]
set_dont_use $synth_dont_use

set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# Every module keeps its borders, so that no logic moves between units
set_keep_hierarchy -all

set read_options [list -top $level]
if {$level eq "cavern"} {
  lappend read_options -blackbox rf_slice
}
read_rtl {*}$read_options {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

if {$level eq "cavern"} {
  set_dont_touch [get_cells u_sched_node/u_force_single_sync]
}

file mkdir $out_dir/reports
synthesize -effort high

report_results > $out_dir/reports/results.rpt
report_cell_usage > $out_dir/reports/cells_by_module.rpt
report_cell_usage -flat > $out_dir/reports/cells_flat.rpt
write_netlist $out_dir/synth.v
