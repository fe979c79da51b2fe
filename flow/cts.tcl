# Clock tree and post-tree repair

source flow/common.tcl
source flow/levels/$::env(LEVEL).tcl
open_stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_wire_rc -clock -layer $clock_rc_layer
estimate_parasitics -placement

# Register-file clocks off the tree
# The tree builder would put the macros on a tree of their own, apart from the registers.
# We take their clock pins off clk here and hang them on the register tree below.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $register_tree_macros} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] eq "clk"} {
      lappend macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}

# Tree
if {[info exists block_master]} {
  source flow/clock_trunk.tcl
} else {
  clock_tree_synthesis -max_skew $cts_max_skew -apply_ndr none
}

# Register-file clocks
# The two clock pins of a macro load 50 fF, so hung straight on a leaf they came 100 ps behind
# the registers. Each macro gets a leaf buffer of its own instead, fed from the net that feeds
# the nearest leaf, and lands within about 25 ps of the registers.
proc is_register_clock {iterm} {
  expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]}
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A leaf behind a clock gate would stop the macro's clock whenever the gate closes, so only leaves
# whose buffers trace back to the clock port without a gate may feed a macro.
proc ungated {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[input_of $inst] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 1
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[is_register_clock $iterm]} {
      incr registers
    }
  }
  if {$driver eq "" || $registers == 0 || [$net isDoNotTouch]
      || ![regexp {^BUF} [[$driver getMaster] getName]] || ![ungated $driver]} {
    continue
  }
  lassign [$driver getLocation] x y
  lappend leaves [list $driver $x $y]
}
if {[llength $macro_clock_pins] > 0 && [llength $leaves] == 0} {
  error "cts: no leaf of the register tree found for the macro clocks"
}

set pins_by_macro [dict create]
foreach iterm $macro_clock_pins {
  dict lappend pins_by_macro [[$iterm getInst] getName] $iterm
}

set out [open $::env(REPORTS)/macro_clocks.rpt w]
set index 0
dict for {name iterms} $pins_by_macro {
  set box [[lindex $iterms 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf driver x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set feed [[input_of $best] getNet]
  set master [$best getMaster]
  set buffer [odb::dbInst_create $block $master macro_clock_buf_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [input_of $buffer] connect $feed
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts $out [format "%s: %s from %s, beside leaf %s (%.1f um)" $name [$master getName] [$feed getName] \
               [$best getName] [expr {$best_distance / double($dbu)}]]
  incr index
}
close $out
global_connect
detailed_placement

# Constraints against the built tree
estimate_parasitics -placement
read_constraints_after_tree

# Setup then hold at both corners
repair_timing -setup
set hold_args [list -hold_margin $hold_margin]
if {[info exists hold_buffer_percent]} {
  lappend hold_args -max_buffer_percent $hold_buffer_percent
}
repair_timing -hold {*}$hold_args
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -setup -digits 1 >> $::env(REPORTS)/cts_skew.rpt
report_cell_mix cts
close_stage
report_timing_summary cts
