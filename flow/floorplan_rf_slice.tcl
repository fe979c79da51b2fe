# Lane slice floorplan

source flow/common.tcl
source flow/levels/$::env(LEVEL).tcl
set_thread_count $::env(THREADS)
set reports $::env(REPORTS)

read_physical
read_timing
read_verilog $::env(IN_DB)
link_design $top_module
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# Outline from the synthesized area
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFFHQN* [$master getName]]} {
    incr flops
  }
}
proc master_area {name} {
  set master [$::db findMaster $name]
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}
set scan_area [expr {$flops * ([master_area SDFHx1_ASAP7_75t_R] - [master_area DFFHQNx1_ASAP7_75t_R])}]
set port_area [expr {[llength [$block getBTerms]] * [master_area $port_buffer]}]
set needed [expr {$cell_area * (1.0 + $repair_growth) + $scan_area + $port_area + $macro_area}]
set core_area [expr {$needed / ($target_utilization - $tap_share)}]
set core_height [expr {sqrt($core_area / $aspect_ratio)}]
set die_width [expr {ceil(($aspect_ratio * $core_height + 2 * $core_margin) / $width_step) * $width_step}]
set die_height [expr {ceil(($core_height + 2 * $core_margin) / $height_step) * $height_step}]
set die_width [format %.3f $die_width]
set die_height [format %.3f $die_height]
set out [open $reports/outline.rpt w]
puts $out [format "cell area %.1f um2, macro area %.1f um2, %d flops" $cell_area $macro_area $flops]
puts $out [format "scan swap %.1f um2, port buffers %.1f um2, repair allowance %.0f%%, taps %.0f%%" \
             $scan_area $port_area [expr {100 * $repair_growth}] [expr {100 * $tap_share}]]
puts $out [format "core %.1f um2 at %.0f%% -> die %.3f x %.3f um" $core_area \
             [expr {100 * $target_utilization}] $die_width $die_height]

# A frozen outline wins over the one that the area asks for, which is still reported.
if {[info exists slice_outline]} {
  lassign $slice_outline die_width die_height
  puts $out [format "outline frozen at %.3f x %.3f um" $die_width $die_height]
}
close $out
puts "outline $die_width x $die_height um"

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] \
                [expr {$die_height - $core_margin}]] \
  -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Macros
# Each lane-pair half takes a quarter per facing pair: the west macro is mirrored so that both
# face the address channel between them. Banks 0 and 1 share a pair, as do banks 2 and 3.
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set site_width 0.054
set row_height 0.27
set quarter [expr {($die_width - 2 * $core_margin) / 4.0}]
set macro_width 8.36
set macro_height 33.6
set pair_width [expr {2 * $macro_width + $macro_channel}]
set macro_y [expr {$core_y + ceil($macro_halo / $row_height) * $row_height}]
set macro_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set name [$inst getName]
  set plain [string map {\\ ""} $name]
  if {![regexp $macro_bank_pattern $plain -> bank] || ![regexp $macro_half_pattern $plain -> half]} {
    error "macro $name: bank or half not found in its name"
  }
  set slot [expr {($half eq "high" ? 2 : 0) + $bank / 2}]
  set pair_x [expr {$core_x + $slot * $quarter + ($quarter - $pair_width) / 2.0}]
  if {$bank % 2 == 0} {
    set x $pair_x
    set orientation MY
  } else {
    set x [expr {$pair_x + $macro_width + $macro_channel}]
    set orientation R0
  }
  set x [expr {$core_x + round(($x - $core_x) / $site_width) * $site_width}]
  place_macro -macro_name $name -location [list $x $macro_y] -orientation $orientation
  $inst setPlacementStatus FIRM
  lappend macro_spans [list [expr {$x - $macro_halo}] [expr {$x + $macro_width + $macro_halo}]]
  puts [format "macro %s bank %d %s at %.3f %.3f %s" $name $bank $half $x $macro_y $orientation]
}

# Taps, with rows cut around the macros and their halos
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Load/store band
set band_height [expr {$band_share * $die_height}]
set band_y0 [expr {$macro_y + ($macro_height - $band_height) / 2.0}]
set band_y1 [expr {$band_y0 + $band_height}]
set layer [[$db getTech] findLayer $band_layer]
odb::dbObstruction_create $block $layer 0 [um $band_y0] [um $die_width] [um $band_y1]
set out [open $reports/band.rpt w]
puts $out [format "%s blockage y %.3f to %.3f um" $band_layer $band_y0 $band_y1]
close $out

# Pins
# Signal pins sit on the M5 tracks, spread evenly at two tracks apart or more. The outward edge
# takes each lane's operand and writeback bits above that lane, interleaved by bit, with the
# shared writeback address in the middle. The inward edge uses only the channels between macros.
set track_offset 0.012
set track_pitch 0.048
set pin_depth 0.48

proc bits {port width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$port\[$i\]"
  }
  return $names
}

proc lane_pins {lane} {
  set names {}
  for {set port 0} {$port < 2} {incr port} {
    lappend names "wb_mask\[[expr {4 * $port + $lane}]\]"
  }
  for {set bit 0} {$bit < 32} {incr bit} {
    for {set operand 0} {$operand < 6} {incr operand} {
      lappend names "opd_data\[[expr {128 * $operand + 32 * $lane + $bit}]\]"
    }
    for {set port 0} {$port < 2} {incr port} {
      lappend names "wb_data\[[expr {128 * $port + 32 * $lane + $bit}]\]"
    }
  }
  return $names
}

proc place_edge_pins {names edge spans} {
  set tracks {}
  foreach span $spans {
    lassign $span x0 x1
    set first [expr {int(ceil(($x0 - $::track_offset) / $::track_pitch))}]
    set last [expr {int(floor(($x1 - $::track_offset) / $::track_pitch))}]
    for {set track $first} {$track <= $last} {incr track} {
      lappend tracks $track
    }
  }
  set count [llength $names]
  set spacing [expr {double([llength $tracks]) / $count}]
  if {$spacing < 2.0} {
    error "$count pins do not fit the $edge edge"
  }
  if {$edge eq "north"} {
    set y [expr {$::die_height - $::pin_depth / 2.0}]
  } else {
    set y [expr {$::pin_depth / 2.0}]
  }
  for {set i 0} {$i < $count} {incr i} {
    set track [lindex $tracks [expr {int(($i + 0.5) * $spacing)}]]
    set x [expr {$::track_offset + $track * $::track_pitch}]
    place_pin -pin_name [lindex $names $i] -layer $::pin_layer -location [list $x $y] \
      -pin_size [list 0.024 $::pin_depth]
  }
}

set outward [concat [lane_pins 0] [lane_pins 1] [bits wb_valid 2] [bits wb_warp 8] \
               [bits wb_reg 10] [lane_pins 2] [lane_pins 3]]
place_edge_pins $outward north [list [list $core_margin [expr {$die_width - $core_margin}]]]

set inward {}
foreach port [get_ports -quiet {bnd_* scan_* stat_* rst_n}] {
  lappend inward [get_full_name $port]
}
set inward [lsort -dictionary $inward]
set middle [expr {[llength $inward] / 2}]
set inward [linsert $inward $middle clk]
set free {}
set x $core_margin
foreach span [lsort -real -index 0 $macro_spans] {
  lassign $span x0 x1
  if {$x0 > $x + 1.0} {
    lappend free [list $x $x0]
  }
  set x $x1
}
lappend free [list $x [expr {$die_width - $core_margin}]]
place_edge_pins $inward south $free

close_stage
