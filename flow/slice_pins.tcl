# PIN PLACEMENT
# Every port is on the north edge, which faces the spine at the top. Lanes
# from the distributor enter on the west half and word lanes to the crossbar
# leave from the east half, in the order the spine runs. clk is at the middle.
source $::env(FLOW_DIR)/pin_rows.tcl
set west_pins [port_bits {
    entry_valid entry_tile entry_patch entry_first entry_count entry_start entry_credit
    cfg_buffer_base cfg_dir_base frame_clear frame_flush frame_busy
    mbist_start mbist_done mbist_fail rst_n scan_mode scan_enable scan_in scan_out
}]
set east_pins [port_bits {
    alloc_req alloc_grant alloc_block word_grant word_grant_bank
    word_req word_req_bank word_valid word_addr word_data
}]
check_pin_lists [concat $west_pins $east_pins clk]

set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set middle [expr {$die_width / 2}]
set edge_keepout 2.0
place_pin_row $west_pins north $edge_keepout [expr {$middle - 1.0}] $pin_layer
place_pin_row clk north [expr {$middle - 0.2}] [expr {$middle + 0.2}] $pin_layer
place_pin_row $east_pins north [expr {$middle + 1.0}] [expr {$die_width - $edge_keepout}] $pin_layer
