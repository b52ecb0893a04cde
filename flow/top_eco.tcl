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
# wire of 190 um around the slices then reached the apb_prdata port buffers
# at 442 ps (limit 320). A BUFx12f beside the driver left 330 ps, since the
# router takes M2 and M3 in the spine, and a buffer at the straight-line
# midpoint lay over a slice and was legalized beside the far pin. Loads over
# 250 ps at the slow corner therefore get a BUFx12f, one for each net. On a
# net of one load it stands halfway along the net's global route, at the
# guide nearest halfway that lies outside every slice, with a second one
# beside the driver, and on a net of several loads beside the driver. The
# limit leaves room for wires that the ECO routes again.
proc eco_before_repair {} {
    drive_long_wires 250.0 BUFx12f_ASAP7_75t_R
}

# Centre of the net's route guide nearest halfway along it, outside blocks
proc route_midpoint {net blocks} {
    set centres {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $centres] < 2} {
        return {}
    }
    set along {0}
    set length 0
    for {set index 1} {$index < [llength $centres]} {incr index} {
        lassign [lindex $centres [expr {$index - 1}]] x0 y0
        lassign [lindex $centres $index] x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
        lappend along $length
    }
    set best {}
    set best_distance {}
    foreach centre $centres distance $along {
        lassign $centre x y
        set inside 0
        foreach box $blocks {
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                set inside 1
                break
            }
        }
        set off [expr {abs($distance - $length / 2.0)}]
        if {!$inside && ($best eq "" || $off < $best_distance)} {
            set best $centre
            set best_distance $off
        }
    }
    return $best
}

proc drive_long_wires {limit buffer {tag wire}} {
    global block
    set dbu [$block getDbUnitsPerMicron]
    set blocks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend blocks [$inst getBBox]
        }
    }
    set index 0
    set halfway 0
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
        set point {}
        if {[llength [$net getITerms]] == 2} {
            set point [route_midpoint $net $blocks]
        }
        if {[llength $point]} {
            incr halfway
        } else {
            lassign $driver found driver_x driver_y
            set point [list $driver_x $driver_y]
        }
        set location [lmap value $point {expr {$value / double($dbu)}}]
        set names [lmap iterm $loads {set _ "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
        insert_buffer -load_pins [pin_objects $names] -buffer_cell $buffer -location $location \
            -buffer_name ${tag}_drive_$index -net_name ${tag}_drive_net_$index

        # A buffer halfway gets one beside the driver too, which drives
        # the first half
        if {[llength $point] && $point ne [lrange $driver 1 2]} {
            foreach iterm [[[lindex $loads 0] getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set middle [$iterm getInst]
                }
            }
            lassign $driver found driver_x driver_y
            insert_buffer -load_pins [get_pins "[$middle getName]/A"] -buffer_cell $buffer \
                -location [list [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]] \
                -buffer_name ${tag}_near_$index -net_name ${tag}_near_net_$index
        }
        incr index
    }
    puts "ECO long wires with loads over $limit ps: $index given a $buffer, $halfway of them halfway along the route"
}

# FULL ROUTE
# The incremental route of the mission step stopped in its third pass with
# DRT-1231 (no access point) on g_slice[3].u_lane/prefix_table[1]_reg/D, a
# pin of a net that the ECO had not touched, whose old wires stood in the
# way. The router names no pin in the error it returns, so every wire is
# destroyed ahead of the route, and the router works from the kept global
# route guides. That takes about as long as the level's first detailed
# route (35 minutes on eight threads). Only eco.tcl's sessions wrap the
# router so; flow/top_touchup.tcl, which reads these procedures too, routes
# incrementally.
if {[info exists ::env(ECO_STEP)]} {
    rename detailed_route detailed_route_guides
    proc detailed_route {args} {
        set destroyed 0
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr destroyed
            }
        }
        puts "ECO wires destroyed on $destroyed nets ahead of the detailed route"
        detailed_route_guides {*}$args
    }
}
