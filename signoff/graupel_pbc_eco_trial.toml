include = "signoff/graupel_pbc.limits.toml"
name = "graupel_pbc-eco_trial"
design = "designs/graupel_pbc.json"
# Eight slices and about 39,000 top cells, flat: every tool gets three times
# its time-out
patience = 3

# The metal-only ECO trial of tests/cases/metal_eco_trial on the release's
# final database (run record "Metal-only ECO trial"). The folders are those of
#   make eco-synth ECO_PATCH=tests/cases/metal_eco_trial/rtl.patch ECO_WORK=build/eco/trial/synth
#   make metal-eco CHANGES=tests/cases/metal_eco_trial/changes.txt ECO_OUT=build/eco/trial/graupel_pbc
# and -D moves them. The RTL, its bench and design.json stay the release's,
# so the checks that read them judge the release and not the trial.
[vars]
eco = "build/eco/trial"
release = "build/flow"

[files]
synth = "$eco/synth/project/build/flow/graupel_pbc/1_synth.v"
odb = "$eco/graupel_pbc/6_final.odb"
gds = "$eco/graupel_pbc/6_final.gds"

# Only metal and vias may differ from the release's final database
[frozen]
start = "$release/graupel_pbc/6_final.odb"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change: spare cells that the release placed are wired in, and revision bits move between the tie cells of their pairs"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/graupel_pbc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/graupel_pbc.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/graupel_pbc.bist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/graupel_pbc.tap.sdc"]

# HARDENED SLICE AND MEMORIES
# The slice is the release's own, unchanged by the trial
[[macro]]
name = "pbc_slice"
lef = "$release/pbc_slice/pbc_slice.lef"
gds = "$release/pbc_slice/6_final.gds"
lib = { slow = "$release/pbc_slice/pbc_slice_slow.lib", typical = "$release/pbc_slice/pbc_slice_typ.lib", fast = "$release/pbc_slice/pbc_slice_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/pbc_tb_pkg.sv", "rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/pbc_tb_pkg.sv", "rtl/models/fakeram_256x64.sv"]

# DIE AREA GOAL
# The release's outline, which the frozen check holds
[[goal]]
figure = "die_area_um2"
max = 111863

# SCAN
[[inserted]]
hold = { scan_enable = 0, scan_mode = 0, "pbc_slice/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by placement after synthesis. The stitcher also moves each slice scan_in pin from its port onto a lockup latch, and with scan_enable low the slice reads that pin only at unselected SI inputs, which the slice level proves against its RTL"
