# CLOCK TRUNK AND SPINE TREE
# The clock enters at the southwest corner. A trunk runs up the west edge
# gap to the spine and along the spine's centre line to its middle, where a
# balanced tree along the spine ends in one tap between each north and south
# pair of slices. A tap drives the pair's clk pins directly and a register
# root that the tree builder expands over the top's registers of that
# column. The slices' own trees then start about as early as the top's.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc place_clock_buffer {name master x y} {
    global block dbu db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc drive {inst net_name loads} {
    global block
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    return $net
}

# GEOMETRY
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $hard_blocks} {
        lappend slices $inst
    }
}
set slice_height [microns [[[lindex $slices 0] getMaster] getHeight]]
set spine_bottom [expr {[microns [$core yMin]] + $edge_gap + $slice_height}]
set spine_centre [expr {$spine_bottom + $spine_height / 2}]

# Slices of one column share their x: the tap stands at the column's centre
set columns {}
foreach inst $slices {
    set box [$inst getBBox]
    dict lappend columns [expr {([$box xMin] + [$box xMax]) / 2}] $inst
}
set column_centres [lsort -integer [dict keys $columns]]
if {[llength $column_centres] != 4} {
    error "expected four slice columns, found [llength $column_centres]"
}

# SINKS
# Every load of the port net but the slices' clk pins is a register, latch
# or clock gate of the top's own logic, and goes to the nearest column.
set clock_net [$block findNet clk]
set slice_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend slice_pins $iterm
    } else {
        lappend register_pins $iterm
    }
}
if {[llength $slice_pins] != 8} {
    error "expected eight slice clk pins on clk, found [llength $slice_pins]"
}
set column_registers [lrepeat 4 {}]
foreach iterm $register_pins {
    lassign [$iterm getAvgXY] found x y
    set nearest 0
    for {set index 1} {$index < 4} {incr index} {
        if {abs($x - [lindex $column_centres $index]) < abs($x - [lindex $column_centres $nearest])} {
            set nearest $index
        }
    }
    lset column_registers $nearest [concat [lindex $column_registers $nearest] [list $iterm]]
}

# TRUNK
# Buffers stand at most about 80 um apart, up the west gap and then along
# the spine's centre line.
set trunk_x [expr {$core_left + 1.0}]
set spine_middle [expr {([lindex $column_centres 1] + [lindex $column_centres 2]) / 2.0 / $dbu}]
set trunk_points [list \
    [list $trunk_x [expr {$spine_centre / 2}]] \
    [list $trunk_x $spine_centre] \
    [list [expr {($trunk_x + $spine_middle) / 2}] $spine_centre] \
    [list $spine_middle $spine_centre]]
set previous_net $clock_net
set trunk_loads {}
set index 0
foreach point $trunk_points {
    set inst [place_clock_buffer clk_trunk_$index $trunk_buffer {*}$point]
    if {$index == 0} {
        foreach iterm [$clock_net getITerms] {
            if {![$iterm isOutputSignal]} {
                $iterm disconnect
            }
        }
        [$inst findITerm A] connect $clock_net
    } else {
        [$inst findITerm A] connect $previous_net
    }
    set previous_net [odb::dbNet_create $block clk_trunk_$index]
    $previous_net setSigType CLOCK
    [$inst findITerm Y] connect $previous_net
    incr index
}

# SPINE TREE
# The middle drives a west and an east branch point halfway between two
# columns, and each of those drives the taps of its two columns.
set branch_nets {}
foreach side {west east} pair {{0 1} {2 3}} {
    set x [expr {([lindex $column_centres [lindex $pair 0]] + [lindex $column_centres [lindex $pair 1]]) / 2.0 / $dbu}]
    set inst [place_clock_buffer clk_branch_$side $trunk_buffer $x $spine_centre]
    [$inst findITerm A] connect $previous_net
    set net [odb::dbNet_create $block clk_branch_$side]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    foreach column $pair {
        dict set branch_nets $column $net
    }
}

# TAPS AND REGISTER ROOTS
set tree_nets {}
for {set column 0} {$column < 4} {incr column} {
    set x [expr {[lindex $column_centres $column] / double($dbu)}]
    set tap [place_clock_buffer clk_tap_$column $trunk_buffer $x $spine_centre]
    [$tap findITerm A] connect [dict get $branch_nets $column]
    set register_root [place_clock_buffer clk_register_root_$column $register_root_buffer [expr {$x + 2.0}] $spine_centre]
    set loads [list [$register_root findITerm A]]
    foreach inst [dict get $columns [lindex $column_centres $column]] {
        lappend loads [$inst findITerm clk]
    }
    drive $tap clk_tap_$column $loads
    lappend tree_nets [drive $register_root clk_register_$column [lindex $column_registers $column]]
}

# GATED AND OTHER CLOCK NETS
# With a net list, the tree builder expands only the nets named, so every
# net behind a clock gate or buffer of any clock is named too.
set queue [concat [lrange $tree_nets 0 end] [list [$block findNet pclk] [$block findNet tck]]]
set tree_nets {}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend tree_nets [$net getName]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] || [$master isBlock]} {
            continue
        }
        if {[regexp {^(ICG|BUF|INV|CKINV)} [$master getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
}
puts "CLOCK trunk of [llength $trunk_points] buffers, four taps, [llength $register_pins] top sinks, tree nets: [llength $tree_nets]"
for {set column 0} {$column < 4} {incr column} {
    puts "CLOCK column $column: [llength [lindex $column_registers $column]] top sinks"
}

# SLICE LATENCY MATCH
# After the tree is built, the top's registers are brought to the slices'
# registers, whose own tree adds the latency that the slice stage measured.
# Gated branches come out later than free ones, and the leaf balance can
# only delay, so a register root is delayed only until nine in ten of its
# registers arrive by that target. Clock gates whose registers are still
# late are fed from higher up, as high as the tap, and every early leaf
# group below the tap is delayed to the target. That includes the leaves
# behind a gate fed from above the register root, such as the first AXI
# master's write data, which otherwise arrived 50 ps before the other port
# registers. In shift the tester drives clk, pclk and tck as one clock, so
# the pclk and tck trees are delayed at their ports to the top's registers
# too.
source $::env(FLOW_DIR)/clock_balance.tcl

proc estimate_clock_wires {} {
    estimate_parasitics -placement
}

# SPREAD LEAVES
# The tree builder can give one leaf registers that stand far apart. The
# first AXI master's registers lie in the channel west of slice 3 and in the
# east gap, and one leaf buffer in the spine drove eight of them in the
# channel and two in the gap, 121 um away. Routed, that net read 162 ps of
# sink slew at TT, and the buffer that the ECO then put ahead of the two far
# registers made them 75 ps late, which failed port skew and flat skew
# (runs/closure_top_rebuild4.rst). Registers of a leaf that stand more than
# a reach from its driver, in groups of registers linked at 20 um, get a
# twin of the driver at their centre, fed from the driver's own input net:
# they gain no stage, and the long wire moves to the net above, which drives
# buffers only.
proc register_groups {points link} {
    set count [llength $points]
    set group {}
    for {set index 0} {$index < $count} {incr index} {
        lappend group $index
    }
    for {set first 0} {$first < $count} {incr first} {
        lassign [lindex $points $first] x1 y1
        for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
            lassign [lindex $points $second] x2 y2
            if {abs($x1 - $x2) + abs($y1 - $y2) > $link} {
                continue
            }
            set from [lindex $group $second]
            set to [lindex $group $first]
            if {$from != $to} {
                set group [lmap value $group {expr {$value == $from ? $to : $value}}]
            }
        }
    }
    set groups {}
    foreach index [lsort -integer -unique $group] {
        set members {}
        foreach point $points owner $group {
            if {$owner == $index} {
                lappend members $point
            }
        }
        lappend groups $members
    }
    return $groups
}

proc split_spread_leaves {reach link tag} {
    global block dbu
    set index 0
    set nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver "NULL"
        set points {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
            } elseif {[is_register [$inst getMaster]]} {
                lassign [$iterm getAvgXY] found x y
                lappend points [list [microns $x] [microns $y] $iterm]
            }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]
                || [[$driver findITerm A] getNet] eq "NULL"} {
            continue
        }
        lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
        set driver_x [microns $driver_x]
        set driver_y [microns $driver_y]
        set far 0
        foreach point $points {
            if {abs([lindex $point 0] - $driver_x) + abs([lindex $point 1] - $driver_y) > $reach} {
                set far 1
            }
        }
        if {!$far} {
            continue
        }
        set split 0
        foreach members [register_groups $points $link] {
            set x 0.0
            set y 0.0
            foreach point $members {
                set x [expr {$x + [lindex $point 0] / [llength $members]}]
                set y [expr {$y + [lindex $point 1] / [llength $members]}]
            }
            if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} {
                continue
            }
            set twin [place_clock_buffer clk_${tag}_twin_$index [[$driver getMaster] getName] $x $y]
            [$twin findITerm A] connect [[$driver findITerm A] getNet]
            drive $twin clk_${tag}_twin_${index}_net [lmap point $members {lindex $point 2}]
            incr index
            set split 1
        }
        incr nets $split
    }
    puts "CLOCK $tag: $nets leaves with registers beyond $reach um of their driver, $index twin buffers"
}

# Arrival by which the given fraction of the pins has its clock
proc late_sink_arrival {pins fraction} {
    set values [lsort -real [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]]
    return [lindex $values [expr {int($fraction * ([llength $values] - 1))}]]
}

proc after_clock_tree {} {
    global block register_root_buffer clock_leaf_buffer clock_delay_buffer
    set slice_latency [string trim [read [open $::env(BLOCK_DIR)/clock_latency.txt]]]
    split_spread_leaves 40.0 20.0 spread
    estimate_clock_wires
    for {set column 0} {$column < 4} {incr column} {
        set target [expr {[slice_pin_arrival $column] + $slice_latency}]

        # Register root
        for {set round 0} {$round < 12} {incr round} {
            set sinks [clock_sinks [$block findNet clk_register_$column]]
            set register_arrival [mean_arrival $sinks]
            set late_arrival [late_sink_arrival $sinks 0.9]
            puts [format "CLOCK column %d: slice registers at %.1f ps, top registers at %.1f ps, 90%% by %.1f ps" \
                $column $target $register_arrival $late_arrival]
            if {$late_arrival >= $target} {
                break
            }
            set root [$block findInst clk_register_root_$column]
            insert_buffer -buffer_cell $register_root_buffer -load_pins [list clk_register_root_$column/A] \
                -location [lmap value [$root getLocation] {microns $value}] \
                -buffer_name clk_register_delay_${column}_$round -net_name clk_register_delay_${column}_$round
            estimate_clock_wires
        }

        # Late gates, early leaves
        set branch [[[$block findInst clk_tap_$column] findITerm A] getNet]
        feed_gates_early clk_register_$column [$branch getName] $target 15.0 $clock_leaf_buffer 20.0 column$column
        estimate_clock_wires
        balance_leaves [list clk_tap_$column] $target 15.0 $clock_leaf_buffer 6 column$column
    }

    # Legalizing the new buffers moved some leaf groups by 10 ps or more on
    # estimated wires, so the leaves are balanced once more on the legal
    # placement. Gates are not fed again there: on shared feed buffers, 22
    # gates of the crossbar came out about 13 ps later.
    detailed_placement
    estimate_clock_wires
    set targets {}
    for {set column 0} {$column < 4} {incr column} {
        set target [expr {[slice_pin_arrival $column] + $slice_latency}]
        lappend targets $target
        balance_leaves [list clk_tap_$column] $target 15.0 $clock_leaf_buffer 6 column${column}_legal
    }
    split_spread_leaves 40.0 20.0 spread_balanced
    estimate_clock_wires
    set top_target [expr {[tcl::mathop::+ {*}$targets] / [llength $targets]}]
    foreach port {pclk tck} {
        delay_root $port $top_target 10.0 $clock_delay_buffer 40
    }
}

proc slice_pin_arrival {column} {
    set worst 0.0
    foreach iterm [[[ord::get_db_block] findNet clk_tap_$column] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set pin [get_pins [[$iterm getInst] getName]/clk]
            set worst [expr {max($worst, [get_property $pin arrival_max_rise])}]
        }
    }
    return $worst
}
