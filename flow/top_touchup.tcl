# The top's last repair, on the routes that its final database ends with.
# The mission step of eco.tcl judges long wires and hold on the detailed
# route stage's wires and then routes every net again from the guides
# (top_eco.tcl), which left two apb_prdata port buffers at 349 and 342 ps of
# slew and one hold endpoint 0.18 ps short at FF in the second closure
# rebuild (runs/closure_top_rebuild2.rst). This step extracts the mission
# step's database, repairs the few misses left on those wires, and routes
# only the nets whose pins changed, in three sessions (TOUCHUP_STEP
# extract; func, which repairs slew, setup and hold in the mission mode;
# shift, which repairs shift hold, routes and writes the final database).
# A step that delayed the top's early clock sinks for flat skew was tried
# here and left out, since its route did not come out clean
# (runs/closure_top_rebuild3.rst, f2949c4).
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
# The incremental route stopped in the mission step, and in a trial of this
# step (u_allocator/grant_block[41]_reg/SE), with DRT-1231 (a pin without
# an access point) on a net that the ECO had not touched, whose old wires
# stood in the way. The router names the pin only in its log, so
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

proc destroy_wires {nets} {
    set destroyed 0
    foreach net $nets {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    return $destroyed
}

# Signal nets that the router's report names in its violations
proc violation_nets {report} {
    global block
    set nets {}
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {![regexp {^\s*srcs:} $line]} {
            continue
        }
        foreach source [lrange [regexp -all -inline {\S+} $line] 1 end] {
            if {[regexp {^net:(.+)$} $source found name]} {
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    set net [$block findNet [string map {\\ {}} $name]]
                }
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
                    lappend nets $net
                }
            }
        }
    }
    close $channel
    return $nets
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

# A route that ends with violations runs again with the wires of the nets
# that they name destroyed, up to three times.
set report $out/9_touchup_drc.rpt
set rounds 0
set access_failures 0
for {set attempt 1} {1} {incr attempt} {
    file delete $report
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter 64 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        incr access_failures
        if {$access_failures == 5 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $log found pin]} {
            error "TOUCHUP detailed route failed on attempt $attempt: $message"
        }
        set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set destroyed [destroy_wires [nets_around $inst_name]]
        puts "TOUCHUP attempt $attempt: DRT-1231 on $pin, wires destroyed on $destroyed nets around it"
        continue
    }
    set violations [count_violations $report]
    if {$violations == 0 || $rounds == 3} {
        break
    }
    incr rounds
    set nets [violation_nets $report]
    set destroyed [destroy_wires $nets]
    puts "TOUCHUP attempt $attempt: $violations violations, wires destroyed on $destroyed of the [llength $nets] nets they name"
}
source $::env(FLOW_DIR)/fill.tcl
puts "TOUCHUP detailed route violations $violations after $attempt attempts"

# HAND-OFF VIEWS
save_stage 6_final
write_def $out/6_final.def
write_verilog -remove_cells [concat {DECAP* FILLER* TAPCELL*}] $out/6_final.v
