# PIN PLACEMENT
# The clock enters at the southwest corner, with the APB, TAP, reset and
# scan ports beside it on the south edge. The patch input is on the west
# edge and the AXI write ports on the east edge, level with the spine where
# their logic sits.
source $::env(FLOW_DIR)/pin_rows.tcl
set south_pins [port_bits {
    rst_n pclk presetn tck trst_n tms tdi tdo
    apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr apb_irq
    scan_mode scan_enable scan_in scan_out
}]
set west_pins [port_bits {patch_valid patch_ready patch_data}]
set east_pins {}
foreach bank {0 1 2 3} {
    lappend east_pins {*}[port_bits [lmap field {awvalid awready awaddr wvalid wready wdata bvalid bready bresp} {
        set _ axi${bank}_$field
    }]]
}
check_pin_lists [concat $south_pins $west_pins $east_pins clk]

set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set spine_bottom [expr {$core_margin + $edge_gap + $slice_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
place_pin_row clk south 2.0 2.5 M5
place_pin_row $south_pins south 4.0 [expr {0.35 * $die_width}] {M5 M7}
place_pin_row $west_pins west [expr {$spine_bottom - 10}] [expr {$spine_top + 10}] {M4 M6}
place_pin_row $east_pins east [expr {$spine_bottom - 40}] [expr {$spine_top + 40}] {M4 M6}
