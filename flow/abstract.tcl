source $::env(FLOW_DIR)/load.tcl
set corner $::env(CORNER)
load_stage 6_place $corner

# CONSTRAINTS FOR THE VIEWS
# write_timing_model counts the input driver into every arc, so the views
# are written from a copy of the SDC without set_driving_cell. Case analysis
# goes too, so one view serves every mode of the top.
set copies $out/abstract_sdc
file mkdir $copies
foreach name [list $::env(DESIGN).func.sdc $::env(DESIGN).ports.sdc] {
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
read_sdc $copies/$::env(DESIGN).func.sdc
set_wire_rc_estimates
estimate_parasitics -placement

# TIMING VIEW
# One corner per session, or the fast view takes the slow clock-to-output.
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $out/$::env(DESIGN)_$corner.lib

# PHYSICAL VIEW
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN).lef
}
