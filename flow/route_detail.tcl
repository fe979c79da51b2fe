# Detailed routing

source flow/common.tcl
source flow/levels/$::env(LEVEL).tcl
open_stage

set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set drc_report $::env(REPORTS)/route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1 \
  -bottom_routing_layer $min_layer -top_routing_layer $max_layer
check_wiring

set violations 0
if {[file exists $drc_report]} {
  set in [open $drc_report]
  foreach line [split [read $in] \n] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $in
}
set out [open $::env(REPORTS)/route_violations.txt w]
puts $out "router violations $violations"
close $out

# The database goes out before extraction, which drops the router's patches.
report_cell_mix route_detail
close_stage
if {$violations > 0} {
  error "route_detail: $violations router violations left, listed in $drc_report"
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(OUT_DB)].spef
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
read_constraints_after_tree
report_clock_skew -setup -digits 1 > $::env(REPORTS)/route_detail_skew.rpt
report_clock_skew -hold -digits 1 >> $::env(REPORTS)/route_detail_skew.rpt
report_timing_summary route_detail
