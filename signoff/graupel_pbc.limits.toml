# Graupel-PBC top: the specification's limits
kind = "block"
kit = "asap7"
cells = 32000                      # ceiling: twice the planned 16,000 cells of the top's own logic

# SCAN SHIFT: one 100 MHz tester clock on all three clock ports
[[timing.clock]]
name = ["clk", "pclk", "tck"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# FUNCTIONAL, BIST AND TAP
[[timing.clock]]
name = "clk"
modes = ["func", "bist", "tap"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func", "bist", "tap"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "tck"
modes = ["func", "bist", "tap"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.030]

# PORT BUDGETS
[[timing.port]]
name = ["scan_*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]              # every port is tester-driven in shift
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["patch_*"]
modes = ["func", "bist", "tap"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["axi*"]
modes = ["func", "bist", "tap"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["apb_*"]
modes = ["func", "bist", "tap"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "bist", "tap"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 1.8                  # 3% at 1.25x power, shared 0.6 slice / 1.8 top, at the workload's power

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# THROUGHPUT
[[goal]]
figure = "bench_entries_per_cycle"
min = 7.6                          # eight slices at one entry per cycle, 95% over the sustained workload

[[goal]]
figure = "bench_code_bits_mean"
min = 27.5                         # the workload runs at the 28-bit design point
max = 28.0

[[goal]]
figure = "die_area_um2"
max = 113000                         # outline at RTL freeze, 466.56 x 239.76 um (1.95:1, channels 10.8 um), plus 1%
