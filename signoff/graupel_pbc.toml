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

# POWER SOURCES
# Bumps at 50 um pitch per rail on the M9 straps, fifteen feed points under
# each bump's pad. Written by flow/bump_sources.py from the top's power grid
# (build/flow/graupel_pbc/4_power.odb).
[power]
sources.VDD = [
    ["M9", 36.080, 18.071], ["M9", 36.080, 22.071], ["M9", 36.080, 26.071], ["M9", 36.080, 30.071], ["M9", 36.080, 34.071],
    ["M9", 36.080, 68.071], ["M9", 36.080, 72.071], ["M9", 36.080, 76.071], ["M9", 36.080, 80.071], ["M9", 36.080, 84.071],
    ["M9", 36.080, 118.071], ["M9", 36.080, 122.071], ["M9", 36.080, 126.071], ["M9", 36.080, 130.071], ["M9", 36.080, 134.071],
    ["M9", 36.080, 168.071], ["M9", 36.080, 172.071], ["M9", 36.080, 176.071], ["M9", 36.080, 180.071], ["M9", 36.080, 184.071],
    ["M9", 36.080, 218.071], ["M9", 36.080, 222.071], ["M9", 36.080, 226.071], ["M9", 36.080, 230.071], ["M9", 36.080, 234.071],
    ["M9", 38.080, 18.071], ["M9", 38.080, 22.071], ["M9", 38.080, 26.071], ["M9", 38.080, 30.071], ["M9", 38.080, 34.071],
    ["M9", 38.080, 68.071], ["M9", 38.080, 72.071], ["M9", 38.080, 76.071], ["M9", 38.080, 80.071], ["M9", 38.080, 84.071],
    ["M9", 38.080, 118.071], ["M9", 38.080, 122.071], ["M9", 38.080, 126.071], ["M9", 38.080, 130.071], ["M9", 38.080, 134.071],
    ["M9", 38.080, 168.071], ["M9", 38.080, 172.071], ["M9", 38.080, 176.071], ["M9", 38.080, 180.071], ["M9", 38.080, 184.071],
    ["M9", 38.080, 218.071], ["M9", 38.080, 222.071], ["M9", 38.080, 226.071], ["M9", 38.080, 230.071], ["M9", 38.080, 234.071],
    ["M9", 40.080, 18.071], ["M9", 40.080, 22.071], ["M9", 40.080, 26.071], ["M9", 40.080, 30.071], ["M9", 40.080, 34.071],
    ["M9", 40.080, 68.071], ["M9", 40.080, 72.071], ["M9", 40.080, 76.071], ["M9", 40.080, 80.071], ["M9", 40.080, 84.071],
    ["M9", 40.080, 118.071], ["M9", 40.080, 122.071], ["M9", 40.080, 126.071], ["M9", 40.080, 130.071], ["M9", 40.080, 134.071],
    ["M9", 40.080, 168.071], ["M9", 40.080, 172.071], ["M9", 40.080, 176.071], ["M9", 40.080, 180.071], ["M9", 40.080, 184.071],
    ["M9", 40.080, 218.071], ["M9", 40.080, 222.071], ["M9", 40.080, 226.071], ["M9", 40.080, 230.071], ["M9", 40.080, 234.071],
    ["M9", 86.080, 18.071], ["M9", 86.080, 22.071], ["M9", 86.080, 26.071], ["M9", 86.080, 30.071], ["M9", 86.080, 34.071],
    ["M9", 86.080, 68.071], ["M9", 86.080, 72.071], ["M9", 86.080, 76.071], ["M9", 86.080, 80.071], ["M9", 86.080, 84.071],
    ["M9", 86.080, 118.071], ["M9", 86.080, 122.071], ["M9", 86.080, 126.071], ["M9", 86.080, 130.071], ["M9", 86.080, 134.071],
    ["M9", 86.080, 168.071], ["M9", 86.080, 172.071], ["M9", 86.080, 176.071], ["M9", 86.080, 180.071], ["M9", 86.080, 184.071],
    ["M9", 86.080, 218.071], ["M9", 86.080, 222.071], ["M9", 86.080, 226.071], ["M9", 86.080, 230.071], ["M9", 86.080, 234.071],
    ["M9", 88.080, 18.071], ["M9", 88.080, 22.071], ["M9", 88.080, 26.071], ["M9", 88.080, 30.071], ["M9", 88.080, 34.071],
    ["M9", 88.080, 68.071], ["M9", 88.080, 72.071], ["M9", 88.080, 76.071], ["M9", 88.080, 80.071], ["M9", 88.080, 84.071],
    ["M9", 88.080, 118.071], ["M9", 88.080, 122.071], ["M9", 88.080, 126.071], ["M9", 88.080, 130.071], ["M9", 88.080, 134.071],
    ["M9", 88.080, 168.071], ["M9", 88.080, 172.071], ["M9", 88.080, 176.071], ["M9", 88.080, 180.071], ["M9", 88.080, 184.071],
    ["M9", 88.080, 218.071], ["M9", 88.080, 222.071], ["M9", 88.080, 226.071], ["M9", 88.080, 230.071], ["M9", 88.080, 234.071],
    ["M9", 90.080, 18.071], ["M9", 90.080, 22.071], ["M9", 90.080, 26.071], ["M9", 90.080, 30.071], ["M9", 90.080, 34.071],
    ["M9", 90.080, 68.071], ["M9", 90.080, 72.071], ["M9", 90.080, 76.071], ["M9", 90.080, 80.071], ["M9", 90.080, 84.071],
    ["M9", 90.080, 118.071], ["M9", 90.080, 122.071], ["M9", 90.080, 126.071], ["M9", 90.080, 130.071], ["M9", 90.080, 134.071],
    ["M9", 90.080, 168.071], ["M9", 90.080, 172.071], ["M9", 90.080, 176.071], ["M9", 90.080, 180.071], ["M9", 90.080, 184.071],
    ["M9", 90.080, 218.071], ["M9", 90.080, 222.071], ["M9", 90.080, 226.071], ["M9", 90.080, 230.071], ["M9", 90.080, 234.071],
    ["M9", 136.080, 18.071], ["M9", 136.080, 22.071], ["M9", 136.080, 26.071], ["M9", 136.080, 30.071], ["M9", 136.080, 34.071],
    ["M9", 136.080, 68.071], ["M9", 136.080, 72.071], ["M9", 136.080, 76.071], ["M9", 136.080, 80.071], ["M9", 136.080, 84.071],
    ["M9", 136.080, 118.071], ["M9", 136.080, 122.071], ["M9", 136.080, 126.071], ["M9", 136.080, 130.071], ["M9", 136.080, 134.071],
    ["M9", 136.080, 168.071], ["M9", 136.080, 172.071], ["M9", 136.080, 176.071], ["M9", 136.080, 180.071], ["M9", 136.080, 184.071],
    ["M9", 136.080, 218.071], ["M9", 136.080, 222.071], ["M9", 136.080, 226.071], ["M9", 136.080, 230.071], ["M9", 136.080, 234.071],
    ["M9", 138.080, 18.071], ["M9", 138.080, 22.071], ["M9", 138.080, 26.071], ["M9", 138.080, 30.071], ["M9", 138.080, 34.071],
    ["M9", 138.080, 68.071], ["M9", 138.080, 72.071], ["M9", 138.080, 76.071], ["M9", 138.080, 80.071], ["M9", 138.080, 84.071],
    ["M9", 138.080, 118.071], ["M9", 138.080, 122.071], ["M9", 138.080, 126.071], ["M9", 138.080, 130.071], ["M9", 138.080, 134.071],
    ["M9", 138.080, 168.071], ["M9", 138.080, 172.071], ["M9", 138.080, 176.071], ["M9", 138.080, 180.071], ["M9", 138.080, 184.071],
    ["M9", 138.080, 218.071], ["M9", 138.080, 222.071], ["M9", 138.080, 226.071], ["M9", 138.080, 230.071], ["M9", 138.080, 234.071],
    ["M9", 140.080, 18.071], ["M9", 140.080, 22.071], ["M9", 140.080, 26.071], ["M9", 140.080, 30.071], ["M9", 140.080, 34.071],
    ["M9", 140.080, 68.071], ["M9", 140.080, 72.071], ["M9", 140.080, 76.071], ["M9", 140.080, 80.071], ["M9", 140.080, 84.071],
    ["M9", 140.080, 118.071], ["M9", 140.080, 122.071], ["M9", 140.080, 126.071], ["M9", 140.080, 130.071], ["M9", 140.080, 134.071],
    ["M9", 140.080, 168.071], ["M9", 140.080, 172.071], ["M9", 140.080, 176.071], ["M9", 140.080, 180.071], ["M9", 140.080, 184.071],
    ["M9", 140.080, 218.071], ["M9", 140.080, 222.071], ["M9", 140.080, 226.071], ["M9", 140.080, 230.071], ["M9", 140.080, 234.071],
    ["M9", 186.080, 18.071], ["M9", 186.080, 22.071], ["M9", 186.080, 26.071], ["M9", 186.080, 30.071], ["M9", 186.080, 34.071],
    ["M9", 186.080, 68.071], ["M9", 186.080, 72.071], ["M9", 186.080, 76.071], ["M9", 186.080, 80.071], ["M9", 186.080, 84.071],
    ["M9", 186.080, 118.071], ["M9", 186.080, 122.071], ["M9", 186.080, 126.071], ["M9", 186.080, 130.071], ["M9", 186.080, 134.071],
    ["M9", 186.080, 168.071], ["M9", 186.080, 172.071], ["M9", 186.080, 176.071], ["M9", 186.080, 180.071], ["M9", 186.080, 184.071],
    ["M9", 186.080, 218.071], ["M9", 186.080, 222.071], ["M9", 186.080, 226.071], ["M9", 186.080, 230.071], ["M9", 186.080, 234.071],
    ["M9", 188.080, 18.071], ["M9", 188.080, 22.071], ["M9", 188.080, 26.071], ["M9", 188.080, 30.071], ["M9", 188.080, 34.071],
    ["M9", 188.080, 68.071], ["M9", 188.080, 72.071], ["M9", 188.080, 76.071], ["M9", 188.080, 80.071], ["M9", 188.080, 84.071],
    ["M9", 188.080, 118.071], ["M9", 188.080, 122.071], ["M9", 188.080, 126.071], ["M9", 188.080, 130.071], ["M9", 188.080, 134.071],
    ["M9", 188.080, 168.071], ["M9", 188.080, 172.071], ["M9", 188.080, 176.071], ["M9", 188.080, 180.071], ["M9", 188.080, 184.071],
    ["M9", 188.080, 218.071], ["M9", 188.080, 222.071], ["M9", 188.080, 226.071], ["M9", 188.080, 230.071], ["M9", 188.080, 234.071],
    ["M9", 190.080, 18.071], ["M9", 190.080, 22.071], ["M9", 190.080, 26.071], ["M9", 190.080, 30.071], ["M9", 190.080, 34.071],
    ["M9", 190.080, 68.071], ["M9", 190.080, 72.071], ["M9", 190.080, 76.071], ["M9", 190.080, 80.071], ["M9", 190.080, 84.071],
    ["M9", 190.080, 118.071], ["M9", 190.080, 122.071], ["M9", 190.080, 126.071], ["M9", 190.080, 130.071], ["M9", 190.080, 134.071],
    ["M9", 190.080, 168.071], ["M9", 190.080, 172.071], ["M9", 190.080, 176.071], ["M9", 190.080, 180.071], ["M9", 190.080, 184.071],
    ["M9", 190.080, 218.071], ["M9", 190.080, 222.071], ["M9", 190.080, 226.071], ["M9", 190.080, 230.071], ["M9", 190.080, 234.071],
    ["M9", 236.080, 18.071], ["M9", 236.080, 22.071], ["M9", 236.080, 26.071], ["M9", 236.080, 30.071], ["M9", 236.080, 34.071],
    ["M9", 236.080, 68.071], ["M9", 236.080, 72.071], ["M9", 236.080, 76.071], ["M9", 236.080, 80.071], ["M9", 236.080, 84.071],
    ["M9", 236.080, 118.071], ["M9", 236.080, 122.071], ["M9", 236.080, 126.071], ["M9", 236.080, 130.071], ["M9", 236.080, 134.071],
    ["M9", 236.080, 168.071], ["M9", 236.080, 172.071], ["M9", 236.080, 176.071], ["M9", 236.080, 180.071], ["M9", 236.080, 184.071],
    ["M9", 236.080, 218.071], ["M9", 236.080, 222.071], ["M9", 236.080, 226.071], ["M9", 236.080, 230.071], ["M9", 236.080, 234.071],
    ["M9", 238.080, 18.071], ["M9", 238.080, 22.071], ["M9", 238.080, 26.071], ["M9", 238.080, 30.071], ["M9", 238.080, 34.071],
    ["M9", 238.080, 68.071], ["M9", 238.080, 72.071], ["M9", 238.080, 76.071], ["M9", 238.080, 80.071], ["M9", 238.080, 84.071],
    ["M9", 238.080, 118.071], ["M9", 238.080, 122.071], ["M9", 238.080, 126.071], ["M9", 238.080, 130.071], ["M9", 238.080, 134.071],
    ["M9", 238.080, 168.071], ["M9", 238.080, 172.071], ["M9", 238.080, 176.071], ["M9", 238.080, 180.071], ["M9", 238.080, 184.071],
    ["M9", 238.080, 218.071], ["M9", 238.080, 222.071], ["M9", 238.080, 226.071], ["M9", 238.080, 230.071], ["M9", 238.080, 234.071],
    ["M9", 240.080, 18.071], ["M9", 240.080, 22.071], ["M9", 240.080, 26.071], ["M9", 240.080, 30.071], ["M9", 240.080, 34.071],
    ["M9", 240.080, 68.071], ["M9", 240.080, 72.071], ["M9", 240.080, 76.071], ["M9", 240.080, 80.071], ["M9", 240.080, 84.071],
    ["M9", 240.080, 118.071], ["M9", 240.080, 122.071], ["M9", 240.080, 126.071], ["M9", 240.080, 130.071], ["M9", 240.080, 134.071],
    ["M9", 240.080, 168.071], ["M9", 240.080, 172.071], ["M9", 240.080, 176.071], ["M9", 240.080, 180.071], ["M9", 240.080, 184.071],
    ["M9", 240.080, 218.071], ["M9", 240.080, 222.071], ["M9", 240.080, 226.071], ["M9", 240.080, 230.071], ["M9", 240.080, 234.071],
    ["M9", 286.080, 18.071], ["M9", 286.080, 22.071], ["M9", 286.080, 26.071], ["M9", 286.080, 30.071], ["M9", 286.080, 34.071],
    ["M9", 286.080, 68.071], ["M9", 286.080, 72.071], ["M9", 286.080, 76.071], ["M9", 286.080, 80.071], ["M9", 286.080, 84.071],
    ["M9", 286.080, 118.071], ["M9", 286.080, 122.071], ["M9", 286.080, 126.071], ["M9", 286.080, 130.071], ["M9", 286.080, 134.071],
    ["M9", 286.080, 168.071], ["M9", 286.080, 172.071], ["M9", 286.080, 176.071], ["M9", 286.080, 180.071], ["M9", 286.080, 184.071],
    ["M9", 286.080, 218.071], ["M9", 286.080, 222.071], ["M9", 286.080, 226.071], ["M9", 286.080, 230.071], ["M9", 286.080, 234.071],
    ["M9", 288.080, 18.071], ["M9", 288.080, 22.071], ["M9", 288.080, 26.071], ["M9", 288.080, 30.071], ["M9", 288.080, 34.071],
    ["M9", 288.080, 68.071], ["M9", 288.080, 72.071], ["M9", 288.080, 76.071], ["M9", 288.080, 80.071], ["M9", 288.080, 84.071],
    ["M9", 288.080, 118.071], ["M9", 288.080, 122.071], ["M9", 288.080, 126.071], ["M9", 288.080, 130.071], ["M9", 288.080, 134.071],
    ["M9", 288.080, 168.071], ["M9", 288.080, 172.071], ["M9", 288.080, 176.071], ["M9", 288.080, 180.071], ["M9", 288.080, 184.071],
    ["M9", 288.080, 218.071], ["M9", 288.080, 222.071], ["M9", 288.080, 226.071], ["M9", 288.080, 230.071], ["M9", 288.080, 234.071],
    ["M9", 290.080, 18.071], ["M9", 290.080, 22.071], ["M9", 290.080, 26.071], ["M9", 290.080, 30.071], ["M9", 290.080, 34.071],
    ["M9", 290.080, 68.071], ["M9", 290.080, 72.071], ["M9", 290.080, 76.071], ["M9", 290.080, 80.071], ["M9", 290.080, 84.071],
    ["M9", 290.080, 118.071], ["M9", 290.080, 122.071], ["M9", 290.080, 126.071], ["M9", 290.080, 130.071], ["M9", 290.080, 134.071],
    ["M9", 290.080, 168.071], ["M9", 290.080, 172.071], ["M9", 290.080, 176.071], ["M9", 290.080, 180.071], ["M9", 290.080, 184.071],
    ["M9", 290.080, 218.071], ["M9", 290.080, 222.071], ["M9", 290.080, 226.071], ["M9", 290.080, 230.071], ["M9", 290.080, 234.071],
    ["M9", 336.080, 18.071], ["M9", 336.080, 22.071], ["M9", 336.080, 26.071], ["M9", 336.080, 30.071], ["M9", 336.080, 34.071],
    ["M9", 336.080, 68.071], ["M9", 336.080, 72.071], ["M9", 336.080, 76.071], ["M9", 336.080, 80.071], ["M9", 336.080, 84.071],
    ["M9", 336.080, 118.071], ["M9", 336.080, 122.071], ["M9", 336.080, 126.071], ["M9", 336.080, 130.071], ["M9", 336.080, 134.071],
    ["M9", 336.080, 168.071], ["M9", 336.080, 172.071], ["M9", 336.080, 176.071], ["M9", 336.080, 180.071], ["M9", 336.080, 184.071],
    ["M9", 336.080, 218.071], ["M9", 336.080, 222.071], ["M9", 336.080, 226.071], ["M9", 336.080, 230.071], ["M9", 336.080, 234.071],
    ["M9", 338.080, 18.071], ["M9", 338.080, 22.071], ["M9", 338.080, 26.071], ["M9", 338.080, 30.071], ["M9", 338.080, 34.071],
    ["M9", 338.080, 68.071], ["M9", 338.080, 72.071], ["M9", 338.080, 76.071], ["M9", 338.080, 80.071], ["M9", 338.080, 84.071],
    ["M9", 338.080, 118.071], ["M9", 338.080, 122.071], ["M9", 338.080, 126.071], ["M9", 338.080, 130.071], ["M9", 338.080, 134.071],
    ["M9", 338.080, 168.071], ["M9", 338.080, 172.071], ["M9", 338.080, 176.071], ["M9", 338.080, 180.071], ["M9", 338.080, 184.071],
    ["M9", 338.080, 218.071], ["M9", 338.080, 222.071], ["M9", 338.080, 226.071], ["M9", 338.080, 230.071], ["M9", 338.080, 234.071],
    ["M9", 340.080, 18.071], ["M9", 340.080, 22.071], ["M9", 340.080, 26.071], ["M9", 340.080, 30.071], ["M9", 340.080, 34.071],
    ["M9", 340.080, 68.071], ["M9", 340.080, 72.071], ["M9", 340.080, 76.071], ["M9", 340.080, 80.071], ["M9", 340.080, 84.071],
    ["M9", 340.080, 118.071], ["M9", 340.080, 122.071], ["M9", 340.080, 126.071], ["M9", 340.080, 130.071], ["M9", 340.080, 134.071],
    ["M9", 340.080, 168.071], ["M9", 340.080, 172.071], ["M9", 340.080, 176.071], ["M9", 340.080, 180.071], ["M9", 340.080, 184.071],
    ["M9", 340.080, 218.071], ["M9", 340.080, 222.071], ["M9", 340.080, 226.071], ["M9", 340.080, 230.071], ["M9", 340.080, 234.071],
    ["M9", 386.080, 18.071], ["M9", 386.080, 22.071], ["M9", 386.080, 26.071], ["M9", 386.080, 30.071], ["M9", 386.080, 34.071],
    ["M9", 386.080, 68.071], ["M9", 386.080, 72.071], ["M9", 386.080, 76.071], ["M9", 386.080, 80.071], ["M9", 386.080, 84.071],
    ["M9", 386.080, 118.071], ["M9", 386.080, 122.071], ["M9", 386.080, 126.071], ["M9", 386.080, 130.071], ["M9", 386.080, 134.071],
    ["M9", 386.080, 168.071], ["M9", 386.080, 172.071], ["M9", 386.080, 176.071], ["M9", 386.080, 180.071], ["M9", 386.080, 184.071],
    ["M9", 386.080, 218.071], ["M9", 386.080, 222.071], ["M9", 386.080, 226.071], ["M9", 386.080, 230.071], ["M9", 386.080, 234.071],
    ["M9", 388.080, 18.071], ["M9", 388.080, 22.071], ["M9", 388.080, 26.071], ["M9", 388.080, 30.071], ["M9", 388.080, 34.071],
    ["M9", 388.080, 68.071], ["M9", 388.080, 72.071], ["M9", 388.080, 76.071], ["M9", 388.080, 80.071], ["M9", 388.080, 84.071],
    ["M9", 388.080, 118.071], ["M9", 388.080, 122.071], ["M9", 388.080, 126.071], ["M9", 388.080, 130.071], ["M9", 388.080, 134.071],
    ["M9", 388.080, 168.071], ["M9", 388.080, 172.071], ["M9", 388.080, 176.071], ["M9", 388.080, 180.071], ["M9", 388.080, 184.071],
    ["M9", 388.080, 218.071], ["M9", 388.080, 222.071], ["M9", 388.080, 226.071], ["M9", 388.080, 230.071], ["M9", 388.080, 234.071],
    ["M9", 390.080, 18.071], ["M9", 390.080, 22.071], ["M9", 390.080, 26.071], ["M9", 390.080, 30.071], ["M9", 390.080, 34.071],
    ["M9", 390.080, 68.071], ["M9", 390.080, 72.071], ["M9", 390.080, 76.071], ["M9", 390.080, 80.071], ["M9", 390.080, 84.071],
    ["M9", 390.080, 118.071], ["M9", 390.080, 122.071], ["M9", 390.080, 126.071], ["M9", 390.080, 130.071], ["M9", 390.080, 134.071],
    ["M9", 390.080, 168.071], ["M9", 390.080, 172.071], ["M9", 390.080, 176.071], ["M9", 390.080, 180.071], ["M9", 390.080, 184.071],
    ["M9", 390.080, 218.071], ["M9", 390.080, 222.071], ["M9", 390.080, 226.071], ["M9", 390.080, 230.071], ["M9", 390.080, 234.071],
    ["M9", 436.080, 18.071], ["M9", 436.080, 22.071], ["M9", 436.080, 26.071], ["M9", 436.080, 30.071], ["M9", 436.080, 34.071],
    ["M9", 436.080, 68.071], ["M9", 436.080, 72.071], ["M9", 436.080, 76.071], ["M9", 436.080, 80.071], ["M9", 436.080, 84.071],
    ["M9", 436.080, 118.071], ["M9", 436.080, 122.071], ["M9", 436.080, 126.071], ["M9", 436.080, 130.071], ["M9", 436.080, 134.071],
    ["M9", 436.080, 168.071], ["M9", 436.080, 172.071], ["M9", 436.080, 176.071], ["M9", 436.080, 180.071], ["M9", 436.080, 184.071],
    ["M9", 436.080, 218.071], ["M9", 436.080, 222.071], ["M9", 436.080, 226.071], ["M9", 436.080, 230.071], ["M9", 436.080, 234.071],
    ["M9", 438.080, 18.071], ["M9", 438.080, 22.071], ["M9", 438.080, 26.071], ["M9", 438.080, 30.071], ["M9", 438.080, 34.071],
    ["M9", 438.080, 68.071], ["M9", 438.080, 72.071], ["M9", 438.080, 76.071], ["M9", 438.080, 80.071], ["M9", 438.080, 84.071],
    ["M9", 438.080, 118.071], ["M9", 438.080, 122.071], ["M9", 438.080, 126.071], ["M9", 438.080, 130.071], ["M9", 438.080, 134.071],
    ["M9", 438.080, 168.071], ["M9", 438.080, 172.071], ["M9", 438.080, 176.071], ["M9", 438.080, 180.071], ["M9", 438.080, 184.071],
    ["M9", 438.080, 218.071], ["M9", 438.080, 222.071], ["M9", 438.080, 226.071], ["M9", 438.080, 230.071], ["M9", 438.080, 234.071],
    ["M9", 440.080, 18.071], ["M9", 440.080, 22.071], ["M9", 440.080, 26.071], ["M9", 440.080, 30.071], ["M9", 440.080, 34.071],
    ["M9", 440.080, 68.071], ["M9", 440.080, 72.071], ["M9", 440.080, 76.071], ["M9", 440.080, 80.071], ["M9", 440.080, 84.071],
    ["M9", 440.080, 118.071], ["M9", 440.080, 122.071], ["M9", 440.080, 126.071], ["M9", 440.080, 130.071], ["M9", 440.080, 134.071],
    ["M9", 440.080, 168.071], ["M9", 440.080, 172.071], ["M9", 440.080, 176.071], ["M9", 440.080, 180.071], ["M9", 440.080, 184.071],
    ["M9", 440.080, 218.071], ["M9", 440.080, 222.071], ["M9", 440.080, 226.071], ["M9", 440.080, 230.071], ["M9", 440.080, 234.071],
]
sources.VSS = [
    ["M9", 11.080, 43.071], ["M9", 11.080, 47.071], ["M9", 11.080, 51.071], ["M9", 11.080, 55.071], ["M9", 11.080, 59.071],
    ["M9", 11.080, 93.071], ["M9", 11.080, 97.071], ["M9", 11.080, 101.071], ["M9", 11.080, 105.071], ["M9", 11.080, 109.071],
    ["M9", 11.080, 143.071], ["M9", 11.080, 147.071], ["M9", 11.080, 151.071], ["M9", 11.080, 155.071], ["M9", 11.080, 159.071],
    ["M9", 11.080, 193.071], ["M9", 11.080, 197.071], ["M9", 11.080, 201.071], ["M9", 11.080, 205.071], ["M9", 11.080, 209.071],
    ["M9", 13.080, 43.071], ["M9", 13.080, 47.071], ["M9", 13.080, 51.071], ["M9", 13.080, 55.071], ["M9", 13.080, 59.071],
    ["M9", 13.080, 93.071], ["M9", 13.080, 97.071], ["M9", 13.080, 101.071], ["M9", 13.080, 105.071], ["M9", 13.080, 109.071],
    ["M9", 13.080, 143.071], ["M9", 13.080, 147.071], ["M9", 13.080, 151.071], ["M9", 13.080, 155.071], ["M9", 13.080, 159.071],
    ["M9", 13.080, 193.071], ["M9", 13.080, 197.071], ["M9", 13.080, 201.071], ["M9", 13.080, 205.071], ["M9", 13.080, 209.071],
    ["M9", 15.080, 43.071], ["M9", 15.080, 47.071], ["M9", 15.080, 51.071], ["M9", 15.080, 55.071], ["M9", 15.080, 59.071],
    ["M9", 15.080, 93.071], ["M9", 15.080, 97.071], ["M9", 15.080, 101.071], ["M9", 15.080, 105.071], ["M9", 15.080, 109.071],
    ["M9", 15.080, 143.071], ["M9", 15.080, 147.071], ["M9", 15.080, 151.071], ["M9", 15.080, 155.071], ["M9", 15.080, 159.071],
    ["M9", 15.080, 193.071], ["M9", 15.080, 197.071], ["M9", 15.080, 201.071], ["M9", 15.080, 205.071], ["M9", 15.080, 209.071],
    ["M9", 61.080, 43.071], ["M9", 61.080, 47.071], ["M9", 61.080, 51.071], ["M9", 61.080, 55.071], ["M9", 61.080, 59.071],
    ["M9", 61.080, 93.071], ["M9", 61.080, 97.071], ["M9", 61.080, 101.071], ["M9", 61.080, 105.071], ["M9", 61.080, 109.071],
    ["M9", 61.080, 143.071], ["M9", 61.080, 147.071], ["M9", 61.080, 151.071], ["M9", 61.080, 155.071], ["M9", 61.080, 159.071],
    ["M9", 61.080, 193.071], ["M9", 61.080, 197.071], ["M9", 61.080, 201.071], ["M9", 61.080, 205.071], ["M9", 61.080, 209.071],
    ["M9", 63.080, 43.071], ["M9", 63.080, 47.071], ["M9", 63.080, 51.071], ["M9", 63.080, 55.071], ["M9", 63.080, 59.071],
    ["M9", 63.080, 93.071], ["M9", 63.080, 97.071], ["M9", 63.080, 101.071], ["M9", 63.080, 105.071], ["M9", 63.080, 109.071],
    ["M9", 63.080, 143.071], ["M9", 63.080, 147.071], ["M9", 63.080, 151.071], ["M9", 63.080, 155.071], ["M9", 63.080, 159.071],
    ["M9", 63.080, 193.071], ["M9", 63.080, 197.071], ["M9", 63.080, 201.071], ["M9", 63.080, 205.071], ["M9", 63.080, 209.071],
    ["M9", 65.080, 43.071], ["M9", 65.080, 47.071], ["M9", 65.080, 51.071], ["M9", 65.080, 55.071], ["M9", 65.080, 59.071],
    ["M9", 65.080, 93.071], ["M9", 65.080, 97.071], ["M9", 65.080, 101.071], ["M9", 65.080, 105.071], ["M9", 65.080, 109.071],
    ["M9", 65.080, 143.071], ["M9", 65.080, 147.071], ["M9", 65.080, 151.071], ["M9", 65.080, 155.071], ["M9", 65.080, 159.071],
    ["M9", 65.080, 193.071], ["M9", 65.080, 197.071], ["M9", 65.080, 201.071], ["M9", 65.080, 205.071], ["M9", 65.080, 209.071],
    ["M9", 111.080, 43.071], ["M9", 111.080, 47.071], ["M9", 111.080, 51.071], ["M9", 111.080, 55.071], ["M9", 111.080, 59.071],
    ["M9", 111.080, 93.071], ["M9", 111.080, 97.071], ["M9", 111.080, 101.071], ["M9", 111.080, 105.071], ["M9", 111.080, 109.071],
    ["M9", 111.080, 143.071], ["M9", 111.080, 147.071], ["M9", 111.080, 151.071], ["M9", 111.080, 155.071], ["M9", 111.080, 159.071],
    ["M9", 111.080, 193.071], ["M9", 111.080, 197.071], ["M9", 111.080, 201.071], ["M9", 111.080, 205.071], ["M9", 111.080, 209.071],
    ["M9", 113.080, 43.071], ["M9", 113.080, 47.071], ["M9", 113.080, 51.071], ["M9", 113.080, 55.071], ["M9", 113.080, 59.071],
    ["M9", 113.080, 93.071], ["M9", 113.080, 97.071], ["M9", 113.080, 101.071], ["M9", 113.080, 105.071], ["M9", 113.080, 109.071],
    ["M9", 113.080, 143.071], ["M9", 113.080, 147.071], ["M9", 113.080, 151.071], ["M9", 113.080, 155.071], ["M9", 113.080, 159.071],
    ["M9", 113.080, 193.071], ["M9", 113.080, 197.071], ["M9", 113.080, 201.071], ["M9", 113.080, 205.071], ["M9", 113.080, 209.071],
    ["M9", 115.080, 43.071], ["M9", 115.080, 47.071], ["M9", 115.080, 51.071], ["M9", 115.080, 55.071], ["M9", 115.080, 59.071],
    ["M9", 115.080, 93.071], ["M9", 115.080, 97.071], ["M9", 115.080, 101.071], ["M9", 115.080, 105.071], ["M9", 115.080, 109.071],
    ["M9", 115.080, 143.071], ["M9", 115.080, 147.071], ["M9", 115.080, 151.071], ["M9", 115.080, 155.071], ["M9", 115.080, 159.071],
    ["M9", 115.080, 193.071], ["M9", 115.080, 197.071], ["M9", 115.080, 201.071], ["M9", 115.080, 205.071], ["M9", 115.080, 209.071],
    ["M9", 161.080, 43.071], ["M9", 161.080, 47.071], ["M9", 161.080, 51.071], ["M9", 161.080, 55.071], ["M9", 161.080, 59.071],
    ["M9", 161.080, 93.071], ["M9", 161.080, 97.071], ["M9", 161.080, 101.071], ["M9", 161.080, 105.071], ["M9", 161.080, 109.071],
    ["M9", 161.080, 143.071], ["M9", 161.080, 147.071], ["M9", 161.080, 151.071], ["M9", 161.080, 155.071], ["M9", 161.080, 159.071],
    ["M9", 161.080, 193.071], ["M9", 161.080, 197.071], ["M9", 161.080, 201.071], ["M9", 161.080, 205.071], ["M9", 161.080, 209.071],
    ["M9", 163.080, 43.071], ["M9", 163.080, 47.071], ["M9", 163.080, 51.071], ["M9", 163.080, 55.071], ["M9", 163.080, 59.071],
    ["M9", 163.080, 93.071], ["M9", 163.080, 97.071], ["M9", 163.080, 101.071], ["M9", 163.080, 105.071], ["M9", 163.080, 109.071],
    ["M9", 163.080, 143.071], ["M9", 163.080, 147.071], ["M9", 163.080, 151.071], ["M9", 163.080, 155.071], ["M9", 163.080, 159.071],
    ["M9", 163.080, 193.071], ["M9", 163.080, 197.071], ["M9", 163.080, 201.071], ["M9", 163.080, 205.071], ["M9", 163.080, 209.071],
    ["M9", 165.080, 43.071], ["M9", 165.080, 47.071], ["M9", 165.080, 51.071], ["M9", 165.080, 55.071], ["M9", 165.080, 59.071],
    ["M9", 165.080, 93.071], ["M9", 165.080, 97.071], ["M9", 165.080, 101.071], ["M9", 165.080, 105.071], ["M9", 165.080, 109.071],
    ["M9", 165.080, 143.071], ["M9", 165.080, 147.071], ["M9", 165.080, 151.071], ["M9", 165.080, 155.071], ["M9", 165.080, 159.071],
    ["M9", 165.080, 193.071], ["M9", 165.080, 197.071], ["M9", 165.080, 201.071], ["M9", 165.080, 205.071], ["M9", 165.080, 209.071],
    ["M9", 211.080, 43.071], ["M9", 211.080, 47.071], ["M9", 211.080, 51.071], ["M9", 211.080, 55.071], ["M9", 211.080, 59.071],
    ["M9", 211.080, 93.071], ["M9", 211.080, 97.071], ["M9", 211.080, 101.071], ["M9", 211.080, 105.071], ["M9", 211.080, 109.071],
    ["M9", 211.080, 143.071], ["M9", 211.080, 147.071], ["M9", 211.080, 151.071], ["M9", 211.080, 155.071], ["M9", 211.080, 159.071],
    ["M9", 211.080, 193.071], ["M9", 211.080, 197.071], ["M9", 211.080, 201.071], ["M9", 211.080, 205.071], ["M9", 211.080, 209.071],
    ["M9", 213.080, 43.071], ["M9", 213.080, 47.071], ["M9", 213.080, 51.071], ["M9", 213.080, 55.071], ["M9", 213.080, 59.071],
    ["M9", 213.080, 93.071], ["M9", 213.080, 97.071], ["M9", 213.080, 101.071], ["M9", 213.080, 105.071], ["M9", 213.080, 109.071],
    ["M9", 213.080, 143.071], ["M9", 213.080, 147.071], ["M9", 213.080, 151.071], ["M9", 213.080, 155.071], ["M9", 213.080, 159.071],
    ["M9", 213.080, 193.071], ["M9", 213.080, 197.071], ["M9", 213.080, 201.071], ["M9", 213.080, 205.071], ["M9", 213.080, 209.071],
    ["M9", 215.080, 43.071], ["M9", 215.080, 47.071], ["M9", 215.080, 51.071], ["M9", 215.080, 55.071], ["M9", 215.080, 59.071],
    ["M9", 215.080, 93.071], ["M9", 215.080, 97.071], ["M9", 215.080, 101.071], ["M9", 215.080, 105.071], ["M9", 215.080, 109.071],
    ["M9", 215.080, 143.071], ["M9", 215.080, 147.071], ["M9", 215.080, 151.071], ["M9", 215.080, 155.071], ["M9", 215.080, 159.071],
    ["M9", 215.080, 193.071], ["M9", 215.080, 197.071], ["M9", 215.080, 201.071], ["M9", 215.080, 205.071], ["M9", 215.080, 209.071],
    ["M9", 261.080, 43.071], ["M9", 261.080, 47.071], ["M9", 261.080, 51.071], ["M9", 261.080, 55.071], ["M9", 261.080, 59.071],
    ["M9", 261.080, 93.071], ["M9", 261.080, 97.071], ["M9", 261.080, 101.071], ["M9", 261.080, 105.071], ["M9", 261.080, 109.071],
    ["M9", 261.080, 143.071], ["M9", 261.080, 147.071], ["M9", 261.080, 151.071], ["M9", 261.080, 155.071], ["M9", 261.080, 159.071],
    ["M9", 261.080, 193.071], ["M9", 261.080, 197.071], ["M9", 261.080, 201.071], ["M9", 261.080, 205.071], ["M9", 261.080, 209.071],
    ["M9", 263.080, 43.071], ["M9", 263.080, 47.071], ["M9", 263.080, 51.071], ["M9", 263.080, 55.071], ["M9", 263.080, 59.071],
    ["M9", 263.080, 93.071], ["M9", 263.080, 97.071], ["M9", 263.080, 101.071], ["M9", 263.080, 105.071], ["M9", 263.080, 109.071],
    ["M9", 263.080, 143.071], ["M9", 263.080, 147.071], ["M9", 263.080, 151.071], ["M9", 263.080, 155.071], ["M9", 263.080, 159.071],
    ["M9", 263.080, 193.071], ["M9", 263.080, 197.071], ["M9", 263.080, 201.071], ["M9", 263.080, 205.071], ["M9", 263.080, 209.071],
    ["M9", 265.080, 43.071], ["M9", 265.080, 47.071], ["M9", 265.080, 51.071], ["M9", 265.080, 55.071], ["M9", 265.080, 59.071],
    ["M9", 265.080, 93.071], ["M9", 265.080, 97.071], ["M9", 265.080, 101.071], ["M9", 265.080, 105.071], ["M9", 265.080, 109.071],
    ["M9", 265.080, 143.071], ["M9", 265.080, 147.071], ["M9", 265.080, 151.071], ["M9", 265.080, 155.071], ["M9", 265.080, 159.071],
    ["M9", 265.080, 193.071], ["M9", 265.080, 197.071], ["M9", 265.080, 201.071], ["M9", 265.080, 205.071], ["M9", 265.080, 209.071],
    ["M9", 311.080, 43.071], ["M9", 311.080, 47.071], ["M9", 311.080, 51.071], ["M9", 311.080, 55.071], ["M9", 311.080, 59.071],
    ["M9", 311.080, 93.071], ["M9", 311.080, 97.071], ["M9", 311.080, 101.071], ["M9", 311.080, 105.071], ["M9", 311.080, 109.071],
    ["M9", 311.080, 143.071], ["M9", 311.080, 147.071], ["M9", 311.080, 151.071], ["M9", 311.080, 155.071], ["M9", 311.080, 159.071],
    ["M9", 311.080, 193.071], ["M9", 311.080, 197.071], ["M9", 311.080, 201.071], ["M9", 311.080, 205.071], ["M9", 311.080, 209.071],
    ["M9", 313.080, 43.071], ["M9", 313.080, 47.071], ["M9", 313.080, 51.071], ["M9", 313.080, 55.071], ["M9", 313.080, 59.071],
    ["M9", 313.080, 93.071], ["M9", 313.080, 97.071], ["M9", 313.080, 101.071], ["M9", 313.080, 105.071], ["M9", 313.080, 109.071],
    ["M9", 313.080, 143.071], ["M9", 313.080, 147.071], ["M9", 313.080, 151.071], ["M9", 313.080, 155.071], ["M9", 313.080, 159.071],
    ["M9", 313.080, 193.071], ["M9", 313.080, 197.071], ["M9", 313.080, 201.071], ["M9", 313.080, 205.071], ["M9", 313.080, 209.071],
    ["M9", 315.080, 43.071], ["M9", 315.080, 47.071], ["M9", 315.080, 51.071], ["M9", 315.080, 55.071], ["M9", 315.080, 59.071],
    ["M9", 315.080, 93.071], ["M9", 315.080, 97.071], ["M9", 315.080, 101.071], ["M9", 315.080, 105.071], ["M9", 315.080, 109.071],
    ["M9", 315.080, 143.071], ["M9", 315.080, 147.071], ["M9", 315.080, 151.071], ["M9", 315.080, 155.071], ["M9", 315.080, 159.071],
    ["M9", 315.080, 193.071], ["M9", 315.080, 197.071], ["M9", 315.080, 201.071], ["M9", 315.080, 205.071], ["M9", 315.080, 209.071],
    ["M9", 361.080, 43.071], ["M9", 361.080, 47.071], ["M9", 361.080, 51.071], ["M9", 361.080, 55.071], ["M9", 361.080, 59.071],
    ["M9", 361.080, 93.071], ["M9", 361.080, 97.071], ["M9", 361.080, 101.071], ["M9", 361.080, 105.071], ["M9", 361.080, 109.071],
    ["M9", 361.080, 143.071], ["M9", 361.080, 147.071], ["M9", 361.080, 151.071], ["M9", 361.080, 155.071], ["M9", 361.080, 159.071],
    ["M9", 361.080, 193.071], ["M9", 361.080, 197.071], ["M9", 361.080, 201.071], ["M9", 361.080, 205.071], ["M9", 361.080, 209.071],
    ["M9", 363.080, 43.071], ["M9", 363.080, 47.071], ["M9", 363.080, 51.071], ["M9", 363.080, 55.071], ["M9", 363.080, 59.071],
    ["M9", 363.080, 93.071], ["M9", 363.080, 97.071], ["M9", 363.080, 101.071], ["M9", 363.080, 105.071], ["M9", 363.080, 109.071],
    ["M9", 363.080, 143.071], ["M9", 363.080, 147.071], ["M9", 363.080, 151.071], ["M9", 363.080, 155.071], ["M9", 363.080, 159.071],
    ["M9", 363.080, 193.071], ["M9", 363.080, 197.071], ["M9", 363.080, 201.071], ["M9", 363.080, 205.071], ["M9", 363.080, 209.071],
    ["M9", 365.080, 43.071], ["M9", 365.080, 47.071], ["M9", 365.080, 51.071], ["M9", 365.080, 55.071], ["M9", 365.080, 59.071],
    ["M9", 365.080, 93.071], ["M9", 365.080, 97.071], ["M9", 365.080, 101.071], ["M9", 365.080, 105.071], ["M9", 365.080, 109.071],
    ["M9", 365.080, 143.071], ["M9", 365.080, 147.071], ["M9", 365.080, 151.071], ["M9", 365.080, 155.071], ["M9", 365.080, 159.071],
    ["M9", 365.080, 193.071], ["M9", 365.080, 197.071], ["M9", 365.080, 201.071], ["M9", 365.080, 205.071], ["M9", 365.080, 209.071],
    ["M9", 411.080, 43.071], ["M9", 411.080, 47.071], ["M9", 411.080, 51.071], ["M9", 411.080, 55.071], ["M9", 411.080, 59.071],
    ["M9", 411.080, 93.071], ["M9", 411.080, 97.071], ["M9", 411.080, 101.071], ["M9", 411.080, 105.071], ["M9", 411.080, 109.071],
    ["M9", 411.080, 143.071], ["M9", 411.080, 147.071], ["M9", 411.080, 151.071], ["M9", 411.080, 155.071], ["M9", 411.080, 159.071],
    ["M9", 411.080, 193.071], ["M9", 411.080, 197.071], ["M9", 411.080, 201.071], ["M9", 411.080, 205.071], ["M9", 411.080, 209.071],
    ["M9", 413.080, 43.071], ["M9", 413.080, 47.071], ["M9", 413.080, 51.071], ["M9", 413.080, 55.071], ["M9", 413.080, 59.071],
    ["M9", 413.080, 93.071], ["M9", 413.080, 97.071], ["M9", 413.080, 101.071], ["M9", 413.080, 105.071], ["M9", 413.080, 109.071],
    ["M9", 413.080, 143.071], ["M9", 413.080, 147.071], ["M9", 413.080, 151.071], ["M9", 413.080, 155.071], ["M9", 413.080, 159.071],
    ["M9", 413.080, 193.071], ["M9", 413.080, 197.071], ["M9", 413.080, 201.071], ["M9", 413.080, 205.071], ["M9", 413.080, 209.071],
    ["M9", 415.080, 43.071], ["M9", 415.080, 47.071], ["M9", 415.080, 51.071], ["M9", 415.080, 55.071], ["M9", 415.080, 59.071],
    ["M9", 415.080, 93.071], ["M9", 415.080, 97.071], ["M9", 415.080, 101.071], ["M9", 415.080, 105.071], ["M9", 415.080, 109.071],
    ["M9", 415.080, 143.071], ["M9", 415.080, 147.071], ["M9", 415.080, 151.071], ["M9", 415.080, 155.071], ["M9", 415.080, 159.071],
    ["M9", 415.080, 193.071], ["M9", 415.080, 197.071], ["M9", 415.080, 201.071], ["M9", 415.080, 205.071], ["M9", 415.080, 209.071],
    ["M9", 461.080, 43.071], ["M9", 461.080, 47.071], ["M9", 461.080, 51.071], ["M9", 461.080, 55.071], ["M9", 461.080, 59.071],
    ["M9", 461.080, 93.071], ["M9", 461.080, 97.071], ["M9", 461.080, 101.071], ["M9", 461.080, 105.071], ["M9", 461.080, 109.071],
    ["M9", 461.080, 143.071], ["M9", 461.080, 147.071], ["M9", 461.080, 151.071], ["M9", 461.080, 155.071], ["M9", 461.080, 159.071],
    ["M9", 461.080, 193.071], ["M9", 461.080, 197.071], ["M9", 461.080, 201.071], ["M9", 461.080, 205.071], ["M9", 461.080, 209.071],
    ["M9", 463.080, 43.071], ["M9", 463.080, 47.071], ["M9", 463.080, 51.071], ["M9", 463.080, 55.071], ["M9", 463.080, 59.071],
    ["M9", 463.080, 93.071], ["M9", 463.080, 97.071], ["M9", 463.080, 101.071], ["M9", 463.080, 105.071], ["M9", 463.080, 109.071],
    ["M9", 463.080, 143.071], ["M9", 463.080, 147.071], ["M9", 463.080, 151.071], ["M9", 463.080, 155.071], ["M9", 463.080, 159.071],
    ["M9", 463.080, 193.071], ["M9", 463.080, 197.071], ["M9", 463.080, 201.071], ["M9", 463.080, 205.071], ["M9", 463.080, 209.071],
    ["M9", 465.080, 43.071], ["M9", 465.080, 47.071], ["M9", 465.080, 51.071], ["M9", 465.080, 55.071], ["M9", 465.080, 59.071],
    ["M9", 465.080, 93.071], ["M9", 465.080, 97.071], ["M9", 465.080, 101.071], ["M9", 465.080, 105.071], ["M9", 465.080, 109.071],
    ["M9", 465.080, 143.071], ["M9", 465.080, 147.071], ["M9", 465.080, 151.071], ["M9", 465.080, 155.071], ["M9", 465.080, 159.071],
    ["M9", 465.080, 193.071], ["M9", 465.080, 197.071], ["M9", 465.080, 201.071], ["M9", 465.080, 205.071], ["M9", 465.080, 209.071],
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
from = ["u_core_ctl.status_frame_open_reg", "u_core_ctl.status_busy_reg", "u_core_ctl.status_config_loaded_reg"]
stages = 2
reason = "frame open, core busy and configuration loaded are clk register levels read in pclk through pbc_sync for STATUS and command checks"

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
