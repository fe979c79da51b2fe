# Floorplan, scan and spare-cell checks of a placed level

set level $::env(LEVEL)
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "build/$level/place/place.def"}]
set settings_file [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/levels/$level.tcl"}]

# Targets
set targets {
  rf_slice {
    utilization 0.48 utilization_tolerance 0.02 top_layer M6
    chains {0 clk 1 clk 2 clk} passing 0 async_flops 0
    anchor_patterns {{*u_reuse*u_gate* ICG* self}}
  }
  cavern {
    utilization {} utilization_tolerance {} top_layer M7
    chains {24 clk 25 clk 26 clk 27 clk 28 ring_clk} passing 24 async_flops 4
    anchor_patterns {{*hold1_q* SDF* loads}}
  }
}
if {![dict exists $targets $level]} {
  error "check_floorplan: unknown level $level"
}
dict with targets $level {}
set max_chain 1500
set max_channel 12.0
set spare_reach 25.0
set spare_pitch 25.0
set spare_share 0.015
set max_slvt_share 0.35
set pair_channel {8.0 10.0}
set spare_kinds {INVx2 NAND2x1 NOR2x1 AO22x1 INVx1 SDFHx1 TIEHIx1 TIELOx1}

foreach file [list $settings_file $def_file] {
  if {![file readable $file]} {
    error "check_floorplan: cannot read $file"
  }
}
source flow/common.tcl
namespace eval settings [list source $settings_file]
read_physical
read_def $def_file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {double($value) / $::dbu}
}
proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

set results {}
proc result {name passed text} {
  lappend ::results $passed
  puts [format "%-4s %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
}

# Each check runs apart, so that one that cannot run fails alone.
proc check {name body} {
  if {[catch {uplevel #0 $body} message]} {
    result $name 0 "could not run: $message"
  }
}

# Design inventory
set macros {}
set slices {}
set cells {}
set spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    if {[$master getName] eq "rf_slice"} {
      lappend slices $inst
    }
  } else {
    lappend cells $inst
    if {[string match spare_* [$inst getName]]} {
      lappend spares $inst
    }
  }
}
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1

proc master_base {inst} {
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] "" base
  return $base
}
proc is_flop {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}
proc is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}
proc single_input {inst} {
  expr {![[$inst getMaster] isBlock] && ![is_flop $inst] && ![is_clock_gate $inst] &&
        [llength [signal_inputs $inst]] == 1}
}
proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Input port behind a pin, through buffers, inverters and clock gates
proc root_port {iterm} {
  for {set depth 0} {$depth < 1000} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      set iterm [$inst findITerm CLK]
    } elseif {[single_input $inst]} {
      set iterm [lindex [signal_inputs $inst] 0]
    } else {
      return ""
    }
  }
  return ""
}

# Scan ends a net reaches through buffers and inverters: scan inputs of
# flops, scan pins of blocks and scan output ports
proc scan_ends {net} {
  set ends {}
  set frontier [list $net]
  for {set depth 0} {$depth < 1000 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend ends [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
          if {[string match scan_in* $pin]} {
            lappend ends [list block [$inst getName]/$pin]
          }
        } elseif {[is_flop $inst]} {
          if {$pin eq "SI"} {
            lappend ends [list flop $inst]
          } elseif {$pin eq "D" && [string match *scan_pipe* [$inst getName]]} {
            lappend ends [list pipe $inst]
          }
        } elseif {[single_input $inst]} {
          lappend next {*}[output_nets $inst]
        }
      }
    }
    set frontier $next
  }
  return $ends
}

# Flop behind a data pin through buffers and inverters
proc flop_behind {iterm} {
  for {set depth 0} {$depth < 1000} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return NULL
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[is_flop $inst]} {
      return $inst
    }
    if {![single_input $inst]} {
      return NULL
    }
    set iterm [lindex [signal_inputs $inst] 0]
  }
  return NULL
}

# Utilization: cells, taps and macros over the core
check utilization {
  set area 0.0
  foreach inst [concat $macros $cells] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  set value [expr {$area / $core_area}]
  if {$utilization eq ""} {
    result utilization 1 [format "%.1f%% of %.0f um2 (no target at this level)" [expr {100 * $value}] $core_area]
  } else {
    set ok [expr {abs($value - $utilization) <= $utilization_tolerance &&
                  abs($settings::target_utilization - $utilization) < 1e-6}]
    result utilization $ok [format "%.1f%% of %.0f um2, target %.0f%% within %.0f points, flow setting %.0f%%" \
                              [expr {100 * $value}] $core_area [expr {100 * $utilization}] \
                              [expr {100 * $utilization_tolerance}] [expr {100 * $settings::target_utilization}]]
  }
}

# Keep-outs: every macro inside the core, apart from the others, and no cell
# within the flow's halo of a macro
check keepouts {
  set halo_x 0.0
  set halo_y 0.0
  if {[info exists settings::macro_halo]} {
    set halo_x $settings::macro_halo
    set halo_y $settings::macro_halo
  } elseif {[info exists settings::block_halo_x]} {
    set halo_x $settings::block_halo_x
    set halo_y $settings::block_halo_y
  }
  set problems {}
  if {$level eq "rf_slice" && min($halo_x, $halo_y) <= 0} {
    lappend problems "no macro halo in the settings"
  }
  set boxes {}
  set names {}
  foreach macro $macros {
    set box [box_um [$macro getBBox]]
    lassign $box x0 y0 x1 y1
    if {$x0 < $core_x0 - 1e-3 || $y0 < $core_y0 - 1e-3 || $x1 > $core_x1 + 1e-3 || $y1 > $core_y1 + 1e-3} {
      lappend problems "[$macro getName] leaves the core"
    }
    foreach other $boxes {
      if {$x0 < [lindex $other 2] && [lindex $other 0] < $x1 && $y0 < [lindex $other 3] && [lindex $other 1] < $y1} {
        lappend problems "[$macro getName] overlaps another macro"
      }
    }
    lappend boxes $box
    lappend names [$macro getName]
  }
  set intruders 0
  foreach inst $cells {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      lappend problems "[$inst getName] is not placed"
      continue
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    foreach box $boxes name $names {
      if {$x0 < [lindex $box 2] + $halo_x - 1e-3 && [lindex $box 0] - $halo_x + 1e-3 < $x1 &&
          $y0 < [lindex $box 3] + $halo_y - 1e-3 && [lindex $box 1] - $halo_y + 1e-3 < $y1} {
        incr intruders
        if {$intruders <= 3} {
          lappend problems "[$inst getName] within the keep-out of $name"
        }
      }
    }
  }
  result keepouts [expr {[llength $problems] == 0}] \
    [format "%d macros, halo %.2f x %.2f um, %d cells in keep-outs%s" [llength $macros] $halo_x $halo_y $intruders \
       [expr {[llength $problems] ? ": [join [lrange $problems 0 4] {; }]" : ""}]]
}

# Pin edges and layers
proc pin_edge {box} {
  lassign $box x0 y0 x1 y1
  set edges {}
  if {abs($y1 - $::die_y1) < 0.01} {lappend edges north}
  if {abs($y0 - $::die_y0) < 0.01} {lappend edges south}
  if {abs($x0 - $::die_x0) < 0.01} {lappend edges west}
  if {abs($x1 - $::die_x1) < 0.01} {lappend edges east}
  return $edges
}
check pins {
  set wrong {}
  set counted 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set outward [regexp {^(opd_|wb_)} $name]
    if {$level eq "rf_slice"} {
      set allowed [expr {$outward ? "north" : "south"}]
      set layer [expr {$outward ? "M5" : ""}]
    } elseif {$name eq "clk"} {
      # The top's clock enters over the middle channel
      set allowed north
      set layer M5
    } else {
      set allowed [expr {$outward ? "north south" : "west"}]
      set layer ""
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      lappend wrong "$name has no pin"
      continue
    }
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        incr counted
        set edges [pin_edge [box_um $box]]
        set on_edge 0
        foreach edge $edges {
          if {$edge in $allowed} {
            set on_edge 1
          }
        }
        set pin_layer_name [[$box getTechLayer] getName]
        if {!$on_edge} {
          lappend wrong "$name on [expr {[llength $edges] ? $edges : {no edge}}], wants $allowed"
        } elseif {$layer ne "" && $pin_layer_name ne $layer} {
          lappend wrong "$name on $pin_layer_name, wants $layer"
        }
      }
    }
  }
  result pins [expr {[llength $wrong] == 0}] \
    [format "%d pin shapes, %d misplaced%s" $counted [llength $wrong] \
       [expr {[llength $wrong] ? ": [join [lrange $wrong 0 4] {; }]" : ""}]]
}

# Macro orientation. In a slice every register-file macro faces its pair
# partner across the address channel; at the top the north row is R0 and the
# south row MX.
proc pin_side {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  expr {$sum / $count < $centre ? "west" : "east"}
}
check orientation {
  set problems {}
  if {$level eq "rf_slice"} {
    set facing_east {}
    set facing_west {}
    foreach macro $macros {
      lappend facing_[pin_side $macro] $macro
    }
    set paired 0
    foreach west_macro $facing_east {
      lassign [box_um [$west_macro getBBox]] x0 y0 x1 y1
      set partner ""
      foreach east_macro $facing_west {
        lassign [box_um [$east_macro getBBox]] u0 v0 u1 v1
        set gap [expr {$u0 - $x1}]
        if {abs($v0 - $y0) < 0.01 && $gap >= [lindex $pair_channel 0] - 0.01 && $gap <= [lindex $pair_channel 1] + 0.01} {
          set partner $east_macro
        }
      }
      if {$partner eq ""} {
        lappend problems "[$west_macro getName] has no partner facing it"
      } else {
        incr paired
        set facing_west [lsearch -all -inline -not -exact $facing_west $partner]
      }
    }
    foreach macro $facing_west {
      lappend problems "[$macro getName] has no partner facing it"
    }
    set text "$paired facing pairs"
  } else {
    set middle [expr {($die_y0 + $die_y1) / 2.0}]
    foreach macro $slices {
      lassign [box_um [$macro getBBox]] x0 y0 x1 y1
      set wanted [expr {($y0 + $y1) / 2.0 > $middle ? "R0" : "MX"}]
      if {[$macro getOrient] ne $wanted} {
        lappend problems "[$macro getName] is [$macro getOrient], wants $wanted"
      }
    }
    set text "[llength $slices] slices"
  }
  if {[llength [expr {$level eq "cavern" ? $slices : $macros}]] == 0} {
    lappend problems "no macros"
  }
  result orientation [expr {[llength $problems] == 0}] \
    "$text[expr {[llength $problems] ? ": [join [lrange $problems 0 4] {; }]" : ""}]"
}

# Steps over one spine-head pipeline register of a slice chain
proc pipe_through {ends} {
  if {[llength $ends] == 1 && [lindex $ends 0 0] eq "pipe"} {
    upvar 1 pipes_used pipes_used
    incr pipes_used
    set net [[[lindex $ends 0 1] findITerm QN] getNet]
    return [expr {$net eq "NULL" ? {} : [scan_ends $net]}]
  }
  return $ends
}

# Scan chains
check scan {
  set problems {}
  set domain [dict create]
  set scan_flops {}
  set plain_flops 0
  set pipe_flops 0
  foreach inst $cells {
    if {![is_flop $inst] || [string match spare_* [$inst getName]]} {
      continue
    }
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend scan_flops $inst
      dict set domain $inst [root_port [$inst findITerm CLK]]
    } elseif {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
      incr plain_flops
    } elseif {[string match *scan_pipe* [$inst getName]]} {
      incr pipe_flops
    } else {
      lappend problems "[$inst getName] is neither a scan flop nor an asynchronous one"
    }
  }

  # First stages of synchronizers
  set first_stage [dict create]
  foreach inst $scan_flops {
    set source [flop_behind [$inst findITerm D]]
    if {$source ne "NULL" && [root_port [$source findITerm CLK]] ne [dict get $domain $inst]} {
      dict set first_stage $inst 1
    }
  }

  # Clock gates open in shift
  foreach inst $cells {
    if {[is_clock_gate $inst] && [root_port [$inst findITerm SE]] ne "scan_en"} {
      lappend problems "clock gate [$inst getName] has SE off scan_en"
    }
  }

  set seen [dict create]
  set lengths {}
  dict for {bit clock} $chains {
    set bterm [$block findBTerm "scan_in\[$bit\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend problems "scan_in\[$bit\] is not connected"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    set clocks {}
    while 1 {
      set ends [scan_ends $net]
      if {[llength $ends] != 1} {
        lappend problems "chain $bit forks or stops after $length flops ([llength $ends] ends)"
        break
      }
      lassign [lindex $ends 0] kind target
      if {$kind eq "port"} {
        if {$target ne "scan_out\[$bit\]"} {
          lappend problems "chain $bit ends on $target"
        }
        break
      }
      if {$kind ne "flop"} {
        lappend problems "chain $bit runs into $target"
        break
      }
      if {[dict exists $seen $target]} {
        lappend problems "chain $bit meets [$target getName] twice"
        break
      }
      dict set seen $target $bit
      incr length
      set last $target
      set root [expr {[dict exists $domain $target] ? [dict get $domain $target] : "?"}]
      if {$root ni $clocks} {
        lappend clocks $root
      }
      set net [[$target findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend problems "chain $bit stops at [$target getName]"
        break
      }
    }
    lappend lengths "$bit:$length"
    if {$length > $max_chain} {
      lappend problems "chain $bit holds $length flops"
    }
    if {$length == 0} {
      lappend problems "chain $bit holds no flop"
    }
    if {$clocks ne [list $clock]} {
      lappend problems "chain $bit runs on [join $clocks ,], wants $clock"
    }
    if {$last ne "" && [dict exists $first_stage $last]} {
      lappend problems "chain $bit ends on synchronizer first stage [$last getName]"
    }
  }
  if {$plain_flops > $async_flops} {
    lappend problems "$plain_flops asynchronous flops, the reset synchronizers have $async_flops"
  }
  set missing [expr {[llength $scan_flops] - [dict size $seen]}]
  if {$missing > 0} {
    lappend problems "$missing scan flops in no chain"
  }

  # Chains through the slices: bit 3s+c of the top enters slice s as its chain c, through one
  # pipeline register of the spine head at each end
  set pipes_used 0
  for {set bit 0} {$bit < $passing} {incr bit} {
    set slice [expr {$bit / 3}]
    set local [expr {$bit % 3}]
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set ends [expr {$net eq "NULL" ? {} : [pipe_through [scan_ends $net]]}]
    if {[llength $ends] != 1 || [lindex $ends 0 1] ne "u_slice$slice/scan_in\[$local\]"} {
      lappend problems "scan_in\[$bit\] does not reach u_slice$slice/scan_in\[$local\]"
    }
    set inst [$block findInst u_slice$slice]
    set out [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm "scan_out\[$local\]"]}]
    set ends [expr {$out eq "NULL" || [$out getNet] eq "NULL" ? {} : [pipe_through [scan_ends [$out getNet]]]}]
    if {[llength $ends] != 1 || [lindex $ends 0 1] ne "scan_out\[$bit\]"} {
      lappend problems "u_slice$slice/scan_out\[$local\] does not reach scan_out\[$bit\]"
    }
  }
  if {$pipes_used != $pipe_flops} {
    lappend problems "$pipe_flops scan pipeline registers, $pipes_used on the slice chains"
  }

  result scan [expr {[llength $problems] == 0}] \
    [format "%d chains (%s), %d passing through blocks, %d scan flops, %d asynchronous flops outside, %d synchronizer first stages%s" \
       [dict size $chains] [join $lengths " "] $passing [llength $scan_flops] $plain_flops \
       [dict size $first_stage] [expr {[llength $problems] ? ": [join [lrange $problems 0 4] {; }]" : ""}]]
}

# Routing layers: the flow's top layer and every pin and wire at or below it
check layers {
  set limit [[$tech findLayer $top_layer] getRoutingLevel]
  set problems {}
  if {[[$tech findLayer $settings::max_layer] getRoutingLevel] > $limit} {
    lappend problems "flow sets $settings::max_layer"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $limit} {
          lappend problems "pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  # Signal wires as the DEF gives them; supply nets may run higher
  set stream [open $def_file]
  set in_nets 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*NETS\s} $line]} {
      set in_nets 1
    } elseif {[regexp {^\s*END NETS} $line]} {
      set in_nets 0
    } elseif {$in_nets} {
      foreach {match layer_name} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)} $line] {
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL" || [$layer getRoutingLevel] > $limit} {
          lappend problems "signal wire on $layer_name"
        }
      }
    }
  }
  close $stream
  result layers [expr {[llength $problems] == 0}] \
    "flow $settings::min_layer to $settings::max_layer, limit $top_layer[expr {[llength $problems] ? ": [join [lrange $problems 0 4] {; }]" : ""}]"
}

# Channels between blocks at the top, the spine included
check channels {
  if {$level ne "cavern"} {
    result channels 1 "no blocks at this level"
  } else {
    set problems {}
    set widest 0.0
    set boxes {}
    foreach slice $slices {
      lappend boxes [box_um [$slice getBBox]]
    }
    foreach a $boxes {
      lassign $a ax0 ay0 ax1 ay1
      set east {}
      set north {}
      foreach b $boxes {
        lassign $b bx0 by0 bx1 by1
        if {$by0 < $ay1 && $ay0 < $by1 && $bx0 >= $ax1 - 1e-3} {
          lappend east [expr {$bx0 - $ax1}]
        }
        if {$bx0 < $ax1 && $ax0 < $bx1 && $by0 >= $ay1 - 1e-3} {
          lappend north [expr {$by0 - $ay1}]
        }
      }
      foreach gaps [list $east $north] {
        if {[llength $gaps] == 0} {
          continue
        }
        set gap [tcl::mathfunc::min {*}$gaps]
        set widest [expr {max($widest, $gap)}]
        if {$gap > $max_channel + 1e-3} {
          lappend problems [format "%.2f um next to block at %.1f %.1f" $gap $ax0 $ay0]
        }
      }
    }
    result channels [expr {[llength $problems] == 0 && [llength $boxes] > 1}] \
      [format "widest %.2f um, limit %.1f um%s" $widest $max_channel \
         [expr {[llength $problems] ? ": [join [lrange $problems 0 4] {; }]" : ""}]]
  }
}

# Spare groups: complete, tied, on the grid, within reach and large enough
check spares {
  set problems {}
  set groups [dict create]
  foreach inst $spares {
    if {![regexp {^spare_g([0-9]+)_} [$inst getName] -> id]} {
      lappend problems "[$inst getName] belongs to no group"
      continue
    }
    dict lappend groups $id $inst
  }
  set spare_area 0.0
  set cell_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
    }
  }

  # Complete groups with every input on a tie cell or the mux select
  set complete {}
  set incomplete 0
  dict for {id members} $groups {
    set kinds {}
    set untied 0
    set x0 1e9
    set y0 1e9
    set x1 -1e9
    set y1 -1e9
    foreach inst $members {
      lappend kinds [master_base $inst]
      foreach iterm [signal_inputs $inst] {
        set net [$iterm getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
        if {$driver eq "NULL" || ![regexp {^(TIE|INVx1)} [[[$driver getInst] getMaster] getName]] ||
            ![string match spare_* [[$driver getInst] getName]]} {
          incr untied
        }
      }
      lassign [box_um [$inst getBBox]] a b c d
      set x0 [expr {min($x0, $a)}]
      set y0 [expr {min($y0, $b)}]
      set x1 [expr {max($x1, $c)}]
      set y1 [expr {max($y1, $d)}]
    }
    set lacking {}
    foreach kind $spare_kinds {
      if {$kind ni $kinds} {
        lappend lacking $kind
      }
    }
    if {[llength $lacking] || $untied} {
      incr incomplete
      if {$incomplete <= 3} {
        lappend problems "group $id lacks [join $lacking ,], $untied untied inputs"
      }
      continue
    }
    lappend complete [list $x0 $y0 $x1 $y1]
  }

  proc far_reach {x y box} {
    lassign $box x0 y0 x1 y1
    expr {hypot(max(abs($x - $x0), abs($x - $x1)), max(abs($y - $y0), abs($y - $y1)))}
  }
  proc best_reach {x y boxes} {
    set best 1e9
    foreach box $boxes {
      set best [expr {min($best, [far_reach $x $y $box])}]
    }
    return $best
  }
  set macro_boxes {}
  foreach macro $macros {
    lappend macro_boxes [box_um [$macro getBBox]]
  }
  proc inside {x y boxes} {
    foreach box $boxes {
      if {$x > [lindex $box 0] && $x < [lindex $box 2] && $y > [lindex $box 1] && $y < [lindex $box 3]} {
        return 1
      }
    }
    return 0
  }

  # Reach from every point of the core outside macros, on a 1 um raster
  set bucket 25.0
  set buckets [dict create]
  foreach box $complete {
    set key [list [expr {int(([lindex $box 0] + [lindex $box 2]) / 2 / $bucket)}] \
               [expr {int(([lindex $box 1] + [lindex $box 3]) / 2 / $bucket)}]]
    dict lappend buckets $key $box
  }
  set worst 0.0
  set worst_point {}
  set far_points 0
  for {set y [expr {$core_y0 + 0.5}]} {$y < $core_y1} {set y [expr {$y + 1.0}]} {
    for {set x [expr {$core_x0 + 0.5}]} {$x < $core_x1} {set x [expr {$x + 1.0}]} {
      if {[inside $x $y $macro_boxes]} {
        continue
      }
      set near {}
      set bx [expr {int($x / $bucket)}]
      set by [expr {int($y / $bucket)}]
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
          if {[dict exists $buckets $key]} {
            lappend near {*}[dict get $buckets $key]
          }
        }
      }
      set value [best_reach $x $y $near]
      if {$value > $spare_reach} {
        incr far_points
      }
      if {$value > $worst} {
        set worst $value
        set worst_point [list $x $y]
      }
    }
  }
  if {$worst > $spare_reach} {
    lappend problems [format "%d points of the 1 um raster lie over %.0f um from a complete group, the worst at %.1f %.1f" \
                        $far_points $spare_reach {*}$worst_point]
  }

  # Grid: a group near every point of the 25 um grid that has free rows
  # within half a pitch. Legalization may push a group up to half a pitch
  # further in crowded rows, and a missing group is still a full pitch away.
  set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_pitch))}]
  set grid_rows [expr {int(ceil(($core_y1 - $core_y0) / $spare_pitch))}]
  set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
  set pitch_y [expr {($core_y1 - $core_y0) / $grid_rows}]
  set row_boxes {}
  foreach row [$block getRows] {
    lappend row_boxes [box_um [$row getBBox]]
  }
  set empty_points 0
  for {set j 0} {$j < $grid_rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set x [expr {$core_x0 + ($i + 0.5) * $pitch_x}]
      set y [expr {$core_y0 + ($j + 0.5) * $pitch_y}]
      set free 1e9
      foreach box $row_boxes {
        lassign $box x0 y0 x1 y1
        set dx [expr {max(0.0, max($x0 - $x, $x - $x1))}]
        set dy [expr {max(0.0, max($y0 - $y, $y - $y1))}]
        set free [expr {min($free, hypot($dx, $dy))}]
      }
      if {$free > $spare_pitch / 2.0 - 2.0} {
        continue
      }
      set nearest 1e9
      foreach box $complete {
        set nearest [expr {min($nearest, hypot(([lindex $box 0] + [lindex $box 2]) / 2 - $x,
                                              ([lindex $box 1] + [lindex $box 3]) / 2 - $y))}]
      }
      set allowed [expr {$free + min($pitch_x, $pitch_y) / 2.0}]
      if {$nearest > $allowed} {
        incr empty_points
        if {$empty_points <= 3} {
          lappend problems [format "grid point %.1f %.1f has no group within %.1f um" $x $y $allowed]
        }
      }
    }
  }

  # Cells that a change will patch
  set anchors {}
  foreach entry $anchor_patterns {
    lassign $entry pattern master_pattern mode
    foreach inst $cells {
      if {![string match $pattern [$inst getName]] || ![string match $master_pattern [[$inst getMaster] getName]]} {
        continue
      }
      if {$mode eq "self"} {
        lappend anchors $inst
        continue
      }
      foreach load [[[$inst findITerm QN] getNet] getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SI"} {
          lappend anchors [$load getInst]
        }
      }
    }
  }
  if {[llength $anchor_patterns] > 0 && [llength $anchors] == 0} {
    lappend problems "no cell matches [join $anchor_patterns]"
  }
  set anchor_worst 0.0
  foreach inst $anchors {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set value [best_reach [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $complete]
    set anchor_worst [expr {max($anchor_worst, $value)}]
    if {$value > $spare_reach} {
      lappend problems [format "%s is %.1f um from a complete group" [$inst getName] $value]
    }
  }

  set share [expr {$cell_area > 0 ? $spare_area / $cell_area : 0.0}]
  if {$share < $spare_share} {
    lappend problems [format "spares are %.2f%% of the cell area" [expr {100 * $share}]]
  }
  result spares [expr {[llength $problems] == 0 && [llength $complete] > 0}] \
    [format "%d complete groups, %d incomplete, %.2f%% of %.0f um2, reach %s, anchors %d at %.1f um, grid %.1f x %.1f um%s" \
       [llength $complete] $incomplete [expr {100 * $share}] $cell_area \
       [expr {$worst > 1e8 ? "over 50 um" : [format "%.1f um" $worst]}] [llength $anchors] $anchor_worst \
       $pitch_x $pitch_y [expr {[llength $problems] ? ": [join [lrange $problems 0 4] {; }]" : ""}]]
}

# Threshold voltage mix
check slvt {
  set slvt 0
  foreach inst $cells {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  set share [expr {double($slvt) / max(1, [llength $cells])}]
  result slvt [expr {$share <= $max_slvt_share}] \
    [format "%.1f%% of %d cells, limit %.0f%%" [expr {100 * $share}] [llength $cells] [expr {100 * $max_slvt_share}]]
}

set failed [llength [lsearch -all $results 0]]
puts "check_floorplan $level: [expr {[llength $results] - $failed}] passed, $failed failed"
exit [expr {$failed > 0 || [llength $results] == 0}]
