# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails under the spine's and channels' rows rise through M5 and M6 straps
# to M7, which also crosses the slices. M8 and M9 form the mesh under the
# bumps, and M9 holds the supply pins. Each slice draws about 40 mA through
# the M7, M8 and M9 straps above it (run record "Top IR drop: diagnosis and
# grid change"). M7 stands every 5.4 um a rail and M8 at its widest
# (2.0 um) every 6.0 um, 1.0 um from the other rail's strap, the deck's
# least spacing at that width (M8.S.8).
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0

# BUMP MESH
# The chip's 50 um bump array is centred on the die, and every site over
# the block is a supply bump, VDD and VSS alternating in both directions.
# M9 is an even mesh of both rails, 2.0 um straps (the deck's widest,
# M9.W.5) 16 to every 50 um, so each column of sites falls midway between a
# VDD and a VSS strap and a 16 um pad covers two straps of its rail.
set bump_pitch 50.0
set bump_pad 16.0
set m9_width 2.0
set m9_step [expr {$bump_pitch / 16}]
set die_width [expr {double([[[ord::get_db_block] getDieArea] dx]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set bump_columns [expr {int(floor(($die_width - $bump_pad) / $bump_pitch))}]
set bump_left [expr {($die_width - $bump_columns * $bump_pitch) / 2}]
set m9_offset [expr {fmod($bump_left - 1.5 * $m9_step - $m9_width / 2, 2 * $m9_step)}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_step - $m9_width}] \
    -pitch [expr {2 * $m9_step}] -offset $m9_offset -nets {VSS VDD}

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
