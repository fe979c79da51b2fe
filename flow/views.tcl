# Abstract and timing views of a level, from its routed database

source flow/common.tcl
source flow/levels/$::env(LEVEL).tcl
set_thread_count $::env(THREADS)
set view $::env(VIEW)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

read_physical

# Abstract
# Every layer a level uses is closed over its whole area, but M6 stays open where the level keeps
# it clear for the core's load/store bus: the band of the slice, and at the top the bands over
# the slices and the channels between them.
if {$view eq "lef"} {
  read_db $::env(IN_DB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band {}
  set clear {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $band_layer} {
      set band [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      lappend clear [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set level $::env(LEVEL)
  set raw $out_dir/${level}_raw.lef
  write_abstract_lef -bloat_occupied_layers $raw

  # Top: M6 closed everywhere but the cleared areas, strip by strip
  if {$level ne "rf_slice" && [llength $clear] > 0} {
    set die [$block getDieArea]
    set ys [list [$die yMin] [$die yMax]]
    foreach box $clear {
      lappend ys [lindex $box 1] [lindex $box 3]
    }
    set ys [lsort -integer -unique $ys]
    set closed {}
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
      set covered {}
      foreach box $clear {
        lassign $box bx0 by0 bx1 by1
        if {$by0 <= $y0 && $by1 >= $y1} {
          lappend covered [list $bx0 $bx1]
        }
      }
      set x [$die xMin]
      foreach interval [lsort -integer -index 0 $covered] {
        lassign $interval cx0 cx1
        if {$cx0 > $x} {
          lappend closed [list $x $y0 $cx0 $y1]
        }
        set x [expr {max($x, $cx1)}]
      }
      if {$x < [$die xMax]} {
        lappend closed [list $x $y0 [$die xMax] $y1]
      }
    }
    set in [open $raw]
    set out [open $out_dir/$level.lef w]
    set layer ""
    set in_obs 0
    while {[gets $in line] >= 0} {
      if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
      } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
      } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      } elseif {$in_obs && $layer eq $band_layer && [regexp {^\s*RECT} $line]} {
        foreach box $closed {
          lassign $box x0 y0 x1 y1
          puts $out [format "     RECT %.3f %.3f %.3f %.3f ;" [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
                       [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
        }
        continue
      }
      puts $out $line
    }
    close $in
    close $out
    file delete $raw
    exit
  }
  if {$band eq ""} {
    file rename -force $raw $out_dir/$level.lef
    exit
  }

  set die [$block getDieArea]
  set width [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  lassign $band band_y0 band_y1
  set in [open $raw]
  set out [open $out_dir/$level.lef w]
  set layer ""
  set in_obs 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$in_obs && $layer eq $band_layer && [regexp {^\s*RECT} $line]} {
      puts $out [format "      RECT 0 0 %.3f %.3f ;" $width $band_y0]
      puts $out [format "      RECT 0 %.3f %.3f %.3f ;" $band_y1 $width $height]
      continue
    }
    puts $out $line
  }
  close $in
  close $out
  file delete $raw
  exit
}

# Liberty at one corner
# The SDC is read without its set_driving_cell lines, which the model would otherwise count
# into every arc from the clock port.
set corner $view
define_corners $corner
foreach lib [concat [cell_libs $corner] [macro_libs $corner] [block_libs $corner]] {
  read_liberty -corner $corner $lib
}
read_db $::env(IN_DB)

set in [open $::env(SDC)]
set text [read $in]
close $in
set kept {}
set skipping 0
foreach line [split $text \n] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    set skipping 1
  }
  if {!$skipping} {
    lappend kept $line
  }
  if {$skipping && ![regexp {\\$} $line]} {
    set skipping 0
  }
}
set sdc $out_dir/$::env(LEVEL)_$corner.sdc
set out [open $sdc w]
puts $out [join $kept \n]
close $out

# Extracted wires of the routed level, and the tree's own latency in the model
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $sdc

write_timing_model -corner $corner -library_name $::env(LEVEL)_$corner $out_dir/$::env(LEVEL)_$corner.lib
report_checks -corner $corner -path_delay min_max -format end > $::env(REPORTS)/views_$corner.rpt

# Mean clock arrival at the registers behind the clock pin, which the top's tree lines up with its own
set out [open $out_dir/$::env(LEVEL)_$corner.latency w]
puts $out [format "%.1f" [mean_clock_arrival clk]]
close $out
