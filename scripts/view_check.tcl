# Slice timing view against the slice netlist, port by port, at one corner
#
# Both sides get the same clock, derates and port delays: inputs launch and outputs capture at
# the clock port's own edge, so each slack depends only on the slice. SIDE=netlist times the
# routed netlist with its parasitics and a propagated tree, SIDE=view times the Liberty model
# in a wrapper. The make target compares the two tables.

source flow/common.tcl

set corner $::env(CORNER)
set side $::env(SIDE)
set table $::env(TABLE)

foreach file [list $::env(NETLIST) $::env(SPEF) $::env(VIEW_LIB)] {
  if {![file exists $file]} {
    error "view_check: $file is missing"
  }
}

foreach lib [concat [cell_libs $corner] [macro_libs $corner]] {
  read_liberty $lib
}

# Ports of the slice, from its netlist's header
proc slice_ports {netlist} {
  set in [open $netlist]
  set text [read $in]
  close $in
  if {![regexp {module rf_slice\s*\(.*?\);(.*?)\n\s*(wire|assign|[A-Za-z0-9_]+\s+[A-Za-z0-9_\\])} $text -> header]} {
    error "view_check: no rf_slice header in $netlist"
  }
  set ports {}
  foreach line [split $header \n] {
    if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*([A-Za-z0-9_]+);} $line -> direction range name]} {
      lappend ports [list $direction $range $name]
    }
  }
  return $ports
}
set ports [slice_ports $::env(NETLIST)]
if {[llength $ports] < 10} {
  error "view_check: only [llength $ports] ports read from the netlist"
}

if {$side eq "netlist"} {
  read_verilog $::env(NETLIST)
  link_design rf_slice
  read_spef $::env(SPEF)
  set prefix ""
} elseif {$side eq "view"} {
  read_liberty $::env(VIEW_LIB)
  set wrapper [file rootname $table]_wrapper.v
  set out [open $wrapper w]
  set names [lmap port $ports {lindex $port 2}]
  puts $out "module rf_slice_wrapper ([join $names {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $out "  $direction $range $name;"
  }
  puts $out "  rf_slice u_slice ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $wrapper
  link_design rf_slice_wrapper
} else {
  error "view_check: SIDE is netlist or view"
}

# Same constraints on both sides
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_propagated_clock [get_clocks clk]
set_case_analysis 0 [get_ports scan_en]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
if {$side eq "netlist"} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
}
set inputs [get_ports -quiet {bnd_* wb_* stat_clear}]
set outputs [get_ports -quiet {opd_* stat_collision}]
set_input_delay -clock clk -max 600 $inputs
set_input_delay -clock clk -min 0 $inputs
set_input_transition 20 $inputs
set_output_delay -clock clk -max 600 $outputs
set_output_delay -clock clk -min 0 $outputs
set_load 5 $outputs

# Worst setup and hold slack at each port
proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format %.2f [expr {[[lindex $paths 0] slack] * 1e12}]]
}
set out [open $table w]
foreach port [concat $inputs $outputs] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input"} {
    set setup [worst -from $port -path_delay max]
    set hold [worst -from $port -path_delay min]
  } else {
    set setup [worst -to $port -path_delay max]
    set hold [worst -to $port -path_delay min]
  }
  puts $out "$name $setup $hold"
}
close $out
