# CLOCK BALANCE
# Procedures that move the top's clock sinks to one target arrival by
# inserting buffers ahead of them: leaf groups of the register trees, and
# the roots of the pclk and tck trees. The tree stage calls them on
# estimated wires and the ECO again on extracted ones.

# Register clock pins below a net, through buffers, inverters and gates
proc clock_sinks {net} {
    set sinks {}
    foreach {leaf pins} [clock_leaves $net] {
        set sinks [concat $sinks $pins]
    }
    return $sinks
}

# Each net below a root that drives register clock pins, with those pins
proc clock_leaves {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                continue
            }
            if {[$master isSequential] && ![string match ICG* [$master getName]]} {
                dict lappend leaves $net [$inst getName]/[[$iterm getMTerm] getName]
            } else {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $leaves
}

# Pins one name at a time: a list of names with escaped brackets matches
# nothing when it is passed whole
proc pin_objects {names} {
    set pins {}
    foreach name $names {
        lappend pins {*}[get_pins $name]
    }
    return $pins
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {[llength $pins] ? $total / [llength $pins] : 0.0}]
}

proc pins_centre {pins} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set x 0.0
    set y 0.0
    foreach pin $pins {
        set inst [$block findInst [join [lrange [split $pin /] 0 end-1] /]]
        lassign [$inst getLocation] inst_x inst_y
        set x [expr {$x + $inst_x / double($dbu) / [llength $pins]}]
        set y [expr {$y + $inst_y / double($dbu) / [llength $pins]}]
    }
    return [list $x $y]
}

# Leaf groups that arrive early get one buffer a round between their
# driver and their registers, until each group's mean is within the
# tolerance below the target.
proc balance_leaves {roots target tolerance buffer rounds tag} {
    for {set round 0} {$round < $rounds} {incr round} {
        set inserted 0
        set block [ord::get_db_block]
        foreach root $roots {
            foreach {net pins} [clock_leaves [$block findNet $root]] {
                if {[mean_arrival $pins] >= $target - $tolerance} {
                    continue
                }
                set name clk_${tag}_leaf_${round}_$inserted
                insert_buffer -buffer_cell $buffer -load_pins [pin_objects $pins] -location [pins_centre $pins] \
                    -buffer_name $name -net_name ${name}_net
                incr inserted
            }
        }
        puts [format "CLOCK leaf round %d: %d early groups delayed, target %.1f ps" $round $inserted $target]
        if {$inserted == 0} {
            break
        }
        estimate_clock_wires
    }
}

# A root's whole tree is delayed by a chain of buffers at its port
proc delay_root {port target tolerance buffer rounds} {
    set block [ord::get_db_block]
    set sinks [clock_sinks [$block findNet $port]]
    for {set round 0} {$round < $rounds} {incr round} {
        set arrival [mean_arrival $sinks]
        puts [format "CLOCK %s registers at %.1f ps, target %.1f ps" $port $arrival $target]
        if {$arrival >= $target - $tolerance} {
            break
        }
        set loads {}
        foreach iterm [[$block findNet $port] getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
        }
        set bterm [$block findBTerm $port]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set dbu [$block getDbUnitsPerMicron]
        set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu) + 2.0}]]
        set name clk_${port}_delay_$round
        insert_buffer -buffer_cell $buffer -load_pins [pin_objects $loads] -location $location \
            -buffer_name $name -net_name ${name}_net
        estimate_clock_wires
    }
}
