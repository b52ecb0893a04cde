source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/paths_by_unit.tcl
load_stage 4_power
read_mode func
set_wire_rc_estimates
set_dont_use $dont_use_cells

proc report_stage {name} {
    global out
    estimate_parasitics -placement
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew capacitance fanout input_pin} -digits 1 > $out/${name}_paths.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $out/${name}_hold.rpt
    set failing [report_paths_by_unit $out/${name}_units.rpt]
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
            continue
        }
        incr cells
        if {[string match *_SL $master]} {
            incr slvt
        }
    }
    puts [format "PLACE %s worst setup slack %.1f ps TNS %.1f ps worst hold slack %.1f ps failing endpoints %d" $name \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] $failing]
    puts [format "PLACE %s cells %d SLVT %.1f%%" $name $cells [expr {100.0 * $slvt / $cells}]]
    report_design_area
}

# PORT BUFFERS
# Synthesis buffers go first, so that timing-driven placement sizes its own.
# buffer_ports leaves out inputs held by case analysis, so the scan controls
# get theirs by name.
remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
foreach port {scan_mode scan_enable} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets $port] -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# TIE CELLS
# Synthesis maps each constant to one tie cell per module, which then drives
# every pin of that constant (262 loads on one at the slice). Each load gets a
# tie cell of its own here, placed next to it by global placement. The
# revision bits' tie pairs are the RTL's own and stay as they are, so that a
# metal change can move a bit from one tie of its pair to the other.
set block [ord::get_db_block]
set revision_ties {}
foreach inst [$block getInsts] {
    if {$revision_bit_cells ne "" && [string match $revision_bit_cells [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend revision_ties [$inst getName]
    }
}
foreach tie [list $tie_low $tie_high] {
    repair_tie_fanout [join $tie /]
}
set selected 0
foreach name $revision_ties {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "PLACE revision bit tie cell $name was removed"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            incr selected
        }
    }
}
if {2 * $selected != [llength $revision_ties]} {
    error "PLACE [llength $revision_ties] revision bit tie cells, $selected of them drive their bit"
}
puts "PLACE revision bit tie cells kept: [llength $revision_ties], $selected bits"

# UNIT REGIONS
# A level's own script can keep units that belong together in a region.
if {$region_script ne ""} {
    source $::env(FLOW_DIR)/$region_script
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
report_stage 5_placed

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
report_stage 5_repaired

# SPARE CELLS
source $::env(FLOW_DIR)/spares.tcl
global_connect
save_stage 5_global

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
report_stage 6_place
global_connect
save_stage 6_place
