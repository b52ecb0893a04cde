# The top's last repair, on the routes that its final database ends with.
# The mission step of eco.tcl judges long wires and hold on the detailed
# route stage's wires and then routes every net again from the guides
# (top_eco.tcl), which left two apb_prdata port buffers at 349 and 342 ps of
# slew and one hold endpoint 0.18 ps short at FF in the second closure
# rebuild (runs/closure_top_rebuild2.rst). This step extracts the mission
# step's database, repairs the few misses left on those wires, and routes
# only the nets whose pins changed, in three sessions (TOUCHUP_STEP
# extract; func, which delays early clock sinks and repairs slew, setup and
# hold in the mission mode; shift, which repairs shift hold, routes and
# writes the final database).
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/paths_by_unit.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
source $::env(FLOW_DIR)/top_eco.tcl
set step $::env(TOUCHUP_STEP)

# EXTRACTION
# In a session of its own, as in eco.tcl: extraction drops the router's
# patches, so the database that is edited and written never had it run.
# The mission step's database is kept under a name of its own.
if {$step eq "extract"} {
    file copy -force $out/6_final.odb $out/9_eco_mission.odb
    load_stage_corners 9_eco_mission
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out/9_eco_mission.spef
    exit
}

load_stage_corners [dict get {func 9_eco_mission shift 9_touchup_func} $step]
set ::clock_tree_built 1
read_flow_constraints $step
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
eco_constraints $step
set_wire_rc_estimates
set_wire_rc -clock -layer M5
foreach corner {slow fast} {
    read_spef -corner $corner $out/9_eco_mission.spef
}
set block [ord::get_db_block]

proc report_touchup {name} {
    global out
    report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout input_pin} -digits 1 > $out/${name}_paths.rpt
    report_checks -path_delay min -group_path_count 10 -digits 1 > $out/${name}_hold.rpt
    report_check_types -max_slew -violators > $out/${name}_slew.rpt
    puts [format "TOUCHUP %s worst setup slack %.1f ps worst hold slack %.1f ps slew violations %d" $name \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        [sta::max_slew_violation_count]]
}
report_touchup 9_touchup_${step}_before

# Each net as its pins with their cells' places and masters
proc pin_signatures {} {
    global block
    set signatures {}
    foreach net [$block getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# CLOCK SKEW ACROSS THE LEVELS
# Flat timing reads the top's clk registers and the slices' as one tree,
# within 100 ps at the slow corner. In the second closure rebuild the
# slices' registers lay between 464 and 527 ps, and the top's between 426
# and 541 ps, the early ones in the distributor, the allocator and the
# slice ports (runs/closure_top_rebuild2.rst). A slice's registers arrive
# at its clock pin's arrival plus the earliest to latest arrival that the
# slice's abstract measured (clock_spread.txt). In each round the latest
# register of either level sets a target 92 ps earlier: a slice whose
# earliest register is under it gets a buffer ahead of its clock pin, and
# each leaf net of the top with a register under it gets a buffer of its
# own for its registers up to 10 ps past the target, placed at their
# centre (the registers left on the net arrive earlier once the moved
# ones' load is gone, and the band keeps them from falling under the
# target). The wires of these buffers are estimated here; hold repair
# below and in the shift session takes what the delay costs.
proc clk_register_pins {} {
    set pins {}
    foreach pin [sta::all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        if {"clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc slice_clock_pins {} {
    global block
    set pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend pins [get_pins [$inst getName]/clk]
        }
    }
    return $pins
}

proc delay_early_clock_sinks {spread band_width buffer rounds} {
    global block
    set dbu [$block getDbUnitsPerMicron]
    set file [open $::env(BLOCK_DIR)/clock_spread.txt]
    lassign [read $file] slice_earliest slice_latest
    close $file
    for {set round 0} {$round <= $rounds} {incr round} {
        set pins [clk_register_pins]
        set latest 0.0
        foreach pin $pins {
            set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
        }
        set top_latest $latest
        set slice_arrivals {}
        foreach pin [slice_clock_pins] {
            set arrival [get_property $pin arrival_max_rise]
            dict set slice_arrivals [get_full_name $pin] $arrival
            set latest [expr {max($latest, $arrival + $slice_latest)}]
        }
        set target [expr {$latest - $spread}]
        set early_slices [dict keys [dict filter $slice_arrivals script {name arrival} {expr {$arrival + $slice_earliest < $target}}]]
        set early {}
        set band {}
        set earliest $latest
        foreach pin $pins {
            set arrival [get_property $pin arrival_max_rise]
            set earliest [expr {min($earliest, $arrival)}]
            if {$arrival < $target + $band_width} {
                set iterm [sta::sta_to_db_pin $pin]
                set net_name [[$iterm getNet] getName]
                dict lappend band $net_name $iterm
                if {$arrival < $target} {
                    dict set early $net_name 1
                }
            }
        }
        set early [dict filter $band script {net_name iterms} {dict exists $early $net_name}]
        set slice_first [tcl::mathfunc::min {*}[dict values $slice_arrivals]]
        puts [format "TOUCHUP clock round %d: top clk registers from %.1f to %.1f ps, slices' from %.1f ps, latest %.1f ps, target %.1f ps, %d slices and %d leaf nets early" \
            $round $earliest $top_latest [expr {$slice_first + $slice_earliest}] $latest $target [llength $early_slices] [dict size $early]]
        if {(![llength $early_slices] && ![dict size $early]) || $round == $rounds} {
            return
        }
        set index 0
        foreach name $early_slices {
            lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found x y
            insert_buffer -load_pins [get_pins $name] -buffer_cell $buffer \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name clk_skew_slice_${round}_$index -net_name clk_skew_slice_net_${round}_$index
            incr index
        }
        set index 0
        dict for {net_name iterms} $early {
            set x 0.0
            set y 0.0
            set names {}
            foreach iterm $iterms {
                lassign [$iterm getAvgXY] found pin_x pin_y
                set x [expr {$x + $pin_x / double($dbu) / [llength $iterms]}]
                set y [expr {$y + $pin_y / double($dbu) / [llength $iterms]}]
                lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
            insert_buffer -load_pins [pin_objects $names] -buffer_cell $buffer -location [list $x $y] \
                -buffer_name clk_skew_${round}_$index -net_name clk_skew_net_${round}_$index
            incr index
        }
    }
}

# REPAIR
# Slew first: a load over 290 ps at the slow corner (sign-off's limit is
# 320) gets the mission step's long-wire buffers, judged now on the
# extracted wires, and repair_design takes what else is over a limit, with
# the clock nets held. Then setup where it is under 5 ps, and hold with
# 5 ps of margin; the wires that these cells add are estimated, while every
# other wire is the one that is signed off. The shift session repairs
# shift hold only.
if {$step eq "func"} {
    remove_fillers
}
set nets_before [pin_signatures]
set masters_before {}
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-$top_signal_layer 0.25
global_route -start_incremental
if {$step eq "func"} {
    delay_early_clock_sinks 92.0 10.0 $clock_leaf_buffer 5
    hold_clock_nets 1
    drive_long_wires 290.0 BUFx12f_ASAP7_75t_R touchup_wire
    repair_design
    hold_clock_nets 0
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 5.0} {
        repair_timing -setup -setup_margin 5
    }
}
repair_timing -hold -hold_margin 5 -max_buffer_percent 1
report_touchup 9_touchup_${step}_repaired

# Only new and resized cells move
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

# Nets whose pins changed lose their wires and are routed again
set changed {}
set nets_after [pin_signatures]
foreach net [$block getNets] {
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
global_route -end_incremental
puts "TOUCHUP $step: cells added [expr {[llength [$block getInsts]] - [dict size $masters_before]}], nets to route again [llength $changed]"
if {$step eq "func"} {
    save_stage 9_touchup_func
    exit
}

# ROUTING
# The incremental route stopped once, in the mission step, with DRT-1231 (a
# pin without an access point) on a net that the ECO had not touched, whose
# old wires stood in the way. The router names the pin only in its log, so
# the log is captured; the wires of every net on that pin's cell and on the
# cells beside it are destroyed, and the route runs again, up to five
# times.
proc nets_around {inst_name} {
    global block
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
        error "TOUCHUP no cell $inst_name in the database"
    }
    set box [$inst getBBox]
    set reach [expr {2 * [$block getDbUnitsPerMicron]}]
    set nets {}
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach
                || [$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} {
            continue
        }
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
                lappend nets $net
            }
        }
    }
    return $nets
}

for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $out/9_touchup_drc.rpt -droute_end_iter 64 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    if {$attempt == 5 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $log found pin]} {
        error "TOUCHUP detailed route failed on attempt $attempt: $message"
    }
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set destroyed 0
    foreach net [nets_around $inst_name] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "TOUCHUP attempt $attempt: DRT-1231 on $pin, wires destroyed on $destroyed nets around it"
}
source $::env(FLOW_DIR)/fill.tcl

set violations 0
if {[file exists $out/9_touchup_drc.rpt]} {
    set report [open $out/9_touchup_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
puts "TOUCHUP detailed route violations $violations after $attempt attempts"

# HAND-OFF VIEWS
save_stage 6_final
write_def $out/6_final.def
write_verilog -remove_cells [concat {DECAP* FILLER* TAPCELL*}] $out/6_final.v
