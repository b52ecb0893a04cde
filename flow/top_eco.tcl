# LIMITS
# Sign-off allows 60 ps of clock slew at TT, about 85 ps at SS. Every split
# of a clock net makes its branch later than the rest, and at 50 ps the
# splits made the AXI masters' gated registers the latest of the top
# (runs/release_1_0.rst), so only sinks over 65 ps at SS are split. The
# routed buffers of those splits came out later than placed, so hold is
# repaired with 10 ps.
set eco_clock_slew_limit 65.0
set eco_hold_margin 10

# CLOCK GATES IN SHIFT
# OpenSTA passes no edge through a clock gate whose test enable is held at
# 1, so with scan_enable held the registers behind the clock gates go
# untimed in shift, while sign-off times them (shift hold -71 ps at FF in
# release 1.0, invisible to the flow). The shift step leaves the enable
# free, and its own paths out, since sign-off holds it.
proc eco_constraints {step} {
    if {$step eq "shift"} {
        unset_case_analysis [get_ports scan_enable]
        set_false_path -from [get_ports scan_enable]
    }
}

# LONG WIRES
# The wire repair of repair_design puts a BUFx2 beside the driver, and its
# 190 um wire, which runs around the slices, then reached the apb_prdata
# port buffers at 442 ps (limit 320). A buffer halfway was no cure, since
# halfway lies over a slice and it was legalized beside the far pin. The
# wire itself takes about 100 ps at SS, so loads over 250 ps at the slow
# corner are given a BUFx12f beside the driver, one for each net. The limit
# leaves room for wires that the ECO routes again.
proc eco_before_repair {} {
    drive_long_wires 250.0 BUFx12f_ASAP7_75t_R
}

proc drive_long_wires {limit buffer} {
    global block
    set dbu [$block getDbUnitsPerMicron]
    set index 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net getSigType] ne "SIGNAL" || $wire eq "NULL" || [$wire getLength] < 80 * $dbu} {
            continue
        }
        set driver {}
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getAvgXY]
            } elseif {[$iterm isInputSignal]} {
                set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                if {[llength $pin] && max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $limit} {
                    lappend loads $iterm
                }
            }
        }
        if {![llength $loads] || ![llength $driver]} {
            continue
        }
        lassign $driver found driver_x driver_y
        set location [list [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]]
        set names [lmap iterm $loads {set _ "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
        insert_buffer -load_pins [pin_objects $names] -buffer_cell $buffer -location $location \
            -buffer_name wire_drive_$index -net_name wire_drive_net_$index
        incr index
    }
    puts "ECO long wires with loads over $limit ps: $index driven by $buffer"
}
