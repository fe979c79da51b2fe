# Lane slice settings

set top_module rf_slice

# Outline
# The core is sized from the synthesized area at the target utilization (cells, taps and
# macros over the core), with room for the scan swap, port buffers and repair, at 2.5:1.
set target_utilization 0.48
set aspect_ratio 2.5
set repair_growth 0.08
set tap_share 0.01
# The outward pins on M5 reach 0.48 um into the die. A margin of 1.08 um keeps them clear of the top
# row's rail, whose vias up to the M5 straps would otherwise be left out under the pins.
set core_margin 1.08
set width_step 0.432
set height_step 0.54

# Routing
set min_layer M2
set max_layer M6
set pin_layer M5

# Macros
set macro_master fakeregfile_128x64
set macro_bank_pattern {\[([0-3])\]}
set macro_half_pattern {u_(low|high)}
set macro_halo 1.08
set macro_channel 9.072

# Load/store return bus over the macro row
set band_layer M6
set band_share 0.333

# Taps
set tap_distance 25

# Power
set rail_width 0.018
set core_strap_width 0.216
set core_strap_pitch 5.4
set pin_strap_width 0.288
set pin_strap_pitch 5.4
set macro_strap_width 0.504
set macro_strap_pitch 2.16
# Offset from the macro grid's corner. With it every M5 strap stays at least 0.1 um from both macro
# edges, because a strap over the pin edge lands on M4 right beside the pins' access wires, which
# breaks the deck's 40 nm between M4 ends (run 9).
set macro_strap_offset 0.4

# Placement
set place_density 0.62

# Clock tree
# Clock wires are estimated as M5, where the tree is routed, instead of the platform's average.
set clock_rc_layer M5
set cts_max_skew 30
set register_tree_macros [list $macro_master]

# Repair
# The top reads hold inside the slice 4 to 6 ps worse than the slice alone, so the slice keeps
# 10 ps in hand.
set hold_margin 10

# Routing
set route_adjustment 0.10
set pin_column_macros [list $macro_master]

# Fill
# Fillers come in every threshold, because each one must match the implant of its neighbours.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}

# Speed grade
# A grade's own settings are read over these ones.
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  source flow/levels/${top_module}_$::env(GRADE).tcl
}
