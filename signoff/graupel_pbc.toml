include = "signoff/graupel_pbc.limits.toml"
design = "designs/graupel_pbc.json"
# Eight slices and about 39,000 top cells, flat: every tool gets three times
# its time-out
patience = 3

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
model = ["rtl/models/pbc_tb_pkg.sv", "rtl/models/fakeram_256x64.sv"]

# HAND-OFF VIEWS
# The committed LEF and Liberty views that integration takes, against the
# ones that make handoff has just written from the final database
[[rebuilt]]
committed = "views/graupel_pbc/*.lib"
built = "build/handoff/graupel_pbc/*.lib"

[[rebuilt]]
committed = "views/graupel_pbc/graupel_pbc.lef"
built = "build/handoff/graupel_pbc/graupel_pbc.lef"

# POWER SOURCES
# One 50 um bump array centred on the die, VDD and VSS alternating in both
# directions, every site a supply bump. Each pad feeds the M9 straps of its
# rail that it covers, at five points along each. Written by
# flow/bump_sources.py from the top's power grid
# (build/flow/graupel_pbc/4_power.odb).
[power]
sources.VDD = [
    ["M9", 6.798, 11.880], ["M9", 6.798, 15.880], ["M9", 6.798, 19.880], ["M9", 6.798, 23.880], ["M9", 6.798, 27.880],
    ["M9", 6.798, 111.880], ["M9", 6.798, 115.880], ["M9", 6.798, 119.880], ["M9", 6.798, 123.880], ["M9", 6.798, 127.880],
    ["M9", 6.798, 211.880], ["M9", 6.798, 215.880], ["M9", 6.798, 219.880], ["M9", 6.798, 223.880], ["M9", 6.798, 227.880],
    ["M9", 13.048, 11.880], ["M9", 13.048, 15.880], ["M9", 13.048, 19.880], ["M9", 13.048, 23.880], ["M9", 13.048, 27.880],
    ["M9", 13.048, 111.880], ["M9", 13.048, 115.880], ["M9", 13.048, 119.880], ["M9", 13.048, 123.880], ["M9", 13.048, 127.880],
    ["M9", 13.048, 211.880], ["M9", 13.048, 215.880], ["M9", 13.048, 219.880], ["M9", 13.048, 223.880], ["M9", 13.048, 227.880],
    ["M9", 56.798, 61.880], ["M9", 56.798, 65.880], ["M9", 56.798, 69.880], ["M9", 56.798, 73.880], ["M9", 56.798, 77.880],
    ["M9", 56.798, 161.880], ["M9", 56.798, 165.880], ["M9", 56.798, 169.880], ["M9", 56.798, 173.880], ["M9", 56.798, 177.880],
    ["M9", 63.048, 61.880], ["M9", 63.048, 65.880], ["M9", 63.048, 69.880], ["M9", 63.048, 73.880], ["M9", 63.048, 77.880],
    ["M9", 63.048, 161.880], ["M9", 63.048, 165.880], ["M9", 63.048, 169.880], ["M9", 63.048, 173.880], ["M9", 63.048, 177.880],
    ["M9", 106.798, 11.880], ["M9", 106.798, 15.880], ["M9", 106.798, 19.880], ["M9", 106.798, 23.880], ["M9", 106.798, 27.880],
    ["M9", 106.798, 111.880], ["M9", 106.798, 115.880], ["M9", 106.798, 119.880], ["M9", 106.798, 123.880], ["M9", 106.798, 127.880],
    ["M9", 106.798, 211.880], ["M9", 106.798, 215.880], ["M9", 106.798, 219.880], ["M9", 106.798, 223.880], ["M9", 106.798, 227.880],
    ["M9", 113.048, 11.880], ["M9", 113.048, 15.880], ["M9", 113.048, 19.880], ["M9", 113.048, 23.880], ["M9", 113.048, 27.880],
    ["M9", 113.048, 111.880], ["M9", 113.048, 115.880], ["M9", 113.048, 119.880], ["M9", 113.048, 123.880], ["M9", 113.048, 127.880],
    ["M9", 113.048, 211.880], ["M9", 113.048, 215.880], ["M9", 113.048, 219.880], ["M9", 113.048, 223.880], ["M9", 113.048, 227.880],
    ["M9", 156.798, 61.880], ["M9", 156.798, 65.880], ["M9", 156.798, 69.880], ["M9", 156.798, 73.880], ["M9", 156.798, 77.880],
    ["M9", 156.798, 161.880], ["M9", 156.798, 165.880], ["M9", 156.798, 169.880], ["M9", 156.798, 173.880], ["M9", 156.798, 177.880],
    ["M9", 163.048, 61.880], ["M9", 163.048, 65.880], ["M9", 163.048, 69.880], ["M9", 163.048, 73.880], ["M9", 163.048, 77.880],
    ["M9", 163.048, 161.880], ["M9", 163.048, 165.880], ["M9", 163.048, 169.880], ["M9", 163.048, 173.880], ["M9", 163.048, 177.880],
    ["M9", 206.798, 11.880], ["M9", 206.798, 15.880], ["M9", 206.798, 19.880], ["M9", 206.798, 23.880], ["M9", 206.798, 27.880],
    ["M9", 206.798, 111.880], ["M9", 206.798, 115.880], ["M9", 206.798, 119.880], ["M9", 206.798, 123.880], ["M9", 206.798, 127.880],
    ["M9", 206.798, 211.880], ["M9", 206.798, 215.880], ["M9", 206.798, 219.880], ["M9", 206.798, 223.880], ["M9", 206.798, 227.880],
    ["M9", 213.048, 11.880], ["M9", 213.048, 15.880], ["M9", 213.048, 19.880], ["M9", 213.048, 23.880], ["M9", 213.048, 27.880],
    ["M9", 213.048, 111.880], ["M9", 213.048, 115.880], ["M9", 213.048, 119.880], ["M9", 213.048, 123.880], ["M9", 213.048, 127.880],
    ["M9", 213.048, 211.880], ["M9", 213.048, 215.880], ["M9", 213.048, 219.880], ["M9", 213.048, 223.880], ["M9", 213.048, 227.880],
    ["M9", 256.798, 61.880], ["M9", 256.798, 65.880], ["M9", 256.798, 69.880], ["M9", 256.798, 73.880], ["M9", 256.798, 77.880],
    ["M9", 256.798, 161.880], ["M9", 256.798, 165.880], ["M9", 256.798, 169.880], ["M9", 256.798, 173.880], ["M9", 256.798, 177.880],
    ["M9", 263.048, 61.880], ["M9", 263.048, 65.880], ["M9", 263.048, 69.880], ["M9", 263.048, 73.880], ["M9", 263.048, 77.880],
    ["M9", 263.048, 161.880], ["M9", 263.048, 165.880], ["M9", 263.048, 169.880], ["M9", 263.048, 173.880], ["M9", 263.048, 177.880],
    ["M9", 306.798, 11.880], ["M9", 306.798, 15.880], ["M9", 306.798, 19.880], ["M9", 306.798, 23.880], ["M9", 306.798, 27.880],
    ["M9", 306.798, 111.880], ["M9", 306.798, 115.880], ["M9", 306.798, 119.880], ["M9", 306.798, 123.880], ["M9", 306.798, 127.880],
    ["M9", 306.798, 211.880], ["M9", 306.798, 215.880], ["M9", 306.798, 219.880], ["M9", 306.798, 223.880], ["M9", 306.798, 227.880],
    ["M9", 313.048, 11.880], ["M9", 313.048, 15.880], ["M9", 313.048, 19.880], ["M9", 313.048, 23.880], ["M9", 313.048, 27.880],
    ["M9", 313.048, 111.880], ["M9", 313.048, 115.880], ["M9", 313.048, 119.880], ["M9", 313.048, 123.880], ["M9", 313.048, 127.880],
    ["M9", 313.048, 211.880], ["M9", 313.048, 215.880], ["M9", 313.048, 219.880], ["M9", 313.048, 223.880], ["M9", 313.048, 227.880],
    ["M9", 356.798, 61.880], ["M9", 356.798, 65.880], ["M9", 356.798, 69.880], ["M9", 356.798, 73.880], ["M9", 356.798, 77.880],
    ["M9", 356.798, 161.880], ["M9", 356.798, 165.880], ["M9", 356.798, 169.880], ["M9", 356.798, 173.880], ["M9", 356.798, 177.880],
    ["M9", 363.048, 61.880], ["M9", 363.048, 65.880], ["M9", 363.048, 69.880], ["M9", 363.048, 73.880], ["M9", 363.048, 77.880],
    ["M9", 363.048, 161.880], ["M9", 363.048, 165.880], ["M9", 363.048, 169.880], ["M9", 363.048, 173.880], ["M9", 363.048, 177.880],
    ["M9", 406.798, 11.880], ["M9", 406.798, 15.880], ["M9", 406.798, 19.880], ["M9", 406.798, 23.880], ["M9", 406.798, 27.880],
    ["M9", 406.798, 111.880], ["M9", 406.798, 115.880], ["M9", 406.798, 119.880], ["M9", 406.798, 123.880], ["M9", 406.798, 127.880],
    ["M9", 406.798, 211.880], ["M9", 406.798, 215.880], ["M9", 406.798, 219.880], ["M9", 406.798, 223.880], ["M9", 406.798, 227.880],
    ["M9", 413.048, 11.880], ["M9", 413.048, 15.880], ["M9", 413.048, 19.880], ["M9", 413.048, 23.880], ["M9", 413.048, 27.880],
    ["M9", 413.048, 111.880], ["M9", 413.048, 115.880], ["M9", 413.048, 119.880], ["M9", 413.048, 123.880], ["M9", 413.048, 127.880],
    ["M9", 413.048, 211.880], ["M9", 413.048, 215.880], ["M9", 413.048, 219.880], ["M9", 413.048, 223.880], ["M9", 413.048, 227.880],
    ["M9", 456.798, 61.880], ["M9", 456.798, 65.880], ["M9", 456.798, 69.880], ["M9", 456.798, 73.880], ["M9", 456.798, 77.880],
    ["M9", 456.798, 161.880], ["M9", 456.798, 165.880], ["M9", 456.798, 169.880], ["M9", 456.798, 173.880], ["M9", 456.798, 177.880],
    ["M9", 463.048, 61.880], ["M9", 463.048, 65.880], ["M9", 463.048, 69.880], ["M9", 463.048, 73.880], ["M9", 463.048, 77.880],
    ["M9", 463.048, 161.880], ["M9", 463.048, 165.880], ["M9", 463.048, 169.880], ["M9", 463.048, 173.880], ["M9", 463.048, 177.880],
]
sources.VSS = [
    ["M9", 3.673, 61.880], ["M9", 3.673, 65.880], ["M9", 3.673, 69.880], ["M9", 3.673, 73.880], ["M9", 3.673, 77.880],
    ["M9", 3.673, 161.880], ["M9", 3.673, 165.880], ["M9", 3.673, 169.880], ["M9", 3.673, 173.880], ["M9", 3.673, 177.880],
    ["M9", 9.923, 61.880], ["M9", 9.923, 65.880], ["M9", 9.923, 69.880], ["M9", 9.923, 73.880], ["M9", 9.923, 77.880],
    ["M9", 9.923, 161.880], ["M9", 9.923, 165.880], ["M9", 9.923, 169.880], ["M9", 9.923, 173.880], ["M9", 9.923, 177.880],
    ["M9", 53.673, 11.880], ["M9", 53.673, 15.880], ["M9", 53.673, 19.880], ["M9", 53.673, 23.880], ["M9", 53.673, 27.880],
    ["M9", 53.673, 111.880], ["M9", 53.673, 115.880], ["M9", 53.673, 119.880], ["M9", 53.673, 123.880], ["M9", 53.673, 127.880],
    ["M9", 53.673, 211.880], ["M9", 53.673, 215.880], ["M9", 53.673, 219.880], ["M9", 53.673, 223.880], ["M9", 53.673, 227.880],
    ["M9", 59.923, 11.880], ["M9", 59.923, 15.880], ["M9", 59.923, 19.880], ["M9", 59.923, 23.880], ["M9", 59.923, 27.880],
    ["M9", 59.923, 111.880], ["M9", 59.923, 115.880], ["M9", 59.923, 119.880], ["M9", 59.923, 123.880], ["M9", 59.923, 127.880],
    ["M9", 59.923, 211.880], ["M9", 59.923, 215.880], ["M9", 59.923, 219.880], ["M9", 59.923, 223.880], ["M9", 59.923, 227.880],
    ["M9", 103.673, 61.880], ["M9", 103.673, 65.880], ["M9", 103.673, 69.880], ["M9", 103.673, 73.880], ["M9", 103.673, 77.880],
    ["M9", 103.673, 161.880], ["M9", 103.673, 165.880], ["M9", 103.673, 169.880], ["M9", 103.673, 173.880], ["M9", 103.673, 177.880],
    ["M9", 109.923, 61.880], ["M9", 109.923, 65.880], ["M9", 109.923, 69.880], ["M9", 109.923, 73.880], ["M9", 109.923, 77.880],
    ["M9", 109.923, 161.880], ["M9", 109.923, 165.880], ["M9", 109.923, 169.880], ["M9", 109.923, 173.880], ["M9", 109.923, 177.880],
    ["M9", 153.673, 11.880], ["M9", 153.673, 15.880], ["M9", 153.673, 19.880], ["M9", 153.673, 23.880], ["M9", 153.673, 27.880],
    ["M9", 153.673, 111.880], ["M9", 153.673, 115.880], ["M9", 153.673, 119.880], ["M9", 153.673, 123.880], ["M9", 153.673, 127.880],
    ["M9", 153.673, 211.880], ["M9", 153.673, 215.880], ["M9", 153.673, 219.880], ["M9", 153.673, 223.880], ["M9", 153.673, 227.880],
    ["M9", 159.923, 11.880], ["M9", 159.923, 15.880], ["M9", 159.923, 19.880], ["M9", 159.923, 23.880], ["M9", 159.923, 27.880],
    ["M9", 159.923, 111.880], ["M9", 159.923, 115.880], ["M9", 159.923, 119.880], ["M9", 159.923, 123.880], ["M9", 159.923, 127.880],
    ["M9", 159.923, 211.880], ["M9", 159.923, 215.880], ["M9", 159.923, 219.880], ["M9", 159.923, 223.880], ["M9", 159.923, 227.880],
    ["M9", 203.673, 61.880], ["M9", 203.673, 65.880], ["M9", 203.673, 69.880], ["M9", 203.673, 73.880], ["M9", 203.673, 77.880],
    ["M9", 203.673, 161.880], ["M9", 203.673, 165.880], ["M9", 203.673, 169.880], ["M9", 203.673, 173.880], ["M9", 203.673, 177.880],
    ["M9", 209.923, 61.880], ["M9", 209.923, 65.880], ["M9", 209.923, 69.880], ["M9", 209.923, 73.880], ["M9", 209.923, 77.880],
    ["M9", 209.923, 161.880], ["M9", 209.923, 165.880], ["M9", 209.923, 169.880], ["M9", 209.923, 173.880], ["M9", 209.923, 177.880],
    ["M9", 253.673, 11.880], ["M9", 253.673, 15.880], ["M9", 253.673, 19.880], ["M9", 253.673, 23.880], ["M9", 253.673, 27.880],
    ["M9", 253.673, 111.880], ["M9", 253.673, 115.880], ["M9", 253.673, 119.880], ["M9", 253.673, 123.880], ["M9", 253.673, 127.880],
    ["M9", 253.673, 211.880], ["M9", 253.673, 215.880], ["M9", 253.673, 219.880], ["M9", 253.673, 223.880], ["M9", 253.673, 227.880],
    ["M9", 259.923, 11.880], ["M9", 259.923, 15.880], ["M9", 259.923, 19.880], ["M9", 259.923, 23.880], ["M9", 259.923, 27.880],
    ["M9", 259.923, 111.880], ["M9", 259.923, 115.880], ["M9", 259.923, 119.880], ["M9", 259.923, 123.880], ["M9", 259.923, 127.880],
    ["M9", 259.923, 211.880], ["M9", 259.923, 215.880], ["M9", 259.923, 219.880], ["M9", 259.923, 223.880], ["M9", 259.923, 227.880],
    ["M9", 303.673, 61.880], ["M9", 303.673, 65.880], ["M9", 303.673, 69.880], ["M9", 303.673, 73.880], ["M9", 303.673, 77.880],
    ["M9", 303.673, 161.880], ["M9", 303.673, 165.880], ["M9", 303.673, 169.880], ["M9", 303.673, 173.880], ["M9", 303.673, 177.880],
    ["M9", 309.923, 61.880], ["M9", 309.923, 65.880], ["M9", 309.923, 69.880], ["M9", 309.923, 73.880], ["M9", 309.923, 77.880],
    ["M9", 309.923, 161.880], ["M9", 309.923, 165.880], ["M9", 309.923, 169.880], ["M9", 309.923, 173.880], ["M9", 309.923, 177.880],
    ["M9", 353.673, 11.880], ["M9", 353.673, 15.880], ["M9", 353.673, 19.880], ["M9", 353.673, 23.880], ["M9", 353.673, 27.880],
    ["M9", 353.673, 111.880], ["M9", 353.673, 115.880], ["M9", 353.673, 119.880], ["M9", 353.673, 123.880], ["M9", 353.673, 127.880],
    ["M9", 353.673, 211.880], ["M9", 353.673, 215.880], ["M9", 353.673, 219.880], ["M9", 353.673, 223.880], ["M9", 353.673, 227.880],
    ["M9", 359.923, 11.880], ["M9", 359.923, 15.880], ["M9", 359.923, 19.880], ["M9", 359.923, 23.880], ["M9", 359.923, 27.880],
    ["M9", 359.923, 111.880], ["M9", 359.923, 115.880], ["M9", 359.923, 119.880], ["M9", 359.923, 123.880], ["M9", 359.923, 127.880],
    ["M9", 359.923, 211.880], ["M9", 359.923, 215.880], ["M9", 359.923, 219.880], ["M9", 359.923, 223.880], ["M9", 359.923, 227.880],
    ["M9", 403.673, 61.880], ["M9", 403.673, 65.880], ["M9", 403.673, 69.880], ["M9", 403.673, 73.880], ["M9", 403.673, 77.880],
    ["M9", 403.673, 161.880], ["M9", 403.673, 165.880], ["M9", 403.673, 169.880], ["M9", 403.673, 173.880], ["M9", 403.673, 177.880],
    ["M9", 409.923, 61.880], ["M9", 409.923, 65.880], ["M9", 409.923, 69.880], ["M9", 409.923, 73.880], ["M9", 409.923, 77.880],
    ["M9", 409.923, 161.880], ["M9", 409.923, 165.880], ["M9", 409.923, 169.880], ["M9", 409.923, 173.880], ["M9", 409.923, 177.880],
    ["M9", 453.673, 11.880], ["M9", 453.673, 15.880], ["M9", 453.673, 19.880], ["M9", 453.673, 23.880], ["M9", 453.673, 27.880],
    ["M9", 453.673, 111.880], ["M9", 453.673, 115.880], ["M9", 453.673, 119.880], ["M9", 453.673, 123.880], ["M9", 453.673, 127.880],
    ["M9", 453.673, 211.880], ["M9", 453.673, 215.880], ["M9", 453.673, 219.880], ["M9", 453.673, 223.880], ["M9", 453.673, 227.880],
    ["M9", 459.923, 11.880], ["M9", 459.923, 15.880], ["M9", 459.923, 19.880], ["M9", 459.923, 23.880], ["M9", 459.923, 27.880],
    ["M9", 459.923, 111.880], ["M9", 459.923, 115.880], ["M9", 459.923, 119.880], ["M9", 459.923, 123.880], ["M9", 459.923, 127.880],
    ["M9", 459.923, 211.880], ["M9", 459.923, 215.880], ["M9", 459.923, 219.880], ["M9", 459.923, 223.880], ["M9", 459.923, 227.880],
]

# COVERAGE
[[coverage.exclude]]
module = "pbc_core_ctl"
text = ["default: state_next = CLOSED;"]
reason = "state is reset to CLOSED and loads only state_next, which the case items keep at the six named codes, so codes 6 and 7 never occur; the scan chains that could load them are stitched after synthesis"

# DIE AREA GOAL
# The outline set at RTL freeze from the first synthesis count (466.56 x 239.76 um).
[[goal]]
figure = "die_area_um2"
max = 111863

# SCAN
[[inserted]]
hold = { scan_enable = 0, scan_mode = 0, "pbc_slice/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by placement after synthesis. The stitcher also moves each slice scan_in pin from its port onto a lockup latch, and with scan_enable low the slice reads that pin only at unselected SI inputs, which the slice level proves against its RTL"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches that the scan stitcher puts on the launching side of every chain crossing between clocks and into a slice, to hold the shifted bit for half a shift period"

[[allow]]
what = "constant_output"
names = ["axi*_awaddr[0]", "axi*_awaddr[1]", "axi*_awaddr[2]"]
reason = "every write is a single 64-bit beat, so the byte address is 8-byte aligned and its low three bits are zero"

[[allow]]
what = "constant_output"
names = ["axi*_bready"]
reason = "each AXI master takes every write response as it arrives, also during a power-on reset, so bready is held high"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so APB byte address bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["axi*_bresp[0]"]
reason = "OKAY and EXOKAY differ only in bresp bit 0 and both count as success, so only bit 1 (SLVERR or DECERR) is read"

[[allow]]
what = "unread_input"
names = [
    "patch_data[18]", "patch_data[19]", "patch_data[20]", "patch_data[21]", "patch_data[22]", "patch_data[23]",
    "patch_data[24]", "patch_data[25]", "patch_data[26]", "patch_data[27]", "patch_data[28]", "patch_data[29]",
    "patch_data[30]", "patch_data[31]", "patch_data[52]", "patch_data[53]", "patch_data[54]", "patch_data[55]",
    "patch_data[56]", "patch_data[57]", "patch_data[58]", "patch_data[59]", "patch_data[60]", "patch_data[61]",
    "patch_data[62]", "patch_data[63]", "patch_data[88]", "patch_data[89]", "patch_data[90]", "patch_data[91]",
    "patch_data[92]", "patch_data[93]", "patch_data[94]", "patch_data[95]", "patch_data[96]", "patch_data[97]",
    "patch_data[98]", "patch_data[99]", "patch_data[100]", "patch_data[101]", "patch_data[102]", "patch_data[103]",
    "patch_data[104]", "patch_data[105]", "patch_data[106]", "patch_data[107]", "patch_data[108]", "patch_data[109]",
    "patch_data[110]", "patch_data[111]", "patch_data[112]", "patch_data[113]", "patch_data[114]", "patch_data[115]",
    "patch_data[116]", "patch_data[117]", "patch_data[118]", "patch_data[119]", "patch_data[120]", "patch_data[121]",
    "patch_data[122]", "patch_data[123]", "patch_data[124]", "patch_data[125]", "patch_data[126]", "patch_data[127]",
]
reason = "reserved bits 31:18, 63:52 and 127:88 of the patch record, which the front end drives to zero and the input register does not read"

# RESETS
# The reset synchronizers are bypassed in scan_mode, so these entries are
# limited to the modes that hold scan_mode low. Shift is not searched.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_core.stage1_reg"]
modes = ["func"]
reason = "core reset port, asserted and released through the two-stage pbc_reset_sync into clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset_apb.stage1_reg"]
modes = ["func"]
reason = "APB reset port, asserted and released through the two-stage pbc_reset_sync into pclk"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_reset_tap.stage1_reg"]
modes = ["func"]
reason = "TAP reset port, asserted and released through the two-stage pbc_reset_sync into tck"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn", "trst_n"]
to = ["u_reset_core.stage1_reg", "u_reset_apb.stage1_reg", "u_reset_tap.stage1_reg"]
modes = ["bist", "tap"]
reason = "BIST and TAP modes hold scan_mode low, so each reset port still enters its domain only through its pbc_reset_sync as in func"

# LEVELS INTO ANOTHER CLOCK
[[crossing]]
scheme = "synchroniser"
from = ["presetn"]
to = ["u_sync_presetn.stage1_reg"]
stages = 2
reason = "presetn is seen in clk as a level through pbc_sync, only to detect a power-on reset (rst_n and presetn asserted together)"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_ctl.status_phase[*]_reg"]
stages = 2
reason = "the three bits of the status phase (configuration loaded, frame open, core busy) are clk registers, each read in pclk through its own pbc_sync. The phase changes one bit per clk edge, and the 1,000 ps clk to pclk max delay keeps the bits within one clk period of each other, so pclk decodes a state of the core's sequence for STATUS and the command checks"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_ctl.done_reg"]
stages = 2
reason = "BIST done is a clk register level read in tck through pbc_sync"

# FOUR-PHASE HANDSHAKES
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.config_request_reg", "u_core_ctl.config_acknowledge_reg"]
stages = 2
reason = "request and acknowledge of the command and configuration transfer from pclk to clk, each a register level through pbc_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_ctl.flush_done_request_reg", "u_core_ctl.overflow_request_reg", "u_core_ctl.cmd_error_request_reg", "u_core_ctl.blocks_request_reg", "g_axi[*].u_axi.error_request_reg", "u_apb_regs.flush_done_acknowledge_reg", "u_apb_regs.overflow_acknowledge_reg", "u_apb_regs.cmd_error_acknowledge_reg", "u_apb_regs.blocks_acknowledge_reg", "u_apb_regs.g_axi_error[*].u_receive.acknowledge_reg"]
stages = 2
reason = "requests and acknowledges of the event handshakes from clk to pclk (FLUSH_DONE, OVERFLOW, CMD_ERROR, the BLOCKS_USED snapshot and the four AXI error events), each a register level through pbc_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_ctl.start_request_reg", "u_mbist_ctl.start_acknowledge_reg"]
stages = 2
reason = "request and acknowledge of the BIST start handshake from tck to clk, each a register level through pbc_sync"

# DATA HELD UNDER A HANDSHAKE
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.config_data[*]_reg"]
reason = "commands, TILES, BUFFER_BASE, DIR_BASE and BUFFER_LIMIT are loaded into config_data on the launch of the request and held until the next launch, which waits for the acknowledge to fall. The core reads them only on the event pulse from the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_ctl.blocks_hold[*]_reg"]
to = ["u_apb_regs.blocks_used[*]_reg"]
reason = "the BLOCKS_USED snapshot is loaded on the launch of its request and held until the next launch. BLOCKS_USED in pclk loads it only on the event pulse from the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_ctl.fail[*]_reg"]
to = ["u_tap.data_shift[*]_reg"]
reason = "the 40 fail bits change only at the end of a BIST run, one cycle before done rises, and reach MBIST_STATUS ANDed with the synchronized done"

# OWN CHECKS ON BAD INPUTS
# Flat timing, func at the slow corner, with the root buffer of the slice netlist's clk tree a delay cell (HB1xp67)
[[fault]]
name = "weak_slice_clock"
build = "python3 tests/faults/weak_slice_clock.py"
command = "make flat-spef && make flat-timing flat_modes=func flat_corners=slow"
says = "FLAT result func slow: FAIL"
needs = ["build/flow/pbc_slice/6_final.odb", "build/flow/pbc_slice/6_final.v", "build/flow/graupel_pbc/6_final.odb", "build/flow/graupel_pbc/6_final.v"]
release = true

# Flat timing, shift at the fast corner, with the clock pin of a register behind a clock gate tied low
[[fault]]
name = "unclocked_register"
build = "python3 tests/faults/unclocked_register.py"
command = "make flat-spef && make flat-timing flat_modes=shift flat_corners=fast"
says = "unclocked register and latch clock pins: 1 of"
needs = ["build/flow/pbc_slice/6_final.odb", "build/flow/pbc_slice/6_final.v", "build/flow/graupel_pbc/6_final.odb", "build/flow/graupel_pbc/6_final.v"]
release = true

# Level figures on a top database with slice 1 moved 5.4 um east, leaving channels of 5.4 and 16.2 um
[[fault]]
name = "slice_off_pitch"
build = "openroad -no_init -threads 1 -python -exit tests/faults/move_slice.py"
command = "make level-figures"
says = "LEVEL result: FAIL"
needs = ["build/flow/pbc_slice/6_final.odb", "build/flow/graupel_pbc/6_final.odb"]
