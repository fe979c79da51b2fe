# Synthesized cells by unit, from the hierarchical and flat netlists of one level

set levels {
  rf_slice {
    units {banks latches crossbar {operand registers} writeback control other}
    modules {
      g_bank* banks
      u_reuse latches
      u_operands split
      u_control control
      u_writeback writeback
    }
    glue other
    registers {
      u_operands.operand_data* {{operand registers} crossbar}
      u_reuse.* latches
      u_control.* control
      u_writeback.* writeback
      reset_n* other
    }
    pins {
      fakeregfile_*:w* writeback
      fakeregfile_*:r* control
      rf_slice_operands:* crossbar
      rf_slice:opd_data crossbar
      rf_slice:stat_collision writeback
    }
    boxes {fakeregfile_* banks}
    shared {}
  }
  cavern {
    units {queue buffers scoreboard {age matrix} {latch tags} {select loop}
           {issue register and sequencer} {issue pipeline} {issue counters} spine ring resets other
           slices}
    modules {
      u_queue queue
      u_sched split
      u_sched_node ring
      u_ring_master ring
      g_slice* ring
      u_core_rst_sync resets
      u_ring_rst_sync resets
      u_ring_run_sync resets
      u_slice* slices
    }
    glue spine
    registers {
      u_sched.g_buffer* buffers
      u_sched.buf_* buffers
      u_sched.dec_free* buffers
      u_sched.pending* scoreboard
      u_sched.ready_q* scoreboard
      u_sched.release_* scoreboard
      u_sched.issue_dst* scoreboard
      u_sched.issue_warp* scoreboard
      u_sched.age_q* {{age matrix}}
      u_sched.tag_* {{latch tags}}
      u_sched.lru_older* {{latch tags}}
      u_sched.ir_* {{issue register and sequencer}}
      u_sched.seq_* {{issue register and sequencer}}
      u_sched.busy_q* {{issue register and sequencer}}
      u_sched.stall_q* {{issue register and sequencer}}
      u_sched.hold* {{issue register and sequencer}}
      u_sched.pipe_* {{issue pipeline}}
      u_sched.counted* {{issue counters}}
      u_sched.issue_count* {{issue counters}}
      u_sched.dual_count* {{issue counters}}
      u_queue.* queue
      u_sched_node.* ring
      u_ring_master.* ring
      g_slice* ring
      u_core_rst_sync.* resets
      u_ring_rst_sync.* resets
      u_ring_run_sync.* resets
      slice_rst_pipe* spine
      scan_pipe* spine
    }
    pins {
      cavern_sched:bnd_* {issue register and sequencer}
      cavern_sched:iss_* {issue pipeline}
      cavern_sched:head_pop buffers
      cavern_sched:dec_free buffers
      cavern_sched:*_count {issue counters}
      cavern:dec_ready queue
      cavern:dec_free buffers
      cavern:iss_* {issue pipeline}
      cavern:ring_out* ring
      cavern:scan_out spine
      rf_slice:* spine
    }
    boxes {rf_slice slices}
    shared {buffers scoreboard {age matrix} {latch tags} {select loop}
            {issue register and sequencer} {issue pipeline} {issue counters}}
  }
}

set sequential_masters {DFF* SDF* DHL* DLL* ICG*}

# Pin directions of cells and macros
proc read_lef_pins {file} {
  set master ""
  set pin ""
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO {
        set master [lindex $words 1]
      }
      PIN {
        regsub {\[\d+\]$} [lindex $words 1] "" pin
      }
      DIRECTION {
        set ::pin_direction($master:$pin) [string tolower [lindex $words 1]]
      }
      CLASS {
        if {[lindex $words 1] eq "BLOCK"} {
          set ::block_master($master) 1
        }
      }
    }
  }
  close $channel
}

# Net names without the escape, a bus bit by bit
proc net_bits {module expression} {
  set bits {}
  foreach token [split [string trim $expression " \{\}\n\t"] ","] {
    set token [string trimleft [string trim $token] "\\"]
    if {$token eq "" || [regexp {^\d*'[bhdo]} $token]} {
      continue
    }
    if {[info exists ::bus_range($module:$token)]} {
      lassign $::bus_range($module:$token) high low
      set step [expr {$high >= $low ? -1 : 1}]
      for {set index $high} {$index != $low + $step} {incr index $step} {
        lappend bits "$token\[$index\]"
      }
    } else {
      lappend bits $token
    }
  }
  return $bits
}

# Structural netlist: ports and instances of each module
proc read_netlist {file} {
  foreach name [array names ::module_instances] {
    unset ::module_instances($name) ::module_inputs($name) ::module_outputs($name)
  }
  array unset ::bus_range
  array unset ::cells_in

  set channel [open $file]
  set text [read $channel]
  close $channel
  set start 0
  while {[regexp -start $start -indices {(?:^|\n)module\s+(\S+)\s*\(} $text match name_span]} {
    set name [string range $text {*}$name_span]
    set finish [string first "\nendmodule" $text [lindex $match 1]]
    set body [string range $text [lindex $match 1]+1 $finish]
    set start [expr {$finish + 10}]
    set ::module_instances($name) {}
    set ::module_inputs($name) {}
    set ::module_outputs($name) {}
    foreach statement [split $body ";"] {
      set statement [string trim $statement]
      if {[regexp {^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.*)$} $statement -> kind high low names]} {
        foreach port [split $names ","] {
          set port [string trimleft [string trim $port] "\\"]
          if {$high ne ""} {
            set ::bus_range($name:$port) [list $high $low]
          }
          if {$kind ne "wire"} {
            set ::pin_direction($name:$port) $kind
          }
          if {$kind in {input output}} {
            lappend ::module_${kind}s($name) {*}[net_bits $name $port]
          }
        }
      } elseif {[regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master instance connections]} {
        set pins {}
        foreach {- pin expression} [regexp -all -inline {\.(\\\S+|\w+)\s*\(([^()]*)\)} $connections] {
          lappend pins [string trimleft $pin "\\"] [net_bits $name $expression]
        }
        lappend ::module_instances($name) [list [string trimleft $instance "\\"] $master $pins]
      }
    }
  }
}

proc is_module {master} {
  return [info exists ::module_instances($master)]
}

proc is_register {master} {
  foreach pattern $::sequential_masters {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc is_flop {master} {
  return [expr {[is_register $master] && ![string match ICG* $master]}]
}

# Cells and flip-flops of a module, through its submodules
proc module_cells {module} {
  if {![info exists ::cells_in($module)]} {
    set cells 0
    set flops 0
    foreach instance $::module_instances($module) {
      set master [lindex $instance 1]
      if {[is_module $master]} {
        lassign [module_cells $master] sub_cells sub_flops
        incr cells $sub_cells
        incr flops $sub_flops
      } else {
        incr cells
        incr flops [is_flop $master]
      }
    }
    set ::cells_in($module) [list $cells $flops]
  }
  return $::cells_in($module)
}

proc first_match {rules name} {
  foreach {pattern value} $rules {
    if {[string match $pattern $name]} {
      return $value
    }
  }
  return ""
}

proc direction {master pin} {
  regsub {\[\d+\]$} $pin "" bus
  foreach key [list $master:$pin $master:$bus] {
    if {[info exists ::pin_direction($key)]} {
      return $::pin_direction($key)
    }
  }
  error "cell_count: no direction for pin $pin of $master"
}

proc add_cells {unit cells flops} {
  dict incr ::tally "$::pass\t$unit\tcells" $cells
  dict incr ::tally "$::pass\t$unit\tflops" $flops
}

proc unit_bit {unit} {
  set index [lsearch -exact [dict get $::config units] $unit]
  if {$index < 0} {
    error "cell_count: unknown unit $unit"
  }
  return [expr {1 << $index}]
}

proc pin_unit {master pin} {
  regsub {\[\d+\]$} $pin "" bus
  set unit [first_match [dict get $::config pins] "$master:$bus"]
  if {$unit eq ""} {
    set unit other
  }
  return $unit
}

# Units fed by a logic cell, as a mask
proc cone_sinks {name} {
  if {[info exists ::sinks($name)]} {
    return $::sinks($name)
  }
  set ::sinks($name) 0
  set mask 0
  foreach net $::cell_outputs($name) {
    if {![info exists ::loads($net)]} {
      continue
    }
    foreach load $::loads($net) {
      lassign $load load_name load_pin
      switch -- $::cell_kind($load_name) {
        logic {
          set mask [expr {$mask | [cone_sinks $load_name]}]
        }
        box - port {
          set mask [expr {$mask | [unit_bit [pin_unit $::cell_master($load_name) $load_pin]]}]
        }
        default {
          set mask [expr {$mask | [unit_bit $::feeds($load_name)]}]
        }
      }
    }
  }
  set ::sinks($name) $mask
  return $mask
}

# Units of the registers that drive a logic cell, as a mask
proc cone_sources {name} {
  if {[info exists ::sources($name)]} {
    return $::sources($name)
  }
  set ::sources($name) 0
  set mask 0
  foreach net $::cell_inputs($name) {
    if {![info exists ::driver($net)]} {
      continue
    }
    set source $::driver($net)
    switch -- $::cell_kind($source) {
      logic {
        set mask [expr {$mask | [cone_sources $source]}]
      }
      register - submodule {
        set mask [expr {$mask | [unit_bit $::unit_of($source)]}]
      }
    }
  }
  set ::sources($name) $mask
  return $mask
}

proc single_unit {mask} {
  if {$mask == 0 || ($mask & ($mask - 1)) != 0} {
    return ""
  }
  set index 0
  while {($mask >> $index) != 1} {
    incr index
  }
  return [lindex [dict get $::config units] $index]
}

# Units of the cells of one module. A register counts by its name, a logic cell with the unit
# that it feeds. Logic that feeds several units of the scheduler is the select loop. Other logic
# that feeds several units, mostly a register's output inverter, goes with the registers behind it.
proc split_module {module prefix} {
  global config
  foreach table {cell_kind cell_master cell_outputs cell_inputs unit_of feeds driver loads sinks sources} {
    array unset ::$table
  }

  set logic_cells {}
  foreach instance $::module_instances($module) {
    lassign $instance name master pins
    set path [string map {/ .} "$prefix$name"]
    if {[is_module $master]} {
      set kind submodule
    } elseif {[is_register $master]} {
      set kind register
    } elseif {[info exists ::block_master($master)]} {
      set kind box
    } else {
      set kind logic
    }
    set ::cell_kind($name) $kind
    set ::cell_master($name) $master
    set ::cell_outputs($name) {}
    set ::cell_inputs($name) {}

    switch -- $kind {
      box {
        add_cells [first_match [dict get $config boxes] $master] 1 0
      }
      logic {
        lappend logic_cells $name
      }
      default {
        set rule [first_match [dict get $config registers] $path]
        if {$rule eq ""} {
          error "cell_count: no unit for register $path"
        }
        set ::unit_of($name) [lindex $rule 0]
        set ::feeds($name) [lindex $rule end]
        if {$kind eq "submodule"} {
          add_cells $::unit_of($name) {*}[module_cells $master]
        } else {
          add_cells $::unit_of($name) 1 [is_flop $master]
        }
      }
    }

    foreach {pin nets} $pins {
      foreach net $nets {
        if {[direction $master $pin] eq "output"} {
          set ::driver($net) $name
          lappend ::cell_outputs($name) $net
        } else {
          lappend ::loads($net) [list $name $pin]
          lappend ::cell_inputs($name) $net
        }
      }
    }
  }

  # A net that is read needs a driver, or the netlist was not read whole
  foreach port $::module_inputs($module) {
    set ::driver($port) <port>
  }
  foreach net [array names ::loads] {
    if {![info exists ::driver($net)]} {
      error "cell_count: $module: nothing drives $net"
    }
  }

  # Output ports as loads
  set ::cell_kind(<port>) port
  set ::cell_master(<port>) $module
  foreach port $::module_outputs($module) {
    lappend ::loads($port) [list <port> $port]
  }

  set shared_mask 0
  foreach unit [dict get $config shared] {
    set shared_mask [expr {$shared_mask | [unit_bit $unit]}]
  }
  foreach name $logic_cells {
    set sink_mask [cone_sinks $name]
    set unit [single_unit $sink_mask]
    if {$unit eq "" && $sink_mask != 0 && ($sink_mask & ~$shared_mask) == 0} {
      set unit {select loop}
    }
    if {$unit eq ""} {
      set unit [single_unit [cone_sources $name]]
    }
    if {$unit eq ""} {
      set unit other
    }
    add_cells $unit 1 0
  }
}

# Hierarchical netlist: whole modules by instance, split modules by cone, and the level's own
# cells (port buffers, pipeline flops) with the glue unit unless a register rule names them
proc count_hierarchical {top} {
  global config
  foreach instance $::module_instances($top) {
    lassign $instance name master
    set unit [first_match [dict get $config modules] $name]
    if {$unit eq "split"} {
      split_module $master "$name/"
    } elseif {$unit ne "" && [is_module $master]} {
      add_cells $unit {*}[module_cells $master]
    } elseif {$unit ne ""} {
      add_cells $unit 1 0
    } elseif {[is_register $master]} {
      add_cells [lindex [first_match [dict get $config registers] $name] 0] 1 [is_flop $master]
    } else {
      add_cells [dict get $config glue] 1 0
    }
  }
}

# Inputs
lassign $argv level hier_netlist flat_netlist
if {![dict exists $levels $level] || $flat_netlist eq ""} {
  puts stderr "usage: tclsh scripts/cell_count.tcl LEVEL HIER_NETLIST FLAT_NETLIST"
  exit 2
}
set config [dict get $levels $level]

set ::env(LEVEL) $level
source flow/common.tcl
foreach file [concat $cell_lefs $macro_lefs [block_lefs]] {
  read_lef_pins $file
}
set tally [dict create]

set pass hier
read_netlist $hier_netlist
count_hierarchical $level
set totals(hier) [lindex [module_cells $level] 0]

set pass flat
read_netlist $flat_netlist
split_module $level ""
set totals(flat) [lindex [module_cells $level] 0]

# Table
proc grouped {number} {
  while {[regsub {^(\d+)(\d{3})} $number {\1,\2} number]} {}
  return $number
}

proc tally_of {pass unit kind} {
  set key "$pass\t$unit\t$kind"
  if {[dict exists $::tally $key]} {
    return [dict get $::tally $key]
  }
  return 0
}

set sums(hier) 0
set sums(flat) 0
set flops 0
puts ".. list-table::"
puts "   :header-rows: 1\n"
puts "   * - unit\n     - flip-flops\n     - cells, hierarchical\n     - cells, flat"
foreach unit [dict get $config units] {
  set hier [tally_of hier $unit cells]
  set flat [tally_of flat $unit cells]
  if {$hier == 0 && $flat == 0} {
    continue
  }
  incr sums(hier) $hier
  incr sums(flat) $flat
  incr flops [tally_of hier $unit flops]
  puts "   * - $unit\n     - [grouped [tally_of hier $unit flops]]\n     - [grouped $hier]\n     - [grouped $flat]"
}
puts "   * - total\n     - [grouped $flops]\n     - [grouped $totals(hier)]\n     - [grouped $totals(flat)]"

foreach pass {hier flat} {
  if {$sums($pass) != $totals($pass)} {
    puts stderr "cell_count: the $pass units add up to $sums($pass), the netlist holds $totals($pass)"
    exit 1
  }
}
