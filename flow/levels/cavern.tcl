# Top-level settings

set top_module cavern

# Outline
# Two rows of four slices flank the spine, with the spine head at the west edge. Slices sit on
# a 0.432 um grid in x (sites and M5 tracks) and a 2.16 um grid in y (rows and M4 tracks). The
# east slices end at the core edge, so that no strip of rows too thin for a spare group is left.
set block_master rf_slice
set slice_index_pattern {(\d+)\D*$}
set head_utilization 0.5
set repair_growth 0.30
# The outline is frozen with the RTL. The head width that the synthesized area asks for is still
# worked out and reported, but the head keeps this width, so that the die stays at its locked area.
set spine_head_width 56.16
set slice_channel 10.8
set spine_height 12.0
set edge_gap 4.32
set east_gap 0.432
set x_step 0.432
set y_step 2.16
set core_margin_x 0.432
# The core stops one row short of the north and south die edges. On the edge itself the
# outermost rails had no room for vias beside the die pins and were fed only along M1 and M2.
set core_margin_y 0.54
set block_halo_x 0.54
set block_halo_y 0.27

# Routing
set min_layer M2
set max_layer M7
set data_pin_layer M5
set west_pin_layer M4

# Load/store band and channels
set band_layer M6

# Taps
set tap_distance 25

# Power
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m7_width 0.544
set m7_spacing 0.536
set m7_pitch 2.16
set m8_width 2.0
set m8_spacing 1.0
set m8_pitch 6.0
set m9_width 2.0
set m9_pitch 6.0
set m9_offset 12.5

# Placement
set place_density 0.70

# Clock tree
# The slices' clock pins are sinks whose insertion delay comes from their Liberty views.
set clock_rc_layer M5
set cts_max_skew 30
set register_tree_macros {}

# Clock trunk
# Low-threshold buffers keep the insertion delay, and with it the window that the 5% derates open
# at the ports, short. A repeater every 100 um of spine, and delay cells of about 25 ps at SS for
# balancing the branches.
set clock_trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_segment 100.0
set clock_delay_buffer BUFx2_ASAP7_75t_R
set clock_delay_step 25.0

# Repair
# Every port budget has a minimum of 0 at the die pins against a mean clock arrival of some
# 420 ps at SS, so the 5% derates ask for hold delay on the inputs of the top and the slices.
set hold_margin 5
set hold_buffer_percent 60

# ECO on the routed top
# Flat timing of both levels found hold inside a slice a few picoseconds worse than the slice's
# own timing, so the ECO keeps 10 ps of hold everywhere.
set eco_hold_margin 10

# Routing
set route_adjustment 0.10
set pin_column_macros {}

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
