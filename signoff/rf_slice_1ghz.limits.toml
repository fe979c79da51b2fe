# Lane slice, 1 GHz grade: the grade's limits for the hardened partition.
# Everything but the core clock is as in the 900 MHz limits. Port budgets of the
# partition follow the top's and are derived by the project.

kind = "block"
kit = "asap7"
cells = 48000                     # twice the 24,000-cell estimate

[limits]
ir_drop_pct = 1.0                 # the slice's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000                 # 1 GHz grade
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                  # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.030]

# Same outline as the 900 MHz slice: 158.544 x 64.800 um

[[goal]]
figure = "die_area_um2"
max = 10274
