# Copies of a level's SDC files for its timing models. write_timing_model
# counts the input driver into every arc, so set_driving_cell goes, and so
# does case analysis, so that one model serves every mode.
proc write_model_constraints {design copies} {
    global root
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
}
