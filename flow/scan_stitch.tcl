# Scan chains by location

source flow/common.tcl
source flow/levels/$::env(LEVEL).tcl
open_stage

set block [ord::get_db_block]
file mkdir $::env(REPORTS)

# Chain ports by clock
switch $::env(LEVEL) {
  rf_slice {
    set chain_ports {clk {0 1 2}}
  }
  cavern {
    set chain_ports {clk {24 25 26 27} ring_clk {28}}
  }
  default {
    error "scan_stitch: no chains are planned for level $::env(LEVEL)"
  }
}
set max_length 1500

proc is_flop {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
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

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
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
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
      continue
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      return ""
    }
    set iterm [lindex $inputs 0]
  }
  return ""
}

# Flop that drives a pin through buffers and inverters, or NULL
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
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1 || [string match ICG* [[$inst getMaster] getName]]} {
      return NULL
    }
    set iterm [lindex $inputs 0]
  }
  return NULL
}

# Flops whose D pin a flop output reaches through buffers and inverters
proc flops_after {inst} {
  set found {}
  set frontier [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 1000 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        if {[is_flop $load_inst]} {
          if {[[$load getMTerm] getName] eq "D"} {
            lappend found $load_inst
          }
        } elseif {[llength [signal_inputs $load_inst]] == 1} {
          foreach out [$load_inst getITerms] {
            if {[$out isOutputSignal]} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Scan flops by clock
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match SDF* $master_name] || [string match spare_* [$inst getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $chain_ports $root]} {
    error "scan_stitch: [$inst getName] is clocked from '$root', which has no chain"
  }
  dict set domain $inst $root
  lappend flops $inst
}

# Synchronizer stages. A first stage takes its data from a flop of another
# clock, and its second stage is the one flop that it feeds.
set first_stage [dict create]
set second_of [dict create]
foreach inst $flops {
  set source [flop_behind [$inst findITerm D]]
  if {$source eq "NULL"} {
    continue
  }
  set source_root [clock_root [$source findITerm CLK]]
  if {$source_root eq [dict get $domain $inst]} {
    continue
  }
  dict set first_stage $inst 1
  set next [flops_after $inst]
  if {[llength $next] == 1 && [dict exists $domain [lindex $next 0]]} {
    dict set second_of $inst [lindex $next 0]
  }
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Serpentine order over horizontal bands, cut into equal chains. Each
# synchronizer's second stage follows its first, so that a first stage feeds
# nothing but its own second stage.
set dbu [$block getDbUnitsPerMicron]
set chains {}
dict for {clock bits} $chain_ports {
  set members {}
  foreach inst $flops {
    if {[dict get $domain $inst] eq $clock} {
      lappend members $inst
    }
  }
  set count [llength $members]
  set chain_count [llength $bits]
  if {$count > $chain_count * $max_length} {
    error "scan_stitch: $count $clock flops do not fit $chain_count chains of $max_length"
  }
  if {$count < $chain_count} {
    error "scan_stitch: $count $clock flops for $chain_count chains"
  }

  set xs {}
  set ys {}
  foreach inst $members {
    lassign [center $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set y_min [tcl::mathfunc::min {*}$ys]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + $dbu}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $y_min + $dbu}]
  set band [expr {2.0 * sqrt(double($width) * $height / $count)}]
  set band [expr {min(max($band, 2.16 * $dbu), 20.0 * $dbu)}]

  set keyed {}
  foreach inst $members x $xs y $ys {
    set row [expr {int(($y - $y_min) / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }

  set seconds [dict create]
  dict for {first second} $second_of {
    if {[dict get $domain $first] eq $clock} {
      dict set seconds $second $first
    }
  }
  set paired {}
  foreach inst $order {
    if {[dict exists $seconds $inst]} {
      continue
    }
    lappend paired $inst
    if {[dict exists $second_of $inst]} {
      lappend paired [dict get $second_of $inst]
    }
  }

  # Cut points move past a first stage, which never ends a chain.
  set start 0
  for {set index 0} {$index < $chain_count} {incr index} {
    set remaining [expr {$chain_count - $index}]
    set end [expr {$start + ($count - $start + $remaining - 1) / $remaining}]
    while {$end < $count && [dict exists $first_stage [lindex $paired [expr {$end - 1}]]]} {
      incr end
    }
    set chain [lrange $paired $start [expr {$end - 1}]]
    if {[dict exists $first_stage [lindex $chain end]]} {
      for {set k [expr {[llength $chain] - 2}]} {$k >= 0} {incr k -1} {
        if {![dict exists $first_stage [lindex $chain $k]]} {
          set moved [lindex $chain $k]
          set chain [concat [lreplace $chain $k $k] [list $moved]]
          break
        }
      }
    }
    if {[llength $chain] > $max_length} {
      error "scan_stitch: chain [lindex $bits $index] would hold [llength $chain] flops"
    }
    lappend chains [list [lindex $bits $index] $clock $chain]
    set start $end
  }
}

# Nets of a flop output and a port
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# A scan output is tied low in the netlist. Its tie cell goes once nothing
# else reads it.
proc free_output_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return $bterm
  }
  $bterm disconnect
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $net
  }
  return $bterm
}

# Wiring
foreach entry $chains {
  lassign $entry bit clock chain
  set previous [port_net "scan_in\[$bit\]"]
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $inst]
  }
  set out [free_output_port "scan_out\[$bit\]"]
  $out connect $previous
}

# Chain report
set report [open $::env(REPORTS)/scan_chains.rpt w]
puts $report [format "%-6s %-9s %7s %9s %s" chain clock flops inverts "last flop"]
foreach entry $chains {
  lassign $entry bit clock chain
  set length [llength $chain]
  puts $report [format "%-6s %-9s %7d %9s %s" $bit $clock $length \
                  [expr {$length % 2 ? "yes" : "no"}] [[lindex $chain end] getName]]
}
puts $report "\nsynchronizer first stages: [dict size $first_stage], paired with their second stage: [dict size $second_of]"
foreach entry $chains {
  lassign $entry bit clock chain
  puts $report "\nchain $bit"
  foreach inst $chain {
    puts $report "  [$inst getName]"
  }
}
close $report
puts "scan_stitch: [llength $chains] chains, [llength $flops] flops, [dict size $first_stage] synchronizer first stages"

write_verilog [file rootname $::env(OUT_DB)].v
close_stage
