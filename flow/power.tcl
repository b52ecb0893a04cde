source $::env(FLOW_DIR)/load.tcl
load_stage 3_scan

# TAP CELLS
# Rows end a halo away from every macro, which is the macros' keep-out for
# standard cells. Taps stand at most 25 um apart along each row.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
source $::env(FLOW_DIR)/$grid_script
pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}
save_stage 4_power
