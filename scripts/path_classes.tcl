# Setup and hold endpoints by path class, flat with the eight slices or the slice alone, one mode and corner a run

source flow/common.tcl

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc_file $::env(SDC_FILE)
set slice_dir $::env(SLICE_SIGNOFF)
set report $::env(REPORT)
set bound [expr {[info exists ::env(BOUND)] ? $::env(BOUND) : 150.0}]
set spef_corner [string toupper $corner]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# The report and its endpoint table are written under temporary names and renamed at the end, so a
# failed run leaves neither
set table [file rootname $report].tsv
file delete -force $report $report.part $table $table.part

# Inputs
set inputs [list $sdc_file $slice_dir/layout/final.v $slice_dir/parasitics/$spef_corner.spef]
if {$level eq "cavern"} {
  set top_dir $::env(TOP_SIGNOFF)
  lappend inputs $top_dir/layout/final.v $top_dir/parasitics/$spef_corner.spef \
    $top_dir/timing/$mode/$spef_corner/effective.sdc
} elseif {$level ne "rf_slice"} {
  error "path_classes: LEVEL is cavern (flat) or rf_slice (the slice alone), not $level"
}
foreach file $inputs {
  if {![file exists $file]} {
    error "path_classes: $file is missing"
  }
}

# Libraries of one corner, no slice view
foreach lib [concat [cell_libs $corner] [macro_libs $corner]] {
  read_liberty $lib
}

# Netlists and parasitics
read_verilog $slice_dir/layout/final.v
if {$level eq "cavern"} {
  read_verilog $top_dir/layout/final.v
  link_design cavern
  read_spef $top_dir/parasitics/$spef_corner.spef
  for {set slice 0} {$slice < 8} {incr slice} {
    read_spef -path u_slice$slice $slice_dir/parasitics/$spef_corner.spef
  }
} else {
  link_design rf_slice
  read_spef $slice_dir/parasitics/$spef_corner.spef
}

# Reference registers of the top's port budgets
# Flat, the budgets count from the registers that the top's own sign-off chose at this mode and
# corner, as in flat timing. The slice alone picks its own from its mean arrival, as its sign-off does.
if {$level eq "cavern"} {
  set ::reference_pins [dict create]
  set in [open $top_dir/timing/$mode/$spef_corner/effective.sdc]
  while {[gets $in line] >= 0} {
    if {[regexp {^set_input_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} \
           $line -> clock pin] && ![dict exists $::reference_pins $clock]} {
      dict set ::reference_pins $clock $pin
    }
  }
  close $in
  foreach clock {clk ring_clk} {
    if {![dict exists $::reference_pins $clock]} {
      error "path_classes: no reference register of $clock in $top_dir/timing/$mode/$spef_corner/effective.sdc"
    }
  }
}

# Constraints after the tree
set ::constraint_mode $mode
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The slice's constraints derate the macro's typical view by 10%. Flat, the top's do not, so it is set here.
if {$level eq "cavern"} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
}

# Classes
set macros [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] {
  dict set macros [get_full_name $cell] 1
}

proc instance_of {name} {
  set at [string last / $name]
  if {$at < 0} {
    return ""
  }
  return [string range $name 0 [expr {$at - 1}]]
}

if {$level eq "cavern"} {
  set classes {
    select_loop "select loop"
    scheduler "scheduler and spine head"
    broadcast "issue broadcast"
    inputs "input ports"
    outputs "output ports"
    operands "crossbar and operand registers"
    macros "macro pins"
    other "everything else"
  }
} else {
  set classes {
    bnd "bnd_* inputs"
    wb "wb_* inputs"
    opd "opd_* outputs"
    internal "register to register"
    macros "macro pins"
    other "scan, reset and status"
  }
}

# The select loop reads the warp buffers, ready and age state, latch tags and sequencer, and loads the
# state that the grants update and the issue register.
set loop_from {^u_sched\.(ready_q|age_q|buf_valid|buf_hit|g_buffer|tag_|lru_older|busy_q|seq_|stall_q|hold[01]_q)}
set loop_to {^u_sched\.(ready_q|age_q|buf_valid|buf_hit|tag_|lru_older|busy_q|seq_|ir_|dec_free|counted|issue_dst_valid)}
set ring {^(u_ring|u_sched_node|g_slice\[)}

proc classify {start end} {
  global level macros loop_from loop_to ring
  if {[dict exists $macros [instance_of $start]] || [dict exists $macros [instance_of $end]]} {
    return macros
  }
  set start_port [expr {[string first / $start] < 0}]
  set end_port [expr {[string first / $end] < 0}]
  if {$level eq "rf_slice"} {
    if {$start_port && [string match bnd_* $start]} { return bnd }
    if {$start_port && [string match wb_* $start]} { return wb }
    if {$end_port && [string match opd_* $end]} { return opd }
    if {!$start_port && !$end_port && ![string match */SI $end]} { return internal }
    return other
  }
  if {$start_port && [regexp {^(wb_|dec_|sbr_|dsp_)} $start]} { return inputs }
  if {$end_port && [regexp {^(opd_|iss_|dec_ready|dec_free)} $end]} { return outputs }
  if {$start_port || $end_port || [string match */SI $end]} { return other }
  set start_slice [regexp {^u_slice[0-7]/} $start]
  set end_slice [regexp {^u_slice[0-7]/} $end]
  if {[regexp $loop_from $start] && [regexp $loop_to $end]} { return select_loop }
  if {[string match u_sched.ir_* $start] && $end_slice} { return broadcast }
  if {$start_slice && [regexp {^u_slice[0-7]/u_operands\.operand_data} $end]} { return operands }
  if {!$start_slice && !$end_slice && ![regexp $ring $start] && ![regexp $ring $end]} { return scheduler }
  return other
}

# Worst path of every endpoint, by class, in slack order
proc endpoints_by_class {delay} {
  global classes
  set found [dict create]
  foreach {class label} $classes {
    dict set found $class {}
  }
  set seen [dict create]
  foreach end [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1 \
                 -sort_by_slack] {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    if {[dict exists $seen $finish]} {
      continue
    }
    dict set seen $finish 1
    dict lappend found [classify $start $finish] [list [get_property $end slack] $start $finish $end]
  }
  return $found
}

# Cells between the launching and capturing elements, buffers included, as {instance cell} pairs
proc path_cells {end} {
  set cells {}
  foreach point [lrange [get_property $end points] 1 end] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      set instance [$pin instance]
      lappend cells [list [get_full_name $instance] [get_property $instance ref_name]]
    }
  }
  return $cells
}

# Launching clock pin and its late arrival, early arrival of the capturing clock, and the reconvergence credit
proc clock_arrivals {end start} {
  set pins [[$end path] pins]
  set names [lmap pin $pins { get_full_name $pin }]
  set launch_pin [lindex $pins [expr {[lsearch -exact $names $start] + 1}]]
  with_output_to_variable arrival [list report_arrival -digits 3 $launch_pin]
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $arrival -> launch]} {
    error "path_classes: no clk arrival at [get_full_name $launch_pin]"
  }
  return [list [get_full_name $launch_pin] $launch [expr {[$end target_clk_delay] * 1e12}] \
            [expr {[$end check_crpr] * 1e12}]]
}

proc slacks_under {paths limit} {
  set slacks {}
  foreach path $paths {
    if {[lindex $path 0] >= $limit} {
      break
    }
    lappend slacks [lindex $path 0]
  }
  return $slacks
}

proc negative_sum {slacks} {
  set sum 0.0
  foreach slack $slacks {
    if {$slack < 0} {
      set sum [expr {$sum + $slack}]
    }
  }
  return $sum
}

proc slack_text {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.1f $value]
}

set setup [endpoints_by_class max]
set hold [endpoints_by_class min]

# Every endpoint with its class and the slack of its worst path
set out [open $table.part w]
puts $out "check\tclass\tslack\tstartpoint\tendpoint"
foreach {check found} [list setup $setup hold $hold] {
  dict for {class paths} $found {
    foreach path $paths {
      puts $out [format "%s\t%s\t%.2f\t%s\t%s" $check $class {*}[lrange $path 0 2]]
    }
  }
}
close $out
set out [open $report.part w]
puts $out [format "%s %s %s setup wns %.1f tns %.1f hold wns %.1f, bound %.0f ps" $level $mode $corner \
             [worst_slack -max] [total_negative_slack -max] [worst_slack -min] $bound]
if {$level eq "cavern"} {
  dict for {clock pin} $::reference_pins {
    puts $out "reference of $clock: $pin"
  }
}

# Setup by class
puts $out "\nSetup, worst path of each endpoint (ps)\n"
puts $out [format "%-31s %9s %9s %8s %8s %8s %9s %10s" class endpoints "< bound" failing worst p10 tns \
             "worst all"]
set lowest $bound
foreach {class label} $classes {
  set paths [dict get $setup $class]
  set slacks [slacks_under $paths $bound]
  set count [llength $slacks]
  set failing [llength [slacks_under $paths 0]]
  set worst [expr {$count ? [lindex $slacks 0] : ""}]
  set p10 [expr {$count ? [lindex $slacks [expr {int(ceil(0.1 * $count)) - 1}]] : ""}]
  set worst_all [expr {[llength $paths] ? [lindex $paths 0 0] : ""}]
  if {$count && $worst < $lowest} {
    set lowest $worst
  }
  puts $out [format "%-31s %9d %9d %8d %8s %8s %9.1f %10s" $label [llength $paths] $count $failing \
               [slack_text $worst] [slack_text $p10] [negative_sum $slacks] [slack_text $worst_all]]
}

# Histogram in 25 ps bins, from the worst bin to the bound
set width 25.0
set first [expr {floor($lowest / $width) * $width}]
set bins [expr {int(ceil(($bound - $first) / $width))}]
puts $out "\nSetup endpoints under the bound in 25 ps bins (lower edge in ps)\n"
set head [format "%8s" bin]
foreach {class label} $classes {
  append head [format " %12s" $class]
}
puts $out $head
set counts [dict create]
foreach {class label} $classes {
  set row [lrepeat $bins 0]
  foreach slack [slacks_under [dict get $setup $class] $bound] {
    set bin [expr {min($bins - 1, int(floor(($slack - $first) / $width)))}]
    lset row $bin [expr {[lindex $row $bin] + 1}]
  }
  dict set counts $class $row
}
for {set bin 0} {$bin < $bins} {incr bin} {
  set line [format "%8.0f" [expr {$first + $bin * $width}]]
  foreach {class label} $classes {
    append line [format " %12d" [lindex [dict get $counts $class] $bin]]
  }
  puts $out $line
}

# Worst paths of each class
puts $out "\nWorst setup paths by class (slack ps, cells between launch and capture)\n"
foreach {class label} $classes {
  puts $out "$label:"
  foreach path [lrange [dict get $setup $class] 0 2] {
    lassign $path slack start finish end
    puts $out [format "  %8.1f %3d  %s -> %s" $slack [llength [path_cells $end]] $start $finish]
  }
}

# Hold by class
puts $out "\nHold, worst path of each endpoint (ps)\n"
puts $out [format "%-31s %9s %9s %8s %8s  %s" class endpoints "< bound" failing worst "worst path"]
foreach {class label} $classes {
  set paths [dict get $hold $class]
  set path [lindex $paths 0]
  puts $out [format "%-31s %9d %9d %8d %8s  %s" $label [llength $paths] \
               [llength [slacks_under $paths $bound]] [llength [slacks_under $paths 0]] \
               [slack_text [lindex $path 0]] [expr {[llength $path] ? "[lindex $path 1] -> [lindex $path 2]" : ""}]]
}

# Threshold mix and clock arrival of the select loop
if {$level eq "cavern" && [llength [dict get $setup select_loop]]} {
  set paths [lrange [dict get $setup select_loop] 0 49]
  set stages [dict create R 0 L 0 SL 0]
  set distinct [dict create]
  foreach path $paths {
    foreach cell [path_cells [lindex $path 3]] {
      regexp {_75t_(SL|L|R)$} [lindex $cell 1] -> vt
      dict incr stages $vt
      dict set distinct [lindex $cell 0] $vt
    }
  }
  set total [tcl::mathop::+ {*}[dict values $stages]]
  set cells [dict size $distinct]
  puts $out "\nThreshold of the cells on the worst [llength $paths] select-loop setup paths\n"
  puts $out [format "  %-3s %14s %14s" vt "cell stages" "distinct cells"]
  foreach vt {SL L R} {
    set count [llength [lsearch -all -exact [dict values $distinct] $vt]]
    puts $out [format "  %-3s %6d %6.1f%% %6d %6.1f%%" $vt [dict get $stages $vt] \
                 [expr {100.0 * [dict get $stages $vt] / $total}] $count [expr {100.0 * $count / $cells}]]
  }

  lassign [lindex $paths 0] slack start finish end
  lassign [clock_arrivals $end $start] launch_pin launch capture crpr
  puts $out "\nClock of the worst select-loop path, $start -> $finish (ps)\n"
  puts $out [format "  launch latency, late      %7.1f at %s" $launch $launch_pin]
  puts $out [format "  capture latency, early    %7.1f" $capture]
  puts $out [format "  reconvergence credit      %7.1f" $crpr]
  puts $out [format "  skew against the path     %7.1f" [expr {$launch - $capture - $crpr}]]

  set launches {}
  set captures {}
  set skews {}
  foreach path $paths {
    lassign [clock_arrivals [lindex $path 3] [lindex $path 1]] pin late early credit
    lappend launches $late
    lappend captures $early
    lappend skews [expr {$late - $early - $credit}]
  }
  puts $out "\n  over the worst [llength $paths] paths        mean     least      most"
  foreach {name values} [list "launch latency, late" $launches "capture latency, early" $captures \
                           "skew against the path" $skews] {
    set values [lsort -real $values]
    puts $out [format "  %-28s %7.1f %9.1f %9.1f" $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
                 [lindex $values 0] [lindex $values end]]
  }

  # Data path split into cells and wires, from the arrival at each pin
  set points [get_property $end points]
  set previous [get_property [lindex $points 0] arrival]
  set wire 0.0
  set logic 0.0
  set buffers 0
  set buffer_delay 0.0
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set step [expr {[get_property $point arrival] - $previous}]
    set previous [get_property $point arrival]
    if {[$pin is_top_level_port] || [get_property $pin direction] eq "input"} {
      set wire [expr {$wire + $step}]
    } else {
      set logic [expr {$logic + $step}]
      if {[string match BUF* [get_property [$pin instance] ref_name]]} {
        incr buffers
        set buffer_delay [expr {$buffer_delay + $step}]
      }
    }
  }
  puts $out "\nData path of the worst select-loop path (ps)\n"
  puts $out [format "  clock to Q                %7.1f" [expr {[get_property [lindex $points 0] arrival] - $launch}]]
  puts $out [format "  cells                     %7.1f in %d cells, of which %.1f in %d buffers" $logic \
               [llength [path_cells $end]] $buffer_delay $buffers]
  puts $out [format "  wires                     %7.1f" $wire]
}
close $out

# Worst path of each class in full, clock paths included
foreach {check found delay} [list setup $setup max hold $hold min] {
  foreach {class label} $classes {
    set path [lindex [dict get $found $class] 0]
    if {![llength $path]} {
      continue
    }
    lassign $path slack start finish
    set from [expr {[string first / $start] < 0 ? [get_ports $start] : [get_cells [instance_of $start]]}]
    set to [expr {[string first / $finish] < 0 ? [get_ports $finish] : [get_pins $finish]}]
    set out [open $report.part a]
    puts $out "\n== $check, $label"
    close $out
    report_checks -path_delay $delay -from $from -to $to -format full_clock_expanded \
      -digits 1 >> $report.part
  }
}

# The worst select-loop path again with the 5% derates at 1.0, the macro's 10% kept. This changes the
# timing of the session, so it comes last.
if {$level eq "cavern" && [llength [dict get $setup select_loop]]} {
  lassign [lindex [dict get $setup select_loop] 0] slack start finish
  foreach edge {-early -late} {
    set_timing_derate $edge -cell_delay 1.0
    set_timing_derate $edge -net_delay 1.0
  }
  set plain [find_timing_paths -path_delay max -from [get_cells [instance_of $start]] -to [get_pins $finish]]
  set out [open $report.part a]
  puts $out [format "\n== worst select-loop path without the 5%% derates: slack %.1f ps, with them %.1f ps" \
               [get_property [lindex $plain 0] slack] $slack]
  close $out
}

file rename -force $table.part $table
file rename -force $report.part $report
puts [exec head -1 $report]
