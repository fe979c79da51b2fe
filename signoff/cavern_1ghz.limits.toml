# Cavern-RF top level, 1 GHz grade: the grade's limits.
# The core's neighbours run on the same clock in this grade, so each core-clock
# port budget keeps its share of the period (0.9 of the 900 MHz figure). The ring,
# scan shift, uncertainty and everything else are as in the 900 MHz limits.

kind = "block"
kit = "asap7"
cells = 34000                     # twice the 17,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 2.0                 # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks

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

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0                  # 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.030]

# Port budgets, functional mode

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.549]

[[timing.port]]
name = ["wb_*", "sbr_*", "dsp_*"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["opd_*", "iss_*"]
modes = ["func"]
output_ns = [0.0, 0.549]

[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.549]

# Port budgets, scan shift

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads, every mode

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput: share of fitting pairs that dual-issue in the workload run

[[goal]]
figure = "bench_dual_issue_pct"
min = 100

# Same outline as the 900 MHz top: 723.168 x 149.040 um

[[goal]]
figure = "die_area_um2"
max = 107781
