# Top-level floorplan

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
set db [ord::get_db]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {round($value * $::dbu)}]
}
proc snap_up {value step} {
  return [format %.3f [expr {ceil($value / $step - 1e-6) * $step}]]
}

# Outline from the slice
set master [$db findMaster $block_master]
set slice_width [expr {[$master getWidth] / double($dbu)}]
set slice_height [expr {[$master getHeight] / double($dbu)}]
set pitch_x [expr {$slice_width + $slice_channel}]

# The spine head is sized from the synthesized area of the top's own logic at its target
# density, and is never narrower than the nominal 40 um.
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [$cell getWidth] * [$cell getHeight] / double($dbu * $dbu)}]
  if {[string match DFFHQN* [$cell getName]]} {
    incr flops
  }
}
set scan_cell [$db findMaster SDFHx1_ASAP7_75t_R]
set plain_cell [$db findMaster DFFHQNx1_ASAP7_75t_R]
set scan_area [expr {$flops * ([$scan_cell getWidth] - [$plain_cell getWidth]) * [$plain_cell getHeight] \
                       / double($dbu * $dbu)}]
set head_area [expr {($cell_area * (1.0 + $repair_growth) + $scan_area) / $head_utilization}]
set estimated_height [expr {2 * ($edge_gap + $slice_height) + $spine_height}]
set head_needed [snap_up [expr {$head_area / $estimated_height}] $x_step]
set head [snap_up $spine_head_width $x_step]
set die_width [snap_up [expr {$head + 4 * $slice_width + 3 * $slice_channel + $east_gap}] $x_step]
set south_y $edge_gap
# The spine is cut down to the largest height, at most the nominal one, that keeps the north
# row on the y grid.
set north_y [expr {floor(($south_y + $slice_height + $spine_height) / $y_step + 1e-6) * $y_step}]
set spine [expr {$north_y - $south_y - $slice_height}]
set die_height [format %.3f [expr {$north_y + $slice_height + $edge_gap}]]
set out [open $reports/outline.rpt w]
puts $out [format "slice %.3f x %.3f um" $slice_width $slice_height]
puts $out [format "top cells %.1f um2, %d flops, scan swap %.1f um2, repair allowance %.0f%%" \
             $cell_area $flops $scan_area [expr {100 * $repair_growth}]]
puts $out [format "spine head %.1f um2 at %.0f%% density, %.3f um wide at the estimated height" $head_area \
             [expr {100 * $head_utilization}] $head_needed]
puts $out [format "spine head %.3f um, channels %.3f um, spine %.3f um, edges %.3f um" \
             $head $slice_channel $spine $edge_gap]
puts $out [format "die %.3f x %.3f um" $die_width $die_height]
close $out
puts "die $die_width x $die_height um, spine $spine um"

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] \
                [expr {$die_height - $core_margin_y}]] \
  -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Slices
# North row R0 holds slices 0 to 3 from west to east, the south row MX holds 4 to 7, so every
# outward edge faces the die edge and every inward edge faces the spine.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $block_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp $slice_index_pattern [string map {\\ ""} $name] -> index]} {
    error "slice $name: no index in its name"
  }
  set column [expr {$index % 4}]
  set x [format %.3f [expr {$head + $column * $pitch_x}]]
  if {$index < 4} {
    set y $north_y
    set orientation R0
  } else {
    set y $south_y
    set orientation MX
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend slices [list $index $inst $x $y $orientation]
  puts [format "slice %d %s at %.3f %.3f %s" $index $name $x $y $orientation]
}
if {[llength $slices] != 8} {
  error "expected 8 slices, found [llength $slices]"
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $block_halo_x -halo_width_y $block_halo_y

# M6 kept clear over each slice's load/store band and over the channels between slices
set layer [$tech findLayer $band_layer]
set band {}
foreach obstruction [$master getObstructions] {
  if {[[$obstruction getTechLayer] getName] eq $band_layer} {
    lappend band [expr {[$obstruction yMin] / double($dbu)}] [expr {[$obstruction yMax] / double($dbu)}]
  }
}
set band [lsort -real $band]
if {[llength $band] != 4} {
  error "slice LEF: expected two $band_layer obstructions around the band, found [expr {[llength $band] / 2}]"
}
set band_y0 [lindex $band 1]
set band_y1 [lindex $band 2]
set out [open $reports/band.rpt w]
foreach slice $slices {
  lassign $slice index inst x y orientation
  if {$orientation eq "R0"} {
    set y0 [expr {$y + $band_y0}]
    set y1 [expr {$y + $band_y1}]
  } else {
    set y0 [expr {$y + $slice_height - $band_y1}]
    set y1 [expr {$y + $slice_height - $band_y0}]
  }
  odb::dbObstruction_create $block $layer [um $x] [um $y0] [um [expr {$x + $slice_width}]] [um $y1]
  puts $out [format "slice %d band y %.3f to %.3f" $index $y0 $y1]
  if {$index % 4 != 3} {
    set x0 [expr {$x + $slice_width}]
    set x1 [expr {$x0 + $slice_channel}]
    odb::dbObstruction_create $block $layer [um $x0] [um $y] [um $x1] [um [expr {$y + $slice_height}]]
    puts $out [format "channel after slice %d x %.3f to %.3f" $index $x0 $x1]
  }
}
close $out

# Data pins straight outside the slice pins they feed
set pin_depth 0.24
set placed {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  if {![regexp {^(opd_|wb_)} $name]} {
    continue
  }
  set target ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $block_master} {
      set target $iterm
      break
    }
  }
  if {$target eq ""} {
    error "port $name reaches no slice"
  }
  set box [$target getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if {[[$target getInst] getOrient] eq "R0"} {
    set y [expr {$die_height - $pin_depth / 2.0}]
  } else {
    set y [expr {$pin_depth / 2.0}]
  }
  place_pin -pin_name $name -layer $data_pin_layer -location [list $x $y] -pin_size [list 0.024 $pin_depth]
  lappend placed $name
}

# Clock pin on the north edge over the middle channel
# The slices' clock pins face the spine, and the middle of their row lies in the channel between
# the second and third columns. Entering there, the clock reaches the spine in 75 um and every
# slice within half the die's width, where a pin on the west edge added the whole spine's length.
set sum 0.0
set count 0
foreach slice $slices {
  set box [[[lindex $slice 1] findITerm clk] getBBox]
  set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  incr count
}
set clock_x [expr {0.012 + round(($sum / $count - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk -layer $data_pin_layer -location [list $clock_x [expr {$die_height - $pin_depth / 2.0}]] \
  -pin_size [list 0.024 $pin_depth]
lappend placed clk
puts [format "clock pin at x %.3f um" $clock_x]

# Control pins on the west edge, grouped by interface
set groups {dec_ sbr_ dsp_ iss_ rst_n ring_ scan_}
set names {}
foreach prefix $groups {
  set group {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[string match ${prefix}* $name] && $name ni $placed
        && ($net eq "NULL" || [$net getSigType] eq "SIGNAL")} {
      lappend group $name
    }
  }
  foreach name [lsort -dictionary $group] {
    if {$name ni $names} {
      lappend names $name
    }
  }
}
set left {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$name ni $placed && $name ni $names && ($net eq "NULL" || [$net getSigType] eq "SIGNAL")} {
    lappend left $name
  }
}
if {[llength $left] > 0} {
  error "ports without an edge: [lrange $left 0 9]"
}
set track_offset 0.012
set track_pitch 0.048
set first [expr {int(ceil(($core_margin_y + 1.0 - $track_offset) / $track_pitch))}]
set last [expr {int(floor(($die_height - $core_margin_y - 1.0 - $track_offset) / $track_pitch))}]
set step [expr {($last - $first) / [llength $names]}]
set track [expr {$first + $step / 2}]
foreach name $names {
  set y [expr {$track_offset + $track * $track_pitch}]
  place_pin -pin_name $name -layer $west_pin_layer -location [list [expr {$pin_depth / 2.0}] $y] \
    -pin_size [list $pin_depth 0.024]
  incr track $step
}

close_stage
