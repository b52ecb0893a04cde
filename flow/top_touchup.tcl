# The top's last repair, on the routes that its final database ends with.
# The mission step of eco.tcl judges long wires and hold on the detailed
# route stage's wires and then routes every net again from the guides
# (top_eco.tcl), which left two apb_prdata port buffers at 349 and 342 ps of
# slew and one hold endpoint 0.18 ps short at FF in the second closure
# rebuild (runs/closure_top_rebuild2.rst). This step extracts the mission
# step's database, repairs the few misses left on those wires, and routes
# the nets whose pins changed (every net, if that route does not come out
# clean), in three sessions (TOUCHUP_STEP
# extract; func, which repairs slew, clock sink slew, setup and hold in the
# mission mode;
# shift, which repairs shift hold, routes and writes the final database).
# A step that delayed the top's early clock sinks for flat skew was tried
# here and left out, since its route did not come out clean
# (runs/closure_top_rebuild3.rst, f2949c4).
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/paths_by_unit.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
source $::env(FLOW_DIR)/top_eco.tcl
source $::env(FLOW_DIR)/incremental.tcl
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

# PORT REGISTER SKEW
# Sign-off holds the registers that a port reaches, or that reach a port,
# within 50 ps of their mean clock arrival at each corner. In the fourth
# closure rebuild, 15 of AXI master 0's write-data registers arrived 53.1 ps
# early at SS, on compact leaves of the master's gated tree that the tree
# stage's leaf balance had judged within its tolerance on estimated wires
# (runs/closure_top_rebuild4.rst). On the extracted wires, each leaf whose
# port registers arrive more than the margin before that mean at the slow
# corner gets one buffer ahead of its registers, at their centre.
proc port_registers {clock_name} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {clk pclk tck}} {
            lappend inputs $port
        }
    }
    set names {}
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        lappend names [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
        if {$cell ne ""} {
            lappend names [get_full_name $cell]
        }
    }
    set pins {}
    foreach name [lsort -unique $names] {
        set pin [get_pins -quiet $name/CLK]
        if {$pin eq "" || [string match ICG* [get_property [get_cells $name] ref_name]]} {
            continue
        }
        if {$clock_name in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
            lappend pins [get_full_name $pin]
        }
    }
    return $pins
}

proc delay_early_port_leaves {margin buffer} {
    set pins [port_registers clk]
    set mean [mean_arrival $pins]
    set early {}
    foreach pin $pins {
        if {[get_property [get_pins $pin] arrival_max_rise] < $mean - $margin} {
            dict lappend early [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
        }
    }
    set index 0
    dict for {net_name port_pins} $early {
        set loads {}
        foreach pin [get_pins -of_objects [get_nets $net_name]] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] eq "CLK"
                    && ![string match ICG* [get_property $cell ref_name]]} {
                set iterm [sta::sta_to_db_pin $pin]
                lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        set name clk_port_leaf_$index
        insert_buffer -buffer_cell $buffer -load_pins [pin_objects $loads] -location [pins_centre $loads] \
            -buffer_name $name -net_name ${name}_net
        puts [format "TOUCHUP port leaf %s: %d of its %d registers are port registers over %.1f ps early" \
            $net_name [llength $port_pins] [llength $loads] $margin]
        incr index
    }
    puts [format "TOUCHUP port registers of clk: %d, mean arrival %.1f ps, %d leaves delayed" [llength $pins] $mean $index]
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
set nets_before [net_signatures]
set masters_before [cell_masters]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-$top_signal_layer 0.25
global_route -start_incremental
if {$step eq "func"} {
    delay_early_port_leaves 35.0 $clock_leaf_buffer
    hold_clock_nets 1
    drive_long_wires 290.0 BUFx12f_ASAP7_75t_R touchup_wire
    repair_design
    hold_clock_nets 0
    # The mission step routes every net again, and a leaf net of an AXI
    # master's clock that its repair had passed then read 64.4 ps here at
    # SS and 63.0 ps at TT in sign-off (limit 60), since the wire sets such
    # a slew at every corner. The clock sinks are judged once more on these
    # wires, against 55 ps.
    split_slow_clock_loads 55.0 touchup_clk_twin
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 5.0} {
        repair_timing -setup -setup_margin 5
    }
}
repair_timing -hold -hold_margin 5 -max_buffer_percent 1
report_touchup 9_touchup_${step}_repaired

place_changed_cells $masters_before
set changed [unwire_changed_nets $nets_before]
global_route -end_incremental
puts "TOUCHUP $step: cells added [expr {[llength [$block getInsts]] - [dict size $masters_before]}], nets to route again [llength $changed]"
if {$step eq "func"} {
    set file [open $out/9_touchup_func_nets.txt w]
    puts $file [llength $changed]
    close $file
    save_stage 9_touchup_func
    exit
}

# ROUTING
# Each session writes how many nets it left without wires. With none, the
# mission step's wires stand as they are. Otherwise the nets are routed
# incrementally. In the third closure rebuild that route stopped three
# times with DRT-1231 (a pin without an access point), each time on an
# untouched scan input elsewhere, although the wires of every net around
# the named pin had been destroyed, and it then ended with 86 violations
# that came back each time the nets they named were routed again on their
# old guides (runs/closure_top_rebuild3.rst). A route that stops or ends
# with violations is therefore followed by one route of every net from the
# global route guides, as the mission step routes (flow/top_eco.tcl), which
# ended clean in every rebuild.
set unrouted [expr {[string trim [read [open $out/9_touchup_func_nets.txt]]] + [llength $changed]}]
set report $out/9_touchup_drc.rpt
file delete $report
set violations 0
if {$unrouted == 0} {
    puts "TOUCHUP no net lost its wires: the mission step's route stands"
} else {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter 64 -verbose 1} message]
    set log [utl::teeStringEnd]
    set violations [count_violations $report]
    if {$failed} {
        regexp {\[ERROR (DRT-\d+)\][^\n]*} $log message
        puts "TOUCHUP incremental route of $unrouted nets stopped: $message"
    } else {
        puts "TOUCHUP incremental route of $unrouted nets: $violations violations"
    }
    if {$failed || $violations > 0} {
        set destroyed 0
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr destroyed
            }
        }
        puts "TOUCHUP wires destroyed on $destroyed nets, every net routed from its guides"
        file delete $report
        detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
        set violations [count_violations $report]
    }
}
source $::env(FLOW_DIR)/fill.tcl
puts "TOUCHUP detailed route violations $violations"

# HAND-OFF VIEWS
save_stage 6_final
write_def $out/6_final.def
write_verilog -remove_cells [concat {DECAP* FILLER* TAPCELL*}] $out/6_final.v
