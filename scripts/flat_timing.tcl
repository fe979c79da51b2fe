# Flat timing of the top with its eight slices as netlists and parasitics, one mode and corner a run

source flow/common.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set top_dir $::env(TOP_SIGNOFF)
set slice_dir $::env(SLICE_SIGNOFF)
set report $::env(REPORT)
set spef_corner [string toupper $corner]

# Every file must be there, or the run fails
foreach file [list $top_dir/layout/final.v $slice_dir/layout/final.v \
                $top_dir/parasitics/$spef_corner.spef $slice_dir/parasitics/$spef_corner.spef] {
  if {![file exists $file]} {
    error "flat_timing: $file is missing"
  }
}

# Libraries of one corner, cells and macros, no slice view
foreach lib [concat [cell_libs $corner] [macro_libs $corner]] {
  read_liberty $lib
}

# Netlists, slice first so that the top links it as a module
read_verilog $slice_dir/layout/final.v
read_verilog $top_dir/layout/final.v
link_design cavern

# Parasitics of the top and of each slice copy
read_spef $top_dir/parasitics/$spef_corner.spef
for {set slice 0} {$slice < 8} {incr slice} {
  read_spef -path u_slice$slice $slice_dir/parasitics/$spef_corner.spef
}

# Port budgets count from the register that the top's sign-off took as its reference at this
# mode and corner, read from the constraints as that run applied them
set effective $top_dir/timing/$mode/$spef_corner/effective.sdc
if {![file exists $effective]} {
  error "flat_timing: $effective is missing"
}
set in [open $effective]
set ::reference_pins [dict create]
while {[gets $in line] >= 0} {
  if {[regexp {^set_input_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    if {![dict exists $::reference_pins $clock]} {
      dict set ::reference_pins $clock $pin
    }
  }
}
close $in
foreach clock {clk ring_clk} {
  if {![dict exists $::reference_pins $clock]} {
    error "flat_timing: no reference register of $clock in $effective"
  }
  puts "reference of $clock: [dict get $::reference_pins $clock]"
}

# Constraints of the top in the chosen mode, after the tree
set ::constraint_mode $mode
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/cavern.sdc"}]
set_propagated_clock [all_clocks]

# The macro has a typical view only, so it is derated as the slice's constraints do
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

set setup [worst_slack -max]
set hold [worst_slack -min]
set out [open $report w]
puts $out [format "%s %s setup wns %.1f tns %.1f hold wns %.1f" $mode $corner $setup \
             [total_negative_slack -max] $hold]
dict for {clock pin} $::reference_pins {
  puts $out "reference of $clock: $pin"
}
close $out
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
puts [exec head -1 $report]
if {$setup < 0 || $hold < 0} {
  exit 1
}
