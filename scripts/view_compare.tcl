#!/usr/bin/env tclsh
# Slack tables of a view and of the netlist, port by port: fails where they differ by more than the bound
#
#   tclsh scripts/view_compare.tcl NETLIST_TABLE VIEW_TABLE BOUND_PS

lassign $argv netlist_table view_table bound

proc read_table {path} {
  set table [dict create]
  set in [open $path]
  while {[gets $in line] >= 0} {
    if {[llength $line] != 3} {
      error "view_compare: unreadable line in $path: $line"
    }
    dict set table [lindex $line 0] [lrange $line 1 2]
  }
  close $in
  if {[dict size $table] == 0} {
    error "view_compare: $path is empty"
  }
  return $table
}
set netlist [read_table $netlist_table]
set view [read_table $view_table]
if {[lsort [dict keys $netlist]] ne [lsort [dict keys $view]]} {
  error "view_compare: the tables list different ports"
}

set worst [dict create setup {0 -} hold {0 -}]
dict for {port slacks} $netlist {
  foreach check {setup hold} a $slacks b [dict get $view $port] {
    if {$a eq "-" && $b eq "-"} {
      continue
    }
    if {$a eq "-" || $b eq "-"} {
      error "view_compare: $port has a $check path on one side only"
    }
    set gap [expr {$b - $a}]
    if {abs($gap) > abs([lindex [dict get $worst $check] 0])} {
      dict set worst $check [list $gap $port]
    }
  }
}
set status 0
foreach check {setup hold} {
  lassign [dict get $worst $check] gap port
  set verdict [expr {abs($gap) <= $bound ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set status 1
  }
  puts [format "%s %s: view minus netlist at most %+.2f ps (%s), bound %.1f ps" $verdict $check $gap $port $bound]
}
exit $status
