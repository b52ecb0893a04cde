# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails under the spine's and channels' rows rise through M5 and M6 straps
# to M7, which also crosses the slices. M8 and M9 form the mesh under the
# bumps, 50 um apart for each rail, and M9 holds the supply pins. Each slice
# draws about 40 mA through the M7, M8 and M9 straps above it, and with M7
# every 10.8 um, M8 every 25 um at 1.6 um and M9 at 1.6 um the top read 3.8
# to 4.9% of drop against its 1.8% (runs/ir_top.rst). M7 now stands every
# 5.4 um and M8 at its widest (2.0 um) every 7.2 um, 1.6 um from the other
# rail's strap.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 2.0

# Each bump lands on a group of five M9 straps, 13.8 um across under its
# 16 um pad. The deck allows M9 at most 2.0 um wide (M9.W.5) and 1.0 um
# between long edges (M9.S.8), so the straps are 1.8 um wide and 1.2 um
# apart, and the middle one stands on the bump. A group is one command with
# its rail repeated, because pdngen drops a strap of a separate command
# that comes closer than about 2 um to another.
foreach {rail offset} {VSS 6.0 VDD 31.0} {
    add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.2 -pitch 50.0 -offset $offset -nets [lrepeat 5 $rail]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias from M6 up keep the deck's cut spacing only at these pitches
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SLICES
# Each slice brings its supply as M6 straps. The core's M7 straps cross
# them, and a via array at each crossing joins the slice to the mesh.
define_pdn_grid -name slices -macro -cells $hard_blocks -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}
