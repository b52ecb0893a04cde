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

# Every clock net below a root with each load pin on it, through buffers,
# inverters and clock gates down to the registers
proc clock_tree_loads {root} {
    set loads {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal] || [$master isBlock]} {
                continue
            }
            lappend loads $net $iterm
            if {[is_register $master]} {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $loads
}

proc is_register {master} {
    return [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
}

# Each net below a root that drives register clock pins, with those pins
proc clock_leaves {root} {
    set leaves {}
    foreach {net iterm} [clock_tree_loads $root] {
        set inst [$iterm getInst]
        if {[is_register [$inst getMaster]]} {
            dict lappend leaves $net [$inst getName]/[[$iterm getMTerm] getName]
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

# Clock gates below a net, with the nets their outputs drive
proc clock_gates {root} {
    set gates {}
    foreach {net iterm} [clock_tree_loads $root] {
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gated_net [[$inst findITerm GCLK] getNet]
            if {$gated_net ne "NULL"} {
                lappend gates $inst $gated_net
            }
        }
    }
    return $gates
}

# The clock nets above a pin, nearest first, up to a net named stop
proc nets_above {iterm stop} {
    set nets {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        lappend nets $net
        if {[$net getName] eq $stop} {
            break
        }
        set driver "NULL"
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    return $nets
}

proc net_arrival {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] arrival_max_rise]
        }
    }
    return 0.0
}

# A clock gate's registers sit a whole gate and its own tree below the
# gate's clock pin, so a gate whose registers arrive late is fed from a
# net higher up in its tree, through a buffer beside the gate. The net is
# the lowest one that arrives at least the lateness, plus the buffer's
# delay, ahead of the gate's own clock net. Gates fed from one net share
# a buffer if they stand within one 30 um square.
proc feed_gates_early {root stop target tolerance buffer buffer_delay tag} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set groups {}
    foreach {gate gated_net} [clock_gates [$block findNet $root]] {
        set sinks [clock_sinks $gated_net]
        if {![llength $sinks]} {
            continue
        }
        set late [expr {[mean_arrival $sinks] - $target}]
        if {$late <= $tolerance} {
            continue
        }
        set clock_pin [$gate findITerm CLK]
        set wanted [expr {[net_arrival [$clock_pin getNet]] - $late - $buffer_delay}]
        set feed ""
        foreach net [lrange [nets_above $clock_pin $stop] 1 end] {
            if {[$net getName] eq $stop} {
                break
            }
            set feed $net
            if {[net_arrival $net] <= $wanted} {
                break
            }
        }
        if {$feed ne ""} {
            lassign [$gate getLocation] gate_x gate_y
            set square [list [expr {$gate_x / $dbu / 30}] [expr {$gate_y / $dbu / 30}]]
            dict lappend groups [list [$feed getName] $square] $gate
        }
    }
    set index 0
    dict for {key gates} $groups {
        set feed_name [lindex $key 0]
        set x 0
        set y 0
        foreach gate $gates {
            lassign [$gate getLocation] gate_x gate_y
            set x [expr {$x + $gate_x / [llength $gates]}]
            set y [expr {$y + $gate_y / [llength $gates]}]
        }
        set name clk_${tag}_gate_feed_$index
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] $name]
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect [$block findNet $feed_name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$inst findITerm Y] connect $net
        foreach gate $gates {
            set clock_pin [$gate findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect $net
        }
        incr index
    }
    puts [format "CLOCK %s: %d clock gates fed early through %d buffers, target %.1f ps" $root \
        [llength [concat {*}[dict values $groups]]] $index $target]
}
