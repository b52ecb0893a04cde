# CONTROL REGION
# The APB registers, the TAP, the BIST control and the reset synchronizers
# stay at the spine's west end, beside their ports and the clock entry.
# Without a region the crossings' receivers followed their senders, so the
# pclk tree spread over the whole spine and its leaves slewed slowly.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set slice_master [[ord::get_db] findMaster [lindex $hard_blocks 0]]
set spine_bottom [expr {[$core yMin] + round(($edge_gap + [$slice_master getHeight] / double($dbu)) * $dbu)}]
set spine_top [expr {$spine_bottom + round($spine_height * $dbu)}]
set region_left [$core xMin]
set region_right [expr {$region_left + round($control_region_width * $dbu)}]

set region [odb::dbRegion_create $block control]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $region_left $spine_bottom $region_right $spine_top
set group [odb::dbGroup_create $region control]
set members 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $control_units {
        if {[string match $pattern $name]} {
            $group addInst $inst
            incr members
            break
        }
    }
}
puts [format "REGION control %.1f x %.1f um at the spine's west end, %d cells" \
    [expr {($region_right - $region_left) / double($dbu)}] [expr {($spine_top - $spine_bottom) / double($dbu)}] $members]

# LANE REGIONS
# Each slice's lane stages and port registers stand in a band of the spine
# along the slice's pin edge. Left free, timing-driven placement pulled a
# lane's last register up to 200 um from its slice pin, toward the logic
# that feeds it, and that wire slewed at up to 386 ps after routing.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $hard_blocks} {
        continue
    }
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    set band [expr {round($lane_band_height * $dbu)}]
    if {[$inst getOrient] eq "R0"} {
        set band_bottom [expr {[$box yMax] + $halo}]
    } else {
        set band_bottom [expr {[$box yMin] - $halo - $band}]
    }
    set slice_name [$inst getName]
    set prefix [string range $slice_name 0 end-[string length u_slice]]
    set index [regsub -all {[^0-9]} $prefix ""]
    set region [odb::dbRegion_create $block lane_$index]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [$box xMin] $band_bottom [$box xMax] [expr {$band_bottom + $band}]
    set group [odb::dbGroup_create $region lane_$index]
    set members 0
    foreach cell [$block getInsts] {
        set name [$cell getName]
        if {[string first ${prefix}u_lane/ $name] == 0 || [string first ${prefix}u_port/ $name] == 0} {
            $group addInst $cell
            incr members
        }
    }
    puts [format "REGION lanes of %s: %.1f um band, %d cells" $slice_name $lane_band_height $members]
}

# REVISION BIT PAIRS
# The open tie of each revision bit's pair has no net, so global placement
# can put it anywhere. Once global placement ends it is moved beside the tie
# that drives its bit, and legalization keeps the two side by side.
proc place_revision_pairs {args} {
    set block [ord::get_db_block]
    set pairs {}
    foreach name $::revision_ties {
        dict lappend pairs [regsub {\.u_tie_(high|low)$} $name ""] [$block findInst $name]
    }
    dict for {bit ties} $pairs {
        set driving {}
        set open {}
        foreach tie $ties {
            set loads 0
            foreach iterm [$tie getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
                }
            }
            if {$loads} {
                lappend driving $tie
            } else {
                lappend open $tie
            }
        }
        if {[llength $driving] != 1 || [llength $open] != 1} {
            error "REGION revision bit $bit: [llength $driving] tie cells drive it, [llength $open] are open"
        }
        lassign [$driving getLocation] x y
        $open setLocation [expr {$x + [[$driving getMaster] getWidth]}] $y
        $open setPlacementStatus PLACED
    }
    puts "REGION revision bit pairs placed side by side: [dict size $pairs]"
}
trace add execution global_placement leave place_revision_pairs
