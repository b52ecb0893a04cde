set root [file dirname [file dirname [file normalize [info script]]]]

proc stop {message} {
    puts "VIEW ERROR: $message"
    exit 1
}

# INPUTS
foreach name {LEVEL CORNER MODE SIDE SDC TABLE FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set level $::env(LEVEL)
set side $::env(SIDE)
if {$side ni {netlist view}} {
    stop "SIDE is $side, must be netlist or view"
}
set inputs [list $::env(SDC)]
if {$side eq "netlist"} {
    foreach name {NETLIST SPEF} {
        lappend inputs $::env($name)
    }
    if {$level eq "graupel_pbc"} {
        lappend inputs $::env(SLICE_VIEW) [file rootname $::env(SLICE_VIEW)]_early.lib
    }
} else {
    lappend inputs $::env(VIEW) [file rootname $::env(VIEW)]_early.lib $::env(WRAPPER)
}
foreach path $inputs {
    if {![file readable $path]} {
        stop "cannot read $path"
    }
}

# LIBRARIES
source $root/flow/platform.tcl
suppress_msg 1212
foreach lib [concat [corner_libs $::env(CORNER)] $sram_libs] {
    read_liberty $lib
}

# DESIGN
# The netlist side is the level's own STA on its extracted wires. The view
# side instantiates the level's Liberty cell once, port to port. A view is
# read as its late model for the max analysis and its early model for the
# min analysis.
if {$side eq "netlist"} {
    if {$level eq "graupel_pbc"} {
        read_liberty -max $::env(SLICE_VIEW)
        read_liberty -min [file rootname $::env(SLICE_VIEW)]_early.lib
    }
    read_verilog $::env(NETLIST)
    if {[catch {link_design $level} message]} {
        stop "$level does not link: $message"
    }
    read_spef $::env(SPEF)
} else {
    read_liberty -max $::env(VIEW)
    read_liberty -min [file rootname $::env(VIEW)]_early.lib
    read_verilog $::env(WRAPPER)
    if {[catch {link_design ${level}_view} message]} {
        stop "${level}_view does not link: $message"
    }
}

# CONSTRAINTS
# The mode's own SDC without its port budgets
if {[catch {read_sdc $::env(SDC)} message]} {
    stop "SDC does not read: $message"
}
set_propagated_clock [all_clocks]

# PORT ARCS
# Each clock in turn launches and captures every port at its edge with no
# external delay. The worst setup and hold slack of each input port into
# that clock and the latest and earliest path from that clock to each
# output port are written for each data edge, with the data arrival at the
# path's end for the 2% tolerance. Paths between clocks are left out: the
# SDC bounds them by max_delay without clock latency, which a view holds
# inside its arcs.
set table [open $::env(TABLE) w]
set rows 0
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set previous ""
foreach clock [all_clocks] {
    if {$previous ne ""} {
        unset_input_delay -clock $previous $inputs
        unset_output_delay -clock $previous $outputs
    }
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs
    set previous $clock
    set clock_name [get_name $clock]
    foreach {direction ports} [list input $inputs output $outputs] {
        foreach port $ports {
            set name [get_full_name $port]
            foreach edge {rise fall} {
                foreach {check delay} {setup max hold min} {
                    if {$direction eq "input"} {
                        set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay -group_path_count 1]
                    } else {
                        set ends [find_timing_paths -from $clock -${edge}_to $port -path_delay $delay -group_path_count 1]
                    }
                    if {![llength $ends]} {
                        continue
                    }
                    set end [lindex $ends 0]
                    set arrival [get_property [lindex [get_property $end points] end] arrival]
                    set endpoint [get_full_name [get_property $end endpoint]]
                    puts $table [format "%s\t%s\t%s\t%s\t%s\t%.3f\t%.3f\t%s" $direction $name $clock_name $edge $check \
                        [get_property $end slack] $arrival $endpoint]
                    incr rows
                }
            }
        }
    }
}
close $table
puts "VIEW $level $::env(MODE) $::env(CORNER) $side: $rows port arcs"
