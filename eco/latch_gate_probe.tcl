#!/usr/bin/env tclsh
# Latch-gate probe for netlists: writes module cavern_latch_probe from the netlists' clock gates
# usage: tclsh eco/latch_gate_probe.tcl OUT.sv NETLIST.v...

if {[llength $argv] < 2} {
  puts stderr "usage: tclsh eco/latch_gate_probe.tcl OUT.sv NETLIST.v..."
  exit 2
}
set out_file [lindex $argv 0]
set netlists [lrange $argv 1 end]

# Instance statements of the modules rf_slice and cavern. Statements are split at semicolons, and
# module boundaries are found at the start of each piece.
set gates [list]
set slice_instances [list]
set top_found 0
set slice_found 0
foreach netlist $netlists {
  set channel [open $netlist r]
  set text [read $channel]
  close $channel
  set module ""
  foreach statement [split $text ";"] {
    if {[regexp {\mendmodule\M} $statement]} {
      set module ""
    }
    if {[regexp {\mmodule\s+(\S+?)\s*\(} $statement -> name]} {
      set module $name
      if {$name eq "rf_slice"} { set slice_found 1 }
      if {$name eq "cavern"} { set top_found 1 }
      continue
    }
    if {$module eq "rf_slice" && [regexp {^\s*(ICG\w*)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*$} $statement -> cell instance pins]} {
      lappend gates $instance $pins
    }
    if {$module eq "cavern" && [regexp {^\s*rf_slice\s+(\S+)\s*\(} $statement -> instance]} {
      lappend slice_instances $instance
    }
  }
}
if {!$slice_found} {
  puts stderr "latch_gate_probe: no module rf_slice in $netlists"
  exit 1
}

# Reuse-latch clock gates of the slice and the net on each gate's enable pin. The routed netlist
# keeps the RTL's instance names, flattened (u_reuse.g_latch[3].u_gate.u_icg).
set enable_nets [dict create]
foreach {instance pins} $gates {
  if {![regexp {u_reuse\W+g_latch\[(\d+)\]\W+u_gate} $instance -> latch]} {
    continue
  }
  if {[dict exists $enable_nets $latch]} {
    puts stderr "latch_gate_probe: two clock gates for latch $latch ($instance)"
    exit 1
  }
  if {![regexp {\.ENA\s*\(\s*(\\\S+\s|[^\s)]+)\s*\)} $pins -> net]} {
    puts stderr "latch_gate_probe: no enable net on $instance"
    exit 1
  }
  dict set enable_nets $latch [string trimright $net]
}
set latch_count [dict size $enable_nets]
if {$latch_count == 0} {
  puts stderr "latch_gate_probe: no reuse-latch clock gates in rf_slice"
  exit 1
}
for {set latch 0} {$latch < $latch_count} {incr latch} {
  if {![dict exists $enable_nets $latch]} {
    puts stderr "latch_gate_probe: no clock gate for latch $latch"
    exit 1
  }
}

# Slice instances of the top netlist, or the RTL's names when the top is RTL
set slices {}
if {$top_found} {
  foreach instance $slice_instances {
    if {![regexp {(\d+)$} $instance -> index]} {
      puts stderr "latch_gate_probe: slice instance $instance has no number"
      exit 1
    }
    lappend slices [list $index $instance]
  }
  set slices [lsort -integer -index 0 $slices]
} else {
  for {set index 0} {$index < 8} {incr index} {
    lappend slices [list $index u_slice$index]
  }
}

set channel [open $out_file w]
puts $channel "// Written by eco/latch_gate_probe.tcl from [join $netlists {, }]"
puts $channel "module cavern_latch_probe"
puts $channel "  import cavern_pkg::*;"
puts $channel "("
puts $channel "  output logic \[NUM_SLICES*NUM_LATCHES-1:0\] enable"
puts $channel ");"
puts $channel ""
foreach slice $slices {
  lassign $slice index instance
  for {set latch 0} {$latch < $latch_count} {incr latch} {
    set bit [expr {$index * $latch_count + $latch}]
    puts $channel "  assign enable\[$bit\] = cavern_tb.dut.$instance.[dict get $enable_nets $latch] ;"
  }
}
puts $channel ""
puts $channel "endmodule"
close $channel
puts "latch_gate_probe: [llength $slices] slices, $latch_count clock gates each, in $out_file"
