# SPARE CELL GROUPS
# Placed after global placement, so that the stitch stage's legalization,
# the power grid, routing, extraction and sign-off all take them in. The
# core is cut into bins of spare_bin um; a bin that holds registers gets one
# group for every spare_registers_per_group of them, each at the register
# nearest the centre of its share, so groups are densest where the
# registers are and never stand over a macro.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bin [expr {round($spare_bin * $dbu)}]

# REGISTERS BY BIN
set bins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [expr {($x - [$core xMin]) / $bin}]
    set row [expr {($y - [$core yMin]) / $bin}]
    dict lappend bins [list $column $row] [list $x $y $inst]
}

# GROUP SITES
# A bin's registers are sorted along its longer side and cut into equal
# shares, one a group.
proc register_nearest {registers x y} {
    set best {}
    set best_distance {}
    foreach register $registers {
        lassign $register register_x register_y
        set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $register
            set best_distance $distance
        }
    }
    return $best
}

set sites {}
foreach key [lsort -dictionary [dict keys $bins]] {
    set registers [lsort -integer -index 0 [dict get $bins $key]]
    set count [llength $registers]
    set groups [expr {max(1, round(double($count) / $spare_registers_per_group))}]
    for {set share 0} {$share < $groups} {incr share} {
        set first [expr {$share * $count / $groups}]
        set last [expr {($share + 1) * $count / $groups - 1}]
        set members [lrange $registers $first $last]
        set sum_x 0.0
        set sum_y 0.0
        foreach register $members {
            lassign $register x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set centre_x [expr {$sum_x / [llength $members]}]
        set centre_y [expr {$sum_y / [llength $members]}]
        lappend sites [register_nearest $members $centre_x $centre_y]
    }
}

# GROUPS
# Every input of a group is tied low by one tie cell, outputs stay open.
# A group that sits among a region's cells joins that region's group, so
# that legalization keeps it inside.
set tie_master [[ord::get_db] findMaster [lindex $tie_low 0]]
set tie_pin [lindex $tie_low 1]
set power_pins {VDD VSS}
set index 0
set spare_count 0
set spare_area 0.0
foreach site $sites {
    lassign $site x y register
    set name ${spare_prefix}${index}
    set region_group [$register getGroup]
    set tie [odb::dbInst_create $block $tie_master ${name}_tie_low]
    set low [odb::dbNet_create $block ${name}_low]
    [$tie findITerm $tie_pin] connect $low
    set members [list $tie]
    foreach {kind cell count} $spare_mix {
        set master [[ord::get_db] findMaster $cell]
        for {set copy 0} {$copy < $count} {incr copy} {
            set spare [odb::dbInst_create $block $master ${name}_${kind}_$copy]
            foreach mterm [$master getMTerms] {
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                    [$spare findITerm [$mterm getName]] connect $low
                }
            }
            lappend members $spare
            incr spare_count
            set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
    }
    foreach member $members {
        $member setLocation [expr {$x - [[$member getMaster] getWidth] / 2}] [expr {$y - [[$member getMaster] getHeight] / 2}]
        $member setPlacementStatus PLACED
        if {$region_group ne "NULL"} {
            $region_group addInst $member
        }
    }
    $low setDoNotTouch 1
    incr index
}

# Power pins are joined before the cells are held, since global_connect
# skips a cell that is dont_touch.
global_connect
hold_spare_cells

# DISTANCE
# The farthest register from its nearest group, from the group sites
set farthest 0
foreach key [dict keys $bins] {
    foreach register [dict get $bins $key] {
        lassign $register x y
        set nearest [register_nearest $sites $x $y]
        lassign $nearest site_x site_y
        set farthest [expr {max($farthest, abs($site_x - $x) + abs($site_y - $y))}]
    }
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match $spare_prefix* [$inst getName]]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
puts [format "SPARES %d groups, %d cells, %.1f um2 (%.2f%% of %.1f um2 of other cells), farthest register %.1f um from a group site" \
    $index $spare_count $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area [expr {$farthest / double($dbu)}]]
