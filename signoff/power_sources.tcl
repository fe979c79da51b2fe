#!/usr/bin/env tclsh
# Feed points for the top's supplies on its M9 straps, 50 um apart both ways for each rail
#
#   tclsh signoff/power_sources.tcl build/cavern/pdn/pdn.def > signoff/cavern_power.toml
#
# The straps do not move after the grid stage, so the grid's DEF and the final one give the same list.

set layer M9
set pitch 50.0
set rails {VDD VSS}

proc read_straps {path layer rails} {
    set units 1000
    set straps [dict create]
    set inside 0
    set net ""

    # Wires only: a via has one point and a name after it
    set wire "(?:ROUTED|FIXED|COVER|NEW)\\s+$layer\\s+\\d+\[^(]*\\(\\s*(\\S+)\\s+(\\S+)\[^)]*\\)\\s*\\(\\s*(\\S+)\\s+(\\S+)\[^)]*\\)"

    set file [open $path]
    while {[gets $file line] >= 0} {
        if {!$inside} {
            regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units
            set inside [regexp {^\s*SPECIALNETS\M} $line]
            continue
        }
        if {[regexp {^\s*END\s+SPECIALNETS} $line]} break
        regexp {^\s*-\s+(\S+)} $line -> net
        if {$net ni $rails} continue
        if {![regexp $wire $line -> x1 y1 x2 y2]} continue
        if {$x2 eq "*"} { set x2 $x1 }
        if {$y2 eq "*"} { set y2 $y1 }
        if {$x1 == $x2} {
            dict lappend straps $net [list [expr {$x1 / double($units)}] \
                [expr {min($y1, $y2) / double($units)}] [expr {max($y1, $y2) / double($units)}]]
        }
    }
    close $file
    return $straps
}

# Straps about one pitch apart, then points one pitch apart along each, centred on its length
proc feed_points {straps pitch} {
    set points {}
    set chosen {}
    foreach strap [lsort -real -index 0 $straps] {
        set x [lindex $strap 0]
        if {[llength $chosen] && $x < [lindex $chosen end 0] + 0.9 * $pitch} continue
        lappend chosen $strap
    }
    foreach strap $chosen {
        lassign $strap x low high
        set count [expr {max(1, int(round(($high - $low) / $pitch)))}]
        set first [expr {$low + ($high - $low - ($count - 1) * $pitch) / 2}]
        for {set index 0} {$index < $count} {incr index} {
            lappend points [list $x [expr {$first + $index * $pitch}]]
        }
    }
    return $points
}

if {[llength $argv] != 1} {
    error "usage: tclsh signoff/power_sources.tcl TOP.def"
}
set source [lindex $argv 0]
set straps [read_straps $source $layer $rails]

puts "# Feed points on the top's $layer straps, [format %g $pitch] um apart for each rail, written by"
puts "# signoff/power_sources.tcl from $source."
puts ""
puts "kind = \"block\""
puts "kit = \"asap7\""
puts ""
puts "\[power\]"
foreach net $rails {
    if {![dict exists $straps $net]} {
        error "no $layer strap of $net in $source"
    }
    puts "sources.$net = \["
    foreach point [feed_points [dict get $straps $net] $pitch] {
        lassign $point x y
        puts [format {    ["%s", %.3f, %.3f],} $layer $x $y]
    }
    puts "\]"
}
