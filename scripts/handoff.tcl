source $::env(FLOW_DIR)/load.tcl
set design $::env(DESIGN)
set corner $::env(CORNER)
set handoff $::env(HANDOFF_DIR)
load_stage 6_final $corner

# CONSTRAINTS FOR THE VIEWS
source $::env(FLOW_DIR)/model_sdc.tcl
set copies $handoff/model_sdc
write_model_constraints $design $copies
set ::clock_tree_built 1
read_sdc $copies/$design.func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# ASAP7 ships one extraction rule set for every corner, so the three SPEF
# files of a level hold the same values. The model is timed on the SPEF as
# read back, with its coupling capacitance, as sign-off reads it; the
# parasitics that the extraction leaves in the session lack it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff/${design}_$corner.spef
read_spef $handoff/${design}_$corner.spef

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
