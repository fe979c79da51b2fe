# Plain flops to their scan twins

source flow/common.tcl
source flow/levels/$::env(LEVEL).tcl
open_stage

set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $::env(REPORTS)

set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL"} {
  error "scan_swap: no scan_en port in $::env(LEVEL)"
}
set scan_en_net [$scan_en getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en connect $scan_en_net
}

set swapped 0
set kept {}
set unknown {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFF* $master_name]} {
    continue
  }
  if {[string match DFFASRHQN* $master_name]} {
    lappend kept "[$inst getName] $master_name"
    continue
  }

  # The spine head's pipeline registers on the slice chains are part of those chains already
  if {[string match *scan_pipe* [$inst getName]]} {
    lappend kept "[$inst getName] $master_name"
    continue
  }

  # Twin of the same edge and drive. SLVT scan flops are kept out of repair,
  # so an SLVT flop takes the LVT twin.
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} {
    lappend unknown "[$inst getName] $master_name"
    continue
  }
  set twin_name SDF${edge}x${drive}_ASAP7_75t_[expr {$vt eq "SL" ? "L" : $vt}]
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan_swap: master $twin_name is not loaded"
  }

  set name [$inst getName]
  set module [$inst getModule]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  if {$module ne "NULL" && ![$module isTop]} {
    set scan_inst [odb::dbInst_create $block $twin $name 0 $module]
  } else {
    set scan_inst [odb::dbInst_create $block $twin $name]
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  incr swapped
}

# Clock gates open in shift
set gates_fixed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set se [$inst findITerm SE]
  set net [$se getNet]
  if {$net eq "NULL" || [$net getName] ne [$scan_en_net getName]} {
    $se disconnect
    $se connect $scan_en_net
    incr gates_fixed
  }
}

set report [open $::env(REPORTS)/scan_swap.rpt w]
puts $report "swapped flops      $swapped"
puts $report "clock gates moved  $gates_fixed"
puts $report "asynchronous flops [llength $kept] (kept, outside the chains)"
foreach line $kept {
  puts $report "  $line"
}
puts $report "no scan twin       [llength $unknown]"
foreach line $unknown {
  puts $report "  $line"
}
close $report
puts "scan_swap: $swapped flops swapped, [llength $kept] asynchronous flops kept, $gates_fixed clock gates moved to scan_en"

if {[llength $unknown] > 0} {
  error "scan_swap: [llength $unknown] flops have no scan twin, see $::env(REPORTS)/scan_swap.rpt"
}

close_stage
