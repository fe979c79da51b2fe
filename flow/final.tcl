# Filler cells, final database and timing on extracted wires

source flow/common.tcl
source flow/levels/$::env(LEVEL).tcl
open_stage

filler_placement $fill_cells
global_connect
check_placement -verbose

report_cell_mix final
close_stage
write_verilog -remove_cells $fill_cells [file rootname $::env(OUT_DB)].v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(OUT_DB)].spef
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
read_constraints_after_tree
report_clock_skew -setup -digits 1 > $::env(REPORTS)/final_skew.rpt
report_clock_skew -hold -digits 1 >> $::env(REPORTS)/final_skew.rpt
report_clock_latency -digits 1 > $::env(REPORTS)/final_latency.rpt
report_timing_summary final
