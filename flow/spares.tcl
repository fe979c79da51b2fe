# Spare cell groups on a grid

source flow/common.tcl
source flow/levels/$::env(LEVEL).tcl
open_stage

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
file mkdir $::env(REPORTS)

# Targets in um. Groups are planned to 23 um of reach and 1.8% of the cell
# area, so that legalization and later repair leave the 25 um and 1.5% met.
set max_pitch 25.0
set plan_reach 23.0
set plan_share 0.018
set max_move 12.5
set group_row_width 3.0

switch $::env(LEVEL) {
  rf_slice {
    set anchor_patterns {{*u_reuse*u_gate* ICG*}}
  }
  cavern {
    set anchor_patterns {{*hold1_q* SDF* loads}}
  }
  default {
    set anchor_patterns {}
  }
}

proc um {value} {
  expr {double($value) / $::dbu}
}

# Cell area, macros left out
set cell_area 0.0
set blocked {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]]} {
    error "spares: the database already holds spare cells"
  }
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    lappend macros [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    set grow {0 0 0 0}
    if {$halo ne "NULL"} {
      set grow [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    }
    lappend blocked [list [um [expr {[$box xMin] - [lindex $grow 0]}]] \
                       [um [expr {[$box yMin] - [lindex $grow 1]}]] \
                       [um [expr {[$box xMax] + [lindex $grow 2]}]] \
                       [um [expr {[$box yMax] + [lindex $grow 3]}]]]
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  lappend blocked [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Rows by height
set rows [dict create]
set row_height 0.0
set site_width 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [format %.3f [um [$box yMin]]]
  dict lappend rows $y [list [um [$box xMin]] [um [$box xMax]] [$row getOrient]]
  set row_height [um [expr {[$box yMax] - [$box yMin]}]]
  set site_width [um [[$row getSite] getWidth]]
}
set row_ys [lsort -real [dict keys $rows]]

# Group contents, grown from one of each kind until the planned share is met
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set columns [expr {int(ceil(($core_x1 - $core_x0) / $max_pitch))}]
set grid_rows [expr {int(ceil(($core_y1 - $core_y0) / $max_pitch))}]
set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $grid_rows}]

set kinds {
  inv   {INVx2_ASAP7_75t_R}
  nand2 {NAND2x1_ASAP7_75t_R}
  nor2  {NOR2x1_ASAP7_75t_R}
  mux   {AO22x1_ASAP7_75t_R INVx1_ASAP7_75t_R}
  flop  {SDFHx1_ASAP7_75t_R}
}
proc master_area {name} {
  set master [$::db findMaster $name]
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}
proc kind_area {kind} {
  set area 0.0
  foreach name [dict get $::kinds $kind] {
    set area [expr {$area + [master_area $name]}]
  }
  return $area
}
set group_kinds {inv nand2 nor2 mux flop}
set group_area [expr {[master_area TIELOx1_ASAP7_75t_R] + [master_area TIEHIx1_ASAP7_75t_R]}]
foreach kind $group_kinds {
  set group_area [expr {$group_area + [kind_area $kind]}]
}
set wanted [expr {$plan_share * $cell_area / (1.0 - $plan_share) / ($columns * $grid_rows)}]
set extra {nand2 nor2 flop mux inv}
for {set index 0} {$group_area < $wanted} {incr index} {
  set kind [lindex $extra [expr {$index % [llength $extra]}]]
  lappend group_kinds $kind
  set group_area [expr {$group_area + [kind_area $kind]}]
}

# Masters of one group in placement order, ties first
set group_masters {TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R}
foreach kind [lsort $group_kinds] {
  lappend group_masters {*}[dict get $kinds $kind]
}
set group_width 0.0
foreach name $group_masters {
  set group_width [expr {$group_width + [um [[$db findMaster $name] getWidth]]}]
}

# Cluster outline: rows filled left to right, widened until the cells fit
set group_rows [expr {max(1, int(ceil($group_width / $group_row_width)))}]
set cluster_width [expr {ceil($group_width / $group_rows / $site_width) * $site_width}]
while 1 {
  set used_rows 1
  set x 0.0
  foreach name $group_masters {
    set width [um [[$db findMaster $name] getWidth]]
    if {$x + $width > $cluster_width + 1e-6} {
      incr used_rows
      set x 0.0
    }
    set x [expr {$x + $width}]
  }
  if {$used_rows <= $group_rows} {
    break
  }
  set cluster_width [expr {$cluster_width + $site_width}]
}
set cluster_height [expr {$group_rows * $row_height}]

# Free x ranges of one row, cut by blocked boxes
proc free_ranges {y height} {
  set ranges {}
  foreach interval [dict get $::rows $y] {
    lappend ranges [lrange $interval 0 1]
  }
  foreach box $::blocked {
    if {[lindex $box 1] >= $y + $height || [lindex $box 3] <= $y} {
      continue
    }
    set cut {}
    foreach range $ranges {
      lassign $range x0 x1
      if {[lindex $box 2] <= $x0 || [lindex $box 0] >= $x1} {
        lappend cut $range
        continue
      }
      if {[lindex $box 0] > $x0} {
        lappend cut [list $x0 [lindex $box 0]]
      }
      if {[lindex $box 2] < $x1} {
        lappend cut [list [lindex $box 2] $x1]
      }
    }
    set ranges $cut
  }
  return $ranges
}

# Nearest free place for a group centred near (x, y), or {} beyond a distance
proc find_place {x y limit} {
  set best {}
  set best_distance $limit
  set count [llength $::row_ys]
  for {set first 0} {$first + $::group_rows <= $count} {incr first} {
    set y0 [lindex $::row_ys $first]
    set centre_y [expr {$y0 + $::cluster_height / 2.0}]
    if {abs($centre_y - $y) >= $best_distance} {
      continue
    }
    set ranges {}
    for {set k 0} {$k < $::group_rows} {incr k} {
      set row_y [lindex $::row_ys [expr {$first + $k}]]
      if {abs($row_y - ($y0 + $k * $::row_height)) > 0.001} {
        set ranges {}
        break
      }
      set row_ranges [free_ranges $row_y $::row_height]
      if {$k == 0} {
        set ranges $row_ranges
        continue
      }
      set common {}
      foreach a $ranges {
        foreach b $row_ranges {
          set low [expr {max([lindex $a 0], [lindex $b 0])}]
          set high [expr {min([lindex $a 1], [lindex $b 1])}]
          if {$high > $low} {
            lappend common [list $low $high]
          }
        }
      }
      set ranges $common
    }
    foreach range $ranges {
      lassign $range low high
      if {$high - $low < $::cluster_width} {
        continue
      }
      set x0 [expr {min(max($x - $::cluster_width / 2.0, $low), $high - $::cluster_width)}]
      set row_x [lindex [lindex [dict get $::rows $y0] 0] 0]
      set x0 [expr {$row_x + ceil(($x0 - $row_x) / $::site_width - 1e-6) * $::site_width}]
      if {$x0 + $::cluster_width > $high + 1e-6} {
        set x0 [expr {$x0 - $::site_width}]
      }
      if {$x0 < $low - 1e-6} {
        continue
      }
      set distance [expr {hypot($x0 + $::cluster_width / 2.0 - $x, $centre_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $x0 $first]
      }
    }
  }
  return $best
}

# One group of cells at a free place, inputs tied low
set groups {}
proc add_group {place} {
  lassign $place x0 first
  set id [format %03d [llength $::groups]]
  set prefix spare_g$id
  set low [odb::dbNet_create $::block ${prefix}_lo]
  set nets [list $low]

  set row $first
  set x $x0
  set x_end [expr {$x0 + $::cluster_width}]
  set counts [dict create]
  set box [list $x0 [lindex $::row_ys $first] $x_end \
             [expr {[lindex $::row_ys $first] + $::cluster_height}]]
  foreach name $::group_masters {
    set master [$::db findMaster $name]
    set width [um [$master getWidth]]
    if {$x + $width > $x_end + 1e-6} {
      incr row
      set x $x0
    }
    regexp {^([A-Za-z]+[0-9]*)x} $name -> kind
    set kind [string tolower $kind]
    dict incr counts $kind
    set inst [odb::dbInst_create $::block $master ${prefix}_${kind}_[expr {[dict get $counts $kind] - 1}]]
    set y [lindex $::row_ys $row]
    $inst setOrient [lindex [lindex [dict get $::rows $y] 0] 2]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + $width}]

    switch -glob $name {
      TIELO* {
        [$inst findITerm L] connect $low
      }
      TIEHI* {
      }
      SDFH* {
        foreach pin {CLK D SE SI} {
          [$inst findITerm $pin] connect $low
        }
      }
      AO22* {
        set select_n [odb::dbNet_create $::block ${prefix}_${kind}_[expr {[dict get $counts $kind] - 1}]_select_n]
        lappend nets $select_n
        foreach pin {A1 B1 B2} {
          [$inst findITerm $pin] connect $low
        }
        [$inst findITerm A2] connect $select_n
        set ::mux_select $select_n
      }
      INVx1* {
        [$inst findITerm A] connect $low
        [$inst findITerm Y] connect $::mux_select
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
      }
    }
    # The tree builder stops on a dont_touch flop, so spare flops stay free.
    if {![string match SDF* $name]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
  lappend ::groups $box
  lappend ::blocked [list [expr {[lindex $box 0] - 0.5}] [lindex $box 1] \
                       [expr {[lindex $box 2] + 0.5}] [lindex $box 3]]
}

# Distance from a point to the far corner of a group
proc reach {x y box} {
  lassign $box x0 y0 x1 y1
  expr {hypot(max(abs($x - $x0), abs($x - $x1)), max(abs($y - $y0), abs($y - $y1)))}
}

proc best_reach {x y} {
  set best 1e9
  foreach box $::groups {
    set best [expr {min($best, [reach $x $y $box])}]
  }
  return $best
}

proc inside_macro {x y} {
  foreach box $::macros {
    if {$x > [lindex $box 0] && $x < [lindex $box 2] && $y > [lindex $box 1] && $y < [lindex $box 3]} {
      return 1
    }
  }
  return 0
}

# Grid groups. A grid point on a macro moves to the nearest free place within
# half a pitch, or is dropped and left to the reach pass below.
set dropped 0
for {set j 0} {$j < $grid_rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {$core_x0 + ($i + 0.5) * $pitch_x}]
    set y [expr {$core_y0 + ($j + 0.5) * $pitch_y}]
    set place [find_place $x $y $max_move]
    if {$place eq {}} {
      incr dropped
      continue
    }
    add_group $place
  }
}
set grid_groups [llength $groups]

# Reach pass over the core outside macros, at 1 um
set uncovered {}
for {set y [expr {$core_y0 + 0.5}]} {$y < $core_y1} {set y [expr {$y + 1.0}]} {
  for {set x [expr {$core_x0 + 0.5}]} {$x < $core_x1} {set x [expr {$x + 1.0}]} {
    if {![inside_macro $x $y] && [best_reach $x $y] > $plan_reach} {
      lappend uncovered [list $x $y]
    }
  }
}

# Anchors: cells that an engineering change will patch
set anchors {}
foreach entry $anchor_patterns {
  lassign $entry pattern master_pattern mode
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || ![string match $master_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set targets [list $inst]
    if {$mode eq "loads"} {
      set targets {}
      foreach load [[[$inst findITerm QN] getNet] getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SI"} {
          lappend targets [$load getInst]
        }
      }
    }
    foreach target $targets {
      set box [$target getBBox]
      lappend anchors [list [$target getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                         [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
}
if {[llength $anchor_patterns] > 0 && [llength $anchors] == 0} {
  error "spares: no cell matches $anchor_patterns"
}
foreach anchor $anchors {
  lassign $anchor name x y
  if {[best_reach $x $y] > $plan_reach} {
    set uncovered [linsert $uncovered 0 [list $x $y]]
  }
}

# Points that no free place can serve are left for the floorplan check to report.
set added 0
set stuck {}
while {[llength $uncovered] > 0 && $added < 200} {
  lassign [lindex $uncovered 0] x y
  set place [find_place $x $y $plan_reach]
  if {$place eq {}} {
    lappend stuck [lindex $uncovered 0]
    set uncovered [lrange $uncovered 1 end]
    continue
  }
  add_group $place
  incr added
  set box [lindex $groups end]
  set left {}
  foreach point $uncovered {
    if {[reach {*}$point $box] > $plan_reach} {
      lappend left $point
    }
  }
  set uncovered $left
}

global_connect

# Summary
set spare_area [expr {[llength $groups] * $group_area}]
set share [expr {$spare_area / ($cell_area + $spare_area)}]
set worst 0.0
foreach anchor $anchors {
  lassign $anchor name x y
  set worst [expr {max($worst, [best_reach $x $y])}]
}
set report [open $::env(REPORTS)/spares.rpt w]
puts $report [format "grid            %d x %d, pitch %.2f x %.2f um" $columns $grid_rows $pitch_x $pitch_y]
puts $report [format "groups          %d on the grid, %d dropped on macros, %d added for reach" \
                $grid_groups $dropped $added]
puts $report [format "group           %.3f um2, %d rows of %.2f um: %s" $group_area $group_rows \
                $cluster_width [join $group_masters " "]]
puts $report [format "share           %.2f%% of %.1f um2 of cells" [expr {100 * $share}] $cell_area]
puts $report [format "anchors         %d, worst reach %.2f um" [llength $anchors] $worst]
set stuck [concat $stuck $uncovered]
puts $report [format "points over %.0f um  %d, with no free place near enough" $plan_reach [llength $stuck]]
foreach point [lrange $stuck 0 19] {
  puts $report [format "  %.1f %.1f" {*}$point]
}
close $report
puts [format "spares: %d groups, %.2f%% of cell area, %d points left over %.0f um" \
        [llength $groups] [expr {100 * $share}] [llength $stuck] $plan_reach]

close_stage
