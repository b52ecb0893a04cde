include = "signoff/pbc_slice.limits.toml"
design = "designs/pbc_slice.json"

[files]
synth = "build/flow/pbc_slice/1_synth.v"
odb = "build/flow/pbc_slice/6_final.odb"
gds = "build/flow/pbc_slice/6_final.gds"

# PORT BUDGETS
# The top registers every lane beside the slice, so each port is one
# flop-to-flop wire: the outside takes 60% of the period.
[[timing.port]]
name = ["scan_*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pbc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pbc_slice.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/pbc_slice.bist.sdc"]

# MEMORIES
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/pbc_tb_pkg.sv", "rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/pbc_tb_pkg.sv", "rtl/models/fakeram_256x64.sv"]

# HAND-OFF VIEWS
# The committed LEF and Liberty views that integration takes, against the
# ones that make handoff has just written from the final database
[[rebuilt]]
committed = "views/pbc_slice/*.lib"
built = "build/handoff/pbc_slice/*.lib"

[[rebuilt]]
committed = "views/pbc_slice/pbc_slice.lef"
built = "build/handoff/pbc_slice/pbc_slice.lef"

# DIE AREA GOAL
# The outline set at RTL freeze from the first synthesis count (103.68 x 87.48 um).
[[goal]]
figure = "die_area_um2"
max = 9070

# SCAN
[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by placement after synthesis"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_segment*_out"]
reason = "DLLx1 lockup latch that the scan stitcher puts at the end of each slice segment, on the launching side of the crossing into the top's chain, to hold the shifted bit for half a shift period"

# OWN CHECKS ON BAD INPUTS
# Scan shift simulation on a final database whose middle flop of segment 1 has its SI taken off the chain
[[fault]]
name = "open_scan_input"
build = "openroad -no_init -threads 1 -python -exit tests/faults/open_scan_input.py pbc_slice 1"
command = "python3 scripts/scan_shift_sim.py pbc_slice"
says = "SCAN SHIFT FAIL 1 of 2 chains"
needs = ["build/flow/pbc_slice/6_final.odb"]
release = true

# March C- through the TAP with bit 13 of row 42 stuck at 1 in every register file
[[fault]]
name = "regfile_stuck_bit"
patch = "tests/faults/regfile_stuck_bit.patch"
fails = "bench:run/test=tap_bist"
