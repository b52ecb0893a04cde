# Graupel-PBC slice: the specification's limits
kind = "block"
kit = "asap7"
cells = 50000                      # ceiling: twice the planned 25,000 cells

# SCAN SHIFT: clk is the 100 MHz shift clock
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# FUNCTIONAL AND BIST: 1.0 GHz
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.030]

[limits]
ir_drop_pct = 0.6                  # 3% at 1.25x power, shared 0.6 slice / 1.8 top, at the workload's power

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.5  # two-port SRAM estimate
macro_mw.fakeram_256x64 = 3.0      # single-port SRAM estimate

[[goal]]
figure = "die_area_um2"
max = 9160                           # outline at RTL freeze, 103.68 x 87.48 um (1.19:1) for 53% utilization, plus 1%
