source $::env(FLOW_DIR)/load.tcl
set design $::env(DESIGN)
set corner $::env(CORNER)
set handoff $::env(HANDOFF_DIR)
load_stage 6_final $corner

# CONSTRAINTS FOR THE VIEWS
# write_timing_model counts the input driver into every arc, so the model is
# written from copies of the level's SDC without set_driving_cell. Case
# analysis goes too, so one model serves every mode.
set copies $handoff/model_sdc
file mkdir $copies
foreach name [glob -tails -directory $root/constraints $design.*.sdc] {
    set source [open $root/constraints/$name]
    set copy [open $copies/$name w]
    foreach line [split [read $source] \n] {
        if {![regexp {^\s*(set_driving_cell|set_case_analysis)} $line]} {
            puts $copy $line
        }
    }
    close $source
    close $copy
}
set ::clock_tree_built 1
read_sdc $copies/$design.func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# ASAP7 ships one extraction rule set for every corner, so the three SPEF
# files of a level hold the same values.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff/${design}_$corner.spef

# TIMING MODEL
# One corner per session, or every model takes the slow clock-to-output.
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib

# ABSTRACT
# The slice hands over the LEF that the top was built on. The top writes its
# own.
if {$corner eq "slow"} {
    if {[llength $hard_blocks]} {
        write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
    } else {
        file copy -force $out/$design.lef $handoff/$design.lef
    }
}
puts "HANDOFF $design $corner written to $handoff"
