# Lane slice power grid

source flow/common.tcl
source flow/levels/$::env(LEVEL).tcl
open_stage

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, whose M6 straps are the slice's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $core_strap_width -spacing 0.072 \
  -pitch $core_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $pin_strap_width -spacing 0.096 \
  -pitch $pin_strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Register-file macros
# M6 is closed over the middle of the macro row, so each macro's 3 mW climbs its own M5
# straps to the M6 straps beyond the band. They are wide enough to keep that share of the drop
# near 2 mV.
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -spacing 0.576 \
  -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Supply pins in pieces
# The top's drop analysis draws a block's current at the centre of each of its pin shapes. With one
# shape a strap, the whole slice would be fed from the middle column of its straps, where in fact
# its M5 straps load them along their full length. Each strap is therefore written as pieces one
# core strap pitch long. The metal is the same.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  foreach bpin [$bterm getBPins] {
    set status [$bpin getPlacementStatus]
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
    set pieces [odb::dbBPin_create $bterm]
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      set count [expr {max(1, round(($x1 - $x0) / ($core_strap_pitch * $dbu)))}]
      for {set index 0} {$index < $count} {incr index} {
        odb::dbBox_create $pieces $layer [expr {$x0 + ($x1 - $x0) * $index / $count}] $y0 \
          [expr {$x0 + ($x1 - $x0) * ($index + 1) / $count}] $y1
      }
    }
    $pieces setPlacementStatus $status
  }
}

close_stage
