include = "signoff/graupel_pbc.limits.toml"
design = "designs/graupel_pbc.json"

[files]
synth = "build/flow/graupel_pbc/1_synth.v"
odb = "build/flow/graupel_pbc/6_final.odb"
gds = "build/flow/graupel_pbc/6_final.gds"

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
[[macro]]
name = "pbc_slice"
lef = "build/flow/pbc_slice/pbc_slice.lef"
gds = "build/flow/pbc_slice/6_final.gds"
lib = { slow = "build/flow/pbc_slice/pbc_slice_slow.lib", typical = "build/flow/pbc_slice/pbc_slice_typ.lib", fast = "build/flow/pbc_slice/pbc_slice_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/pbc_tb_pkg.sv", "rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"

# SCAN
[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by placement after synthesis"
