# Lane slice, stepping B0: the metal-only change on the routed A0 slice

include = "signoff/rf_slice.limits.toml"
design = "designs/rf_slice_b0.json"

[files]
synth = "build/b0/rf_slice/synth/synth.v"
def = "build/b0/rf_slice/final/final.def"
gds = "build/b0/rf_slice/final/final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/rf_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rf_slice.sdc"]

# Register-file macro, with our own model because the kit's has other ports

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Port budgets, derived from the top's in the slice constraints

[[timing.port]]
name = ["bnd_*", "rst_n", "stat_clear", "scan_in*", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.650]

[[timing.port]]
name = ["wb_*"]
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["opd_*"]
modes = ["func"]
output_ns = [0.0, 0.660]

[[timing.port]]
name = ["stat_collision", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.800]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the three chains are stitched after global placement"

# Metal-only change: every cell and every layer below M1 as in the routed A0 slice

[frozen]
start = "build/rf_slice/final/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0"]
reason = "B0 rewires twelve spare NOR2 gates of the A0 slice and adds, moves or resizes no cell"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
