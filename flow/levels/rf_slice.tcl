# Lane slice settings

set top_module rf_slice

# Outline
# The core is sized from the synthesized area at the target utilization (cells, taps and
# macros over the core), with room for the scan swap, port buffers and repair, at 2.5:1.
set target_utilization 0.48
set aspect_ratio 2.5
set repair_growth 0.08
set tap_share 0.01
set core_margin 0.54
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
set core_strap_width 0.12
set core_strap_pitch 5.4
set pin_strap_width 0.288
set pin_strap_pitch 5.4
set macro_strap_width 0.504
set macro_strap_pitch 2.16

# Placement
set place_density 0.62
