source $::env(FLOW_DIR)/load.tcl
set corner $::env(CORNER)
set stage $::env(ABSTRACT_STAGE)
load_stage $stage $corner

# CONSTRAINTS FOR THE VIEWS
source $::env(FLOW_DIR)/model_sdc.tcl
set copies $out/abstract_sdc
write_model_constraints $::env(DESIGN) $copies

# PARASITICS
# The routed slice is extracted. Before routing the wires are estimated:
# views of the placed slice serve only the top's early checks, and those of
# the slice's clock tree let the top start while the slice routes.
# The extraction is timed as its SPEF file, as sign-off and flat timing
# read it: the parasitics that extract_parasitics leaves in the session
# hold less capacitance than the file (a clock leaf net of the slice:
# 9.0 fF in the session, 18.1 fF read back), which made the slow view's
# clock-to-scan_out arc 306 ps against 368 ps and the slice's clock latency
# early.
if {$stage eq "6_final"} {
    set ::clock_tree_built 1
    read_sdc $copies/$::env(DESIGN).func.sdc
    set_propagated_clock [all_clocks]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out/$::env(DESIGN)_abstract_$corner.spef
    read_spef $out/$::env(DESIGN)_abstract_$corner.spef
} else {
    if {$stage eq "7_cts"} {
        set ::clock_tree_built 1
    }
    read_sdc $copies/$::env(DESIGN).func.sdc
    if {$stage eq "7_cts"} {
        set_propagated_clock [all_clocks]
    }
    set_wire_rc_estimates
    estimate_parasitics -placement
}

# CLOCK LATENCY
# The mean arrival at the slice's registers at the slow corner, which the
# top's tree adds to its slice pins to meet its own registers, and the
# earliest and latest arrival, with which the top's final stage keeps the
# registers of both levels within the flat skew limit.
if {$corner eq "slow"} {
    set total 0.0
    set count 0
    set earliest {}
    set latest {}
    foreach pin [sta::all_registers -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        set total [expr {$total + $arrival}]
        set earliest [expr {$earliest eq "" ? $arrival : min($earliest, $arrival)}]
        set latest [expr {$latest eq "" ? $arrival : max($latest, $arrival)}]
        incr count
    }
    if {!$count} {
        error "ABSTRACT no register clock pins"
    }
    set latency [expr {$total / $count}]
    puts [format "ABSTRACT register clock arrival mean %.1f ps, earliest %.1f ps, latest %.1f ps over %d registers" \
        $latency $earliest $latest $count]
    set file [open $out/clock_latency.txt w]
    puts $file [format %.1f $latency]
    close $file
    set file [open $out/clock_spread.txt w]
    puts $file [format "%.1f %.1f" $earliest $latest]
    close $file
    write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN).lef
}

# TIMING VIEW
# The mission view, which the top is built and signed off on. One corner a
# session, or the fast view takes the slow clock-to-output. The model is
# written last, since it turns the derates off.
write_derated_model $::env(DESIGN) $::env(DESIGN)_$corner $out/$::env(DESIGN)_$corner.lib $copies/$::env(DESIGN).func.sdc
