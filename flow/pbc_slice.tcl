# SYNTHESIS
set top_module pbc_slice
set hard_blocks {}
set clock_gating 1
set clock_gate_min_flops 8

# FLOORPLAN
# Core outline fixed at RTL freeze, where it was sized for 53% at first
# synthesis (scan flops counted, 1.2:1, long side facing the spine). The
# top's floorplan and the die area goal rest on it, so later RTL changes
# fill it rather than move it.
set core_size {101.52 85.32}
set core_margin 1.08
set macro_halo 2.0
set macro_channel 9.72
set macro_script sram_placement.tcl
set region_script ""
set pin_script slice_pins.tcl
set pin_layer M5
set pin_sides {clk:north:0.49:0.51 *:north:0:1}
set grid_script slice_grid.tcl

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set top_signal_layer M6
set supply_pin_layer M6

# PLACEMENT
set place_density 0.62

# CLOCK TREE
# The tree builder places the whole slice tree from the clk pin. With LVT
# buffers the routed tree's mean register arrival was 246.7 ps at sign-off's
# slow corner, over the slice's 220 ps budget (runs/signoff_slice.rst), so
# the tree is built of SLVT buffers: about 200 cells, well inside the SLVT
# share.
set clock_script ""
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_cluster_size 20
set clock_cluster_diameter 40
set clock_tree_options {}

# TIMING REPAIR
# Flat timing reads hold inside a slice up to 6 ps worse than the slice
# alone, and extraction moves it a few more.
set setup_margin 10
set hold_margin 16

# REVISION BITS
# Tie pairs of the metal-programmable revision bits, found by name
set revision_bit_cells ""

# SPARE CELLS
# About 1.6% of the slice's cell area. Every register lies within 25 um of
# a group, a wire that an x1 spare drives without a buffer.
set spare_bin 26.0
set spare_registers_per_group 250

# SCAN
# Flops that stay without a scan mux: the slice has no synchronizer.
set plain_flops {}
