# One fault in a copy of a placed slice

source flow/common.tcl
read_physical
read_def $::env(BASE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc first_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set found [first_scan_input [$out getNet]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

switch $::env(CASE) {
  spare_group_removed {
    # The group nearest the core centre goes, cells and tie nets.
    set core [$block getCoreArea]
    set cx [expr {([$core xMin] + [$core xMax]) / 2.0}]
    set cy [expr {([$core yMin] + [$core yMax]) / 2.0}]
    set best ""
    set best_distance 1e18
    foreach inst [$block getInsts] {
      if {[regexp {^spare_g([0-9]+)_tielo} [$inst getName] -> id]} {
        lassign [$inst getLocation] x y
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $id
        }
      }
    }
    if {$best eq ""} {
      error "no spare group in $::env(BASE_DEF)"
    }
    foreach inst [$block getInsts] {
      if {[string match spare_g${best}_* [$inst getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    foreach net [$block getNets] {
      if {[string match spare_g${best}_* [$net getName]]} {
        odb::dbNet_destroy $net
      }
    }
    puts "removed spare group $best"
  }
  pin_wrong_side {
    # An operand pin moves from the outward edge to the inward one.
    set bterm [$block findBTerm {opd_data[0]}]
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set depth [expr {[$box yMax] - [$box yMin]}]
    set x [$box xMin]
    set die [$block getDieArea]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer $x [$die yMin] [expr {$x + $width}] [expr {[$die yMin] + $depth}]
    $pin setPlacementStatus PLACED
    puts "moved opd_data\[0\] to the south edge"
  }
  long_chain {
    # Chains 1 and 2 follow chain 0, which then ends at scan_out[0].
    set ends {}
    foreach bit {0 1 2} {
      set out [$block findBTerm "scan_out\[$bit\]"]
      set in [$block findBTerm "scan_in\[$bit\]"]
      lappend ends [list [$out getNet] [first_scan_input [$in getNet]]]
    }
    set out0 [$block findBTerm {scan_out[0]}]
    for {set bit 1} {$bit < 3} {incr bit} {
      set previous [lindex $ends [expr {$bit - 1}] 0]
      set first [lindex $ends $bit 1]
      $first disconnect
      $first connect $previous
      [$block findBTerm "scan_out\[[expr {$bit - 1}]\]"] disconnect
    }
    $out0 connect [lindex $ends 2 0]
    [$block findBTerm {scan_out[2]}] disconnect
    puts "joined chains 0, 1 and 2"
  }
  default {
    error "unknown case $::env(CASE)"
  }
}

write_def $::env(OUT_DEF)
