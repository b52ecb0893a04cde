# SYNTHESIS
set top_module graupel_pbc
set hard_blocks {pbc_slice}
set clock_gating 1
set clock_gate_min_flops 8

# FLOORPLAN
# The outline follows from the slice: two rows of four slices, channels of
# at most 12 um between them, and the spine between the rows.
set slice_channel 10.8
set spine_height 45.0
set edge_gap 8.64
set core_margin 1.08
set macro_halo 1.0
set macro_script slice_placement.tcl
set region_script top_regions.tcl
set pin_script top_pins.tcl
set grid_script top_grid.tcl
set pin_sides {
    clk:south:0:0.03
    patch_*:west:0.3:0.7
    axi*:east:0.2:0.8
    apb_*:south:0:0.4 tms:south:0:0.4 tdi:south:0:0.4 tdo:south:0:0.4 tck:south:0:0.4
    trst_n:south:0:0.4 pclk:south:0:0.4 presetn:south:0:0.4 rst_n:south:0:0.4 scan_*:south:0:0.4
}

# ROUTING
# M8 and M9 carry power only.
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set supply_pin_layer M9

# PLACEMENT
# The control units' region is sized for about 210 um2 of cells at a
# quarter of its area.
set place_density 0.55
set control_region_width 20.0
# Each slice's lanes and port, about 140 um2, in a band along its pin edge
set lane_band_height 4.32
set control_units {u_apb_regs/* u_tap/* u_mbist_ctl/* u_reset_* u_sync_presetn*}

# CLOCK TREE
# An own trunk and spine tree to the slices' pins and four register roots,
# whose trees the tree builder expands. BUFx16f drives each trunk segment
# of up to about 120 um and a tap's two slice pins. With LVT buffers the
# slices' registers sat at about 617 ps, over the 595 ps flat insertion
# limit (runs/cts_top.rst), so the trunk and the trees are SLVT.
set clock_script top_clock.tcl
set trunk_buffer BUFx16f_ASAP7_75t_SL
set register_root_buffer BUFx12f_ASAP7_75t_SL
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_cluster_size 20
set clock_cluster_diameter 40
set clock_tree_options {}
# Early leaf groups get a BUFx4 each round, and the pclk and tck roots a
# chain of BUFx2. The chain is SLVT like the clk tree it is matched to. An
# RVT chain met clk at SS and was 63 ps early on average at FF, where it is
# more than twice as fast (runs/hold_shift_top.rst).
set clock_leaf_buffer BUFx4_ASAP7_75t_SL
set clock_delay_buffer BUFx2_ASAP7_75t_SL

# TIMING REPAIR
set setup_margin 10
set hold_margin 10

# REVISION BITS
# Tie pairs of the metal-programmable revision bits, found by name
set revision_bit_cells *u_revision_bit*

# SPARE CELLS
# About 1.5% of the top's own cell area, in the spine and channels where its
# registers are. Every register lies within 35 um of a group.
set spare_bin 36.0
set spare_registers_per_group 300

# SCAN
# Flops that stay without a scan mux: the reset synchronizers, whose output
# the tester bypasses, and the TAP controller's state and instruction.
set plain_flops {u_reset_core/stage* u_reset_apb/stage* u_reset_tap/stage* u_tap/state* u_tap/instruction*}

# FINAL ECO
set eco_script top_eco.tcl
