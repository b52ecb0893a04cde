# Each net as its pins with their cells' places and masters
proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

proc cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Only new and resized cells move: every other placed cell is locked while
# the detailed placer legalizes. Returns the number of cells left free.
proc place_changed_cells {masters_before} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
                && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    return [expr {[llength [$block getInsts]] - [llength $locked]}]
}

# Nets whose pins changed lose their wires, to be routed again
proc unwire_changed_nets {nets_before} {
    set nets_after [net_signatures]
    set changed {}
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]} {
            lappend changed $net
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    return $changed
}

proc count_violations {report} {
    if {![file exists $report]} {
        return 0
    }
    set channel [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}

# CLOCK SINK SLEW
# Repair on global routes buffered some long clock wires of the pclk tree,
# whose last stages then reach their sinks at up to 145 ps, and at the slice
# a memory clock gate drives its SRAM's read clock slowly. A buffer ahead of
# the slow loads put one stage more in their path and made them the latest
# of the tree, so a clock net with a sink over the limit (slow corner)
# gets no stage. A net whose loads lie in one 15 um square has its driver
# sized up until its sinks are within the limit. Otherwise each square that
# holds a slow sink, the driver's own square aside, gets a twin of the
# driver at its centre, fed from the driver's inputs.
set eco_clock_sizes {
    {ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R ICGx6p67DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_R}
    {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
}

proc slowest_sink {net} {
    set slowest 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set slowest [expr {max($slowest, [get_property $pin slew_max_rise])}]
        }
    }
    return $slowest
}

proc size_up_clock_driver {inst net limit} {
    global eco_clock_sizes
    set name [[$inst getMaster] getName]
    foreach sizes $eco_clock_sizes {
        set position [lsearch -exact $sizes $name]
        if {$position < 0} {
            continue
        }
        foreach larger [lrange $sizes [expr {$position + 1}] end] {
            $inst swapMaster [[ord::get_db] findMaster $larger]
            if {[slowest_sink $net] <= $limit} {
                break
            }
        }
        return [[$inst getMaster] getName]
    }
    return ""
}

proc twin_clock_driver {driver iterms name} {
    global block
    set driver_inst [$driver getInst]
    set master [$driver_inst getMaster]
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x / double([llength $iterms])}]
        set y [expr {$y + $pin_y / double([llength $iterms])}]
    }
    set twin [odb::dbInst_create $block $master $name]
    foreach input [$driver_inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            [$twin findITerm [[$input getMTerm] getName]] connect [$input getNet]
        }
    }
    set twin_net [odb::dbNet_create $block ${name}_net]
    $twin_net setSigType CLOCK
    [$twin findITerm [[$driver getMTerm] getName]] connect $twin_net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $twin_net
    }
    $twin setLocation [expr {round($x) - [$master getWidth] / 2}] [expr {round($y) - [$master getHeight] / 2}]
    $twin setPlacementStatus PLACED
}

proc split_slow_clock_loads {limit {prefix clk_slew_twin}} {
    global block
    set dbu [$block getDbUnitsPerMicron]
    set slow {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[get_property $pin slew_max_rise] > $limit} {
            set iterm [sta::sta_to_db_pin $pin]
            dict lappend slow [[$iterm getNet] getName] $iterm
        }
    }
    set twins 0
    set sized 0
    dict for {net_name slow_iterms} $slow {
        set net [$block findNet $net_name]
        set driver ""
        set squares {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            set square [list [expr {int($x / $dbu / 15)}] [expr {int($y / $dbu / 15)}]]
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                set driver_square $square
            } else {
                dict lappend squares $square $iterm
            }
        }
        if {$driver eq ""} {
            continue
        }
        set added 0
        if {[dict size $squares] > 1} {
            dict for {square iterms} $squares {
                if {$square eq $driver_square || ![llength [lmap iterm $iterms {expr {$iterm in $slow_iterms ? 1 : [continue]}}]]} {
                    continue
                }
                twin_clock_driver $driver $iterms ${prefix}_$twins
                incr twins
                incr added
            }
        }
        if {!$added} {
            set before [[[$driver getInst] getMaster] getName]
            set after [size_up_clock_driver [$driver getInst] $net $limit]
            puts [format "ECO clock net %s: driver %s sized from %s to %s, slowest sink %.1f ps" $net_name \
                [[$driver getInst] getName] $before $after [slowest_sink $net]]
            incr sized
        }
    }
    puts "ECO clock nets with sinks over $limit ps: [dict size $slow], drivers sized: $sized, driver twins added: $twins"
}
