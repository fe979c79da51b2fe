# Stepping B0: metal-only change on the routed A0 database

source flow/common.tcl
source flow/levels/$::env(LEVEL).tcl
open_stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $::env(REPORTS)

# Limits of a change. A case test narrows the reach to see the stage refuse a change.
set max_gates 30
set max_reach 25.0
if {[info exists ::env(B0_MAX_REACH)]} {
  set max_reach $::env(B0_MAX_REACH)
}

# Cells of a change, by level
# rf_slice: every reuse-latch clock gate takes lat_ld AND NOT stall from a NOR2 of the inverted load
# and the stage-B stall bit, with a NAND2 wired as an inverter for the inverted load.
# cavern: the second grant's hold becomes hold1_q OR force_single, a NOR2 and an inverter.
switch $::env(LEVEL) {
  rf_slice {
    set gate_pattern {*u_reuse*u_gate*}
    set stall_pattern {*u_control.stall_b$*}
  }
  cavern {
    set hold_pattern {*u_sched.hold1_q$*}
    set force_pattern {*u_force_single_sync.q$*}
  }
  default {
    error "b0_eco: no change for level $::env(LEVEL)"
  }
}

proc um {value} {
  expr {double($value) / $::dbu}
}

proc centre {object} {
  set box [$object getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_inverter {inst} {
  string match INV* [[$inst getMaster] getName]
}

proc find_one {pattern what} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "b0_eco: [llength $found] cells match $what ($pattern), expected one"
  }
  return [lindex $found 0]
}

# The kit's flops have QN only, so a register's own value is the output of an inverter on QN.
proc stored_net {flop} {
  set qn [[$flop findITerm QN] getNet]
  foreach iterm [$qn getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_inverter $inst]} {
      return [[output_of $inst] getNet]
    }
  }
  error "b0_eco: no inverter on the QN net of [$flop getName]"
}

# A0 as read: every cell's master and place, and a signature of every routed net
proc cell_state {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
                                      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $state
}

proc wire_state {} {
  set state [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set state [$net getName] none
      continue
    }
    set box [$wire getBBox]
    dict set state [$net getName] [list [$wire length] [$wire count] [$wire getLength] \
                                     [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $state
}

set cells_before [cell_state]
set wires_before [wire_state]

# Timing of A0 on its extracted wires
set spef [file rootname $::env(IN_DB)].spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
read_constraints_after_tree
set out [open $::env(REPORTS)/b0_before.rpt w]
puts $out [join [timing_lines] \n]
close $out

# Free spare gates
# A spare is free while its output is open. Muxes use their INVx1 on the select, so only
# the INVx2 count as spare inverters.
set spare_masters [dict create nor2 NOR2x1_ASAP7_75t_R nand2 NAND2x1_ASAP7_75t_R inv INVx2_ASAP7_75t_R]
set free [dict create nor2 {} nand2 {} inv {}]
set spare_kind [dict create]
set spare_group [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
    continue
  }
  dict for {kind master} $spare_masters {
    if {[[$inst getMaster] getName] eq $master && [[output_of $inst] getNet] eq "NULL"} {
      dict lappend free $kind $inst
      dict set spare_kind $inst $kind
      dict set spare_group $inst $group
    }
  }
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc reach {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

# Least-cost assignment of rows to columns (Hungarian method, rows no more than columns). Returns the
# column of each row.
proc assign {costs} {
  set rows [llength $costs]
  set columns [llength [lindex $costs 0]]
  set u [lrepeat [expr {$rows + 1}] 0.0]
  set v [lrepeat [expr {$columns + 1}] 0.0]
  set owner [lrepeat [expr {$columns + 1}] 0]
  set way [lrepeat [expr {$columns + 1}] 0]
  for {set row 1} {$row <= $rows} {incr row} {
    lset owner 0 $row
    set column 0
    set least [lrepeat [expr {$columns + 1}] Inf]
    set done [lrepeat [expr {$columns + 1}] 0]
    while 1 {
      lset done $column 1
      set current [lindex $owner $column]
      set delta Inf
      set next 0
      for {set j 1} {$j <= $columns} {incr j} {
        if {[lindex $done $j]} {
          continue
        }
        set reduced [expr {[lindex $costs $current-1 $j-1] - [lindex $u $current] - [lindex $v $j]}]
        if {$reduced < [lindex $least $j]} {
          lset least $j $reduced
          lset way $j $column
        }
        if {[lindex $least $j] < $delta} {
          set delta [lindex $least $j]
          set next $j
        }
      }
      for {set j 0} {$j <= $columns} {incr j} {
        if {[lindex $done $j]} {
          set i [lindex $owner $j]
          lset u $i [expr {[lindex $u $i] + $delta}]
          lset v $j [expr {[lindex $v $j] - $delta}]
        } else {
          lset least $j [expr {[lindex $least $j] - $delta}]
        }
      }
      set column $next
      if {[lindex $owner $column] == 0} {
        break
      }
    }
    while {$column != 0} {
      set previous [lindex $way $column]
      lset owner $column [lindex $owner $previous]
      set column $previous
    }
  }
  set result [lrepeat $rows -1]
  for {set j 1} {$j <= $columns} {incr j} {
    if {[lindex $owner $j] > 0} {
      lset result [expr {[lindex $owner $j] - 1}] [expr {$j - 1}]
    }
  }
  return $result
}

# Spare choice
# Each request is {name kind anchor targets}: the anchor is the pin the gate drives, and the targets
# are the pins it joins. A spare further than the reach from its anchor is never taken. The choice
# first keeps as many groups complete as it can, so that they stay whole for a later change, and
# then takes the least summed distance from each spare to its targets over all requests together.
# One free gate of each kind in a group stands for its last one and costs a large penalty.
set group_penalty 1e4
set out_of_reach 1e7
proc choose_spares {requests} {
  set spares {}
  foreach kind [lsort -unique [lmap request $requests {lindex $request 1}]] {
    lappend spares {*}[dict get $::free $kind]
  }
  set last [dict create]
  foreach inst $spares {
    dict set last [list [dict get $::spare_group $inst] [dict get $::spare_kind $inst]] $inst
  }
  set costs {}
  foreach request $requests {
    lassign $request name kind anchor targets
    set row {}
    foreach inst $spares {
      set place [centre $inst]
      if {[dict get $::spare_kind $inst] ne $kind || [reach $place $anchor] > $::max_reach} {
        lappend row $::out_of_reach
        continue
      }
      set cost 0.0
      foreach target $targets {
        set cost [expr {$cost + [distance $place $target]}]
      }
      if {[dict get $last [list [dict get $::spare_group $inst] $kind]] eq $inst} {
        set cost [expr {$cost + $::group_penalty}]
      }
      lappend row $cost
    }
    # Columns that stand for no spare let the method run with fewer spares than requests.
    lappend row {*}[lrepeat [llength $requests] $::out_of_reach]
    lappend costs $row
  }

  set chosen [dict create]
  set missing {}
  foreach request $requests row $costs column [assign $costs] {
    set name [lindex $request 0]
    if {[lindex $row $column] >= $::out_of_reach} {
      lappend missing $name
      continue
    }
    dict set chosen $name [lindex $spares $column]
  }
  if {[llength $missing] > 0} {
    error "b0_eco: [llength $missing] of [llength $requests] gates have no free spare within\
      $::max_reach um: [join $missing {, }]"
  }
  foreach request $requests {
    lassign $request name kind
    set inst [dict get $chosen $name]
    dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $inst]
  }
  return $chosen
}

# Rewiring
# Spares and their tie nets are dont_touch, which also refuses new connections, so the flag is
# lifted for the edit and set again after it.
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    dict set ::touched [$net getName] $net
  }
}

proc connect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set guarded [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_guarded [$old isDoNotTouch]
    $old setDoNotTouch 0
    touch $old
    $iterm disconnect
    $old setDoNotTouch $old_guarded
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    touch $net
  }
  $inst setDoNotTouch $guarded
}

set used {}
proc record {change name inst anchor targets} {
  set place [centre $inst]
  set farthest 0.0
  foreach target $targets {
    set farthest [expr {max($farthest, [distance $place $target])}]
  }
  regexp {^(spare_g[0-9]+)_} [$inst getName] -> group
  lappend ::used [list $change [string map {\\ {}} $name] [$inst getName] $group [[$inst getMaster] getName] \
                    {*}$place [reach $place $anchor] $farthest {*}$anchor]
}

set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
global_route -start_incremental

switch $::env(LEVEL) {
  rf_slice {
    set stall [stored_net [find_one $stall_pattern "the stage-B stall flop"]]

    # Each gate's enable is driven by an inverter, so it carries lat_ld up to the gate. The enable
    # keeps its A0 driver and wire and ends at a spare NAND2 with both inputs on it, which gives
    # NOT lat_ld beside the gate for the NOR2. Taking NOT lat_ld from the input of the old driver
    # instead stretches nets that repair sized for one hop of some 50 um from the latch-load flops,
    # up to 0.40 ns of slew at SS.
    set nor_requests {}
    set gates [dict create]
    foreach inst [$block getInsts] {
      if {![string match $gate_pattern [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set enable [[$inst findITerm ENA] getNet]
      set driver [driver_of $enable]
      if {$driver eq "NULL" || ![is_inverter [$driver getInst]]} {
        error "b0_eco: the enable of [$inst getName] is not driven by an inverter"
      }
      if {![regexp {g_latch\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
        error "b0_eco: no latch index in [$inst getName]"
      }
      set anchor [centre [$inst findITerm ENA]]
      # The NOR2 goes where the lat_ld wire detours least.
      set targets [list $anchor [centre $driver]]
      set name [$inst getName]
      dict set gates $name [list $inst $enable $index $anchor $targets]
      lappend nor_requests [list $name nor2 $anchor $targets]
    }
    if {[dict size $gates] == 0} {
      error "b0_eco: no clock gate matches $gate_pattern"
    }
    set nors [choose_spares $nor_requests]

    set nand_requests {}
    dict for {name gate} $gates {
      set nor_pin [centre [[dict get $nors $name] findITerm A]]
      lappend nand_requests [list $name nand2 $nor_pin [list $nor_pin]]
    }
    set nands [choose_spares $nand_requests]

    dict for {name gate} $gates {
      lassign $gate inst enable index anchor targets
      set nor [dict get $nors $name]
      set nand [dict get $nands $name]
      set load_n [odb::dbNet_create $block b0_latch_load_n_$index]
      set gated [odb::dbNet_create $block b0_latch_enable_$index]
      connect [$inst findITerm ENA] $gated
      connect [$nand findITerm A] $enable
      connect [$nand findITerm B] $enable
      connect [$nand findITerm Y] $load_n
      connect [$nor findITerm A] $load_n
      connect [$nor findITerm B] $stall
      connect [$nor findITerm Y] $gated
      record "stall on latch enable" $name $nor $anchor $targets
      set nor_pin [centre [$nor findITerm A]]
      record "stall on latch enable" [$nor getName] $nand $nor_pin [list $nor_pin [lindex $targets 1]]
    }
  }
  cavern {
    set hold [stored_net [find_one $hold_pattern "the second grant's hold flop"]]
    set force [stored_net [find_one $force_pattern "the FORCE_SINGLE synchronizer"]]
    set loads {}
    foreach iterm [$hold getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0} {
      error "b0_eco: the hold net [$hold getName] has no load"
    }
    set anchor [centre [lindex $loads 0]]
    set targets [list [centre [driver_of $hold]] [centre [driver_of $force]]]
    foreach iterm $loads {
      lappend targets [centre $iterm]
    }
    set chosen [choose_spares [list [list nor2 nor2 $anchor $targets] [list inv inv $anchor $targets]]]
    set nor [dict get $chosen nor2]
    set inv [dict get $chosen inv]

    set hold_n [odb::dbNet_create $block b0_hold1_n]
    set hold_or [odb::dbNet_create $block b0_hold1]
    connect [$nor findITerm A] $hold
    connect [$nor findITerm B] $force
    connect [$nor findITerm Y] $hold_n
    connect [$inv findITerm A] $hold_n
    connect [$inv findITerm Y] $hold_or
    foreach iterm $loads {
      connect $iterm $hold_or
    }
    record "FORCE_SINGLE on hold1" [$inv getName] $nor $anchor $targets
    record "FORCE_SINGLE on hold1" [[[lindex $loads 0] getInst] getName] $inv $anchor $targets
  }
}

if {[llength $used] > $max_gates} {
  error "b0_eco: [llength $used] spare gates used, at most $max_gates"
}

# Touched nets lose their wires and are routed again
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
global_connect

# The detailed router moves routed neighbours aside to make way, so every other net is held as
# FIXED while the touched ones route, and gets its own wire type back after.
set held [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  dict set held $net [$net getWireType]
  $net setWireType FIXED
}

set drc_report $::env(REPORTS)/b0_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1 \
  -bottom_routing_layer $min_layer -top_routing_layer $max_layer
dict for {net type} $held {
  $net setWireType $type
}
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

# Cells must stand as in A0: none added, removed, moved or resized
set cells_after [cell_state]
set changed {}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend changed "$name removed"
  } elseif {[dict get $cells_after $name] ne $state} {
    lappend changed "$name [dict get $cells_after $name], was $state"
  }
}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend changed "$name added"
  }
}

# Nets whose wires differ from A0, touched by the change or moved aside by the router
set wires_after [wire_state]
set rerouted {}
set moved_aside {}
dict for {name state} $wires_after {
  if {[dict exists $wires_before $name] && [dict get $wires_before $name] eq $state} {
    continue
  }
  if {[dict exists $touched $name]} {
    lappend rerouted $name
  } else {
    lappend moved_aside $name
  }
}

set out [open $::env(REPORTS)/b0_spares.tsv w]
puts $out [join {change gate spare group master x_um y_um reach_um farthest_pin_um anchor_x_um anchor_y_um} \t]
foreach row $used {
  lassign $row change name spare group master x y reach farthest anchor_x anchor_y
  puts $out [join [list $change $name $spare $group $master {*}[lmap value [list $x $y $reach $farthest \
                     $anchor_x $anchor_y] {format %.2f $value}]] \t]
}
close $out

set worst_reach 0.0
foreach row $used {
  set worst_reach [expr {max($worst_reach, [lindex $row 7])}]
}
set out [open $::env(REPORTS)/b0_changes.rpt w]
puts $out [format "spare gates used %d (at most %d), worst reach %.2f um (at most %.0f)" \
             [llength $used] $max_gates $worst_reach $max_reach]
puts $out "cells added, removed, moved or resized [llength $changed]"
foreach line [lrange $changed 0 19] {
  puts $out "  $line"
}
puts $out "nets routed again [llength $rerouted] of [dict size $touched] touched"
foreach name [lsort $rerouted] {
  puts $out "  $name"
}
puts $out "other nets moved by the router [llength $moved_aside]"
foreach name [lsort $moved_aside] {
  puts $out "  $name"
}
puts $out "router violations $violations"
close $out

report_cell_mix b0
close_stage
write_verilog -remove_cells $fill_cells [file rootname $::env(OUT_DB)].v
if {[llength $changed] > 0} {
  error "b0_eco: [llength $changed] cells differ from A0, listed in $::env(REPORTS)/b0_changes.rpt"
}
if {$violations > 0} {
  error "b0_eco: $violations router violations left, listed in $drc_report"
}
if {[llength $moved_aside] > 0} {
  error "b0_eco: the router moved [llength $moved_aside] nets that the change did not touch"
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(OUT_DB)].spef
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
read_constraints_after_tree

# Paths through the new gates
set out [open $::env(REPORTS)/b0_paths.rpt w]
close $out
foreach row $used {
  set pin [get_pins [lindex $row 2]/Y]
  report_checks -through $pin -path_delay max -corner ss -digits 1 >> $::env(REPORTS)/b0_paths.rpt
  report_checks -through $pin -path_delay min -corner ff -digits 1 >> $::env(REPORTS)/b0_paths.rpt
}
report_timing_summary b0
