# PIN PLACEMENT
# Every port is on the north edge, which faces the spine at the top. Lanes
# from the distributor enter on the west half and word lanes to the crossbar
# leave from the east half, in the order the spine runs. clk is at the middle.
set west_pins {
    entry_valid entry_tile entry_patch entry_first entry_count entry_credit
    cfg_buffer_base cfg_dir_base frame_clear frame_flush frame_busy
    mbist_start mbist_done mbist_fail rst_n scan_mode scan_enable scan_in scan_out
}
set east_pins {
    alloc_req alloc_grant alloc_block word_grant word_grant_bank
    word_req word_req_bank word_valid word_addr word_data
}

proc port_bits {names} {
    set bits {}
    foreach name $names {
        set matched {}
        foreach port [get_ports -quiet ${name}*] {
            if {[regexp "^${name}(\\\[\\d+\\\])?\$" [get_full_name $port]]} {
                lappend matched [get_full_name $port]
            }
        }
        if {![llength $matched]} {
            error "no port $name"
        }
        lappend bits {*}[lsort -dictionary $matched]
    }
    return $bits
}

set track_pitch 0.048
set track_offset 0.012
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set middle [expr {$die_width / 2}]
set edge_keepout 2.0

proc place_row {bits from to} {
    global track_pitch track_offset die_top pin_layer
    set step [expr {($to - $from) / [llength $bits]}]
    set x [expr {$from + $step / 2}]
    foreach bit $bits {
        set on_track [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
        place_pin -pin_name $bit -layer $pin_layer -location [list $on_track [expr {$die_top - 0.12}]] \
            -pin_size {0.024 0.240} -force_to_die_boundary
        set x [expr {$x + $step}]
    }
}

set placed [concat [port_bits $west_pins] [port_bits $east_pins] clk]
set every [lmap port [get_ports *] {get_full_name $port}]
if {[llength [lsort -unique $placed]] != [llength $every]} {
    error "pin lists cover [llength [lsort -unique $placed]] of [llength $every] ports"
}
place_row [port_bits $west_pins] $edge_keepout [expr {$middle - 1.0}]
place_pin -pin_name clk -layer $pin_layer \
    -location [list [expr {$track_offset + round(($middle - $track_offset) / $track_pitch) * $track_pitch}] [expr {$die_top - 0.12}]] \
    -pin_size {0.024 0.240} -force_to_die_boundary
place_row [port_bits $east_pins] [expr {$middle + 1.0}] [expr {$die_width - $edge_keepout}]
