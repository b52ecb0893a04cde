# Copies of a level's SDC files for its timing models, one model a mode.
# write_timing_model counts the input driver into every arc, so
# set_driving_cell goes. The copy keeps its options in ::model_driver, from
# which the clock ports' slew is found. Bounds from ports without clock
# latency (resets, scan inputs) go too: a model's arcs carry the latency,
# and the user bounds those ports again. Case analysis stays: a model holds
# the paths of its own mode only.
proc write_model_constraints {design copies} {
    global root
    file mkdir $copies
    foreach name [glob -tails -directory $root/constraints $design.*.sdc] {
        set source [open $root/constraints/$name]
        set copy [open $copies/$name w]
        foreach line [split [read $source] \n] {
            if {[regexp {^\s*set_driving_cell\M} $line]} {
                if {![regexp {^\s*set_driving_cell\s+(.*\S)\s+\[[^]]*\]\s*$} $line -> options]} {
                    error "MODEL $name: driver not understood: $line"
                }
                puts $copy "set ::model_driver [list $options]"
            } elseif {![regexp {^\s*set_(max|min)_delay\M.*-ignore_clock_latency.*get_ports} $line]} {
                puts $copy $line
            }
        }
        close $source
        close $copy
    }
}

# A model names the clock port of an arc. In shift mode one clock stands
# on several ports (clk, pclk and tck), so the clock is found by its ports.
proc clock_of_port {port} {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] eq $port} {
                return $clock
            }
        }
    }
    error "MODEL no clock is defined on $port"
}

# Worst slack of each check arc that a model holds, {pin clock check edge},
# over the paths from that input port to that clock: a dict keyed the same
# way, without the arcs that the SDC leaves untimed. The port's own input
# delay is taken out of each slack, since it counts from a clock pin whose
# latency the derates also move.
proc arc_slacks {arcs} {
    set slacks {}
    foreach arc $arcs {
        lassign $arc pin clock check edge
        set delay [expr {$check eq "setup" ? "max" : "min"}]
        set ends [find_timing_paths -${edge}_from [get_ports $pin] -to [clock_of_port $clock] -path_delay $delay -group_path_count 1]
        if {![llength $ends]} {
            continue
        }
        set end [lindex $ends 0]
        set launch [get_property [lindex [get_property $end points] 0] arrival]
        set sign [expr {$check eq "setup" ? 1 : -1}]
        dict set slacks $arc [expr {[get_property $end slack] + $sign * $launch}]
    }
    return $slacks
}

# Earliest minus latest arrival at each output port and edge given, over
# the paths that a register launches: a clock-to-output arc holds those
# only, while in shift mode an input reaches some outputs 4 ns late.
proc output_spread {outputs} {
    set ports {}
    foreach port [concat [all_inputs] [all_outputs]] {
        dict set ports [get_full_name $port] 1
    }
    set spread {}
    foreach output $outputs {
        lassign $output pin edge
        set arrivals {}
        foreach delay {max min} {
            set ends [find_timing_paths -${edge}_to [get_ports $pin] -path_delay $delay \
                -group_path_count 50 -endpoint_path_count 50]
            foreach end $ends {
                if {![dict exists $ports [get_full_name [get_property $end startpoint]]]} {
                    lappend arrivals [get_property [lindex [get_property $end points] end] arrival]
                    break
                }
            }
        }
        if {[llength $arrivals] == 2} {
            dict set spread $output [expr {[lindex $arrivals 1] - [lindex $arrivals 0]}]
        }
    }
    return $spread
}

# The SDC file's derates as commands. With relative set, those of single
# cells over the derates of every cell: a user derates the model's delay
# arcs by the global figure only, so the model carries the part that single
# cells (the SRAMs) get on top of it.
proc sdc_derates {sdc_file {relative 0}} {
    set source [open $sdc_file]
    set lines [split [read $source] \n]
    close $source
    set global [dict create -early 1.0 -late 1.0]
    set cells {}
    set commands {}
    foreach line $lines {
        if {[regexp {^\s*set_timing_derate\s+(-early|-late)\s+([0-9.]+)\s*(.*)$} $line -> side factor objects]} {
            lappend commands [string trim $line]
            if {[string trim $objects] eq ""} {
                dict set global $side $factor
            } else {
                lappend cells [list $side $factor $objects]
            }
        }
    }
    if {!$relative} {
        return $commands
    }
    set commands {}
    foreach cell $cells {
        lassign $cell side factor objects
        lappend commands "set_timing_derate $side [expr {$factor / [dict get $global $side]}] $objects"
    }
    return $commands
}

proc apply_derates {commands} {
    unset_timing_derate
    foreach command $commands {
        eval $command
    }
}

# The derates' loss of slack on an arc
proc arc_loss {derated nominal arc} {
    if {![dict exists $derated $arc] || ![dict exists $nominal $arc]} {
        lassign $arc pin clock check
        error "MODEL $pin has a $check arc to $clock that its STA does not time"
    }
    return [expr {[dict get $nominal $arc] - [dict get $derated $arc]}]
}

# INPUT SLEW
# Without the driver an input has no slew, and the model is written at
# ideal edges, while the driver gives the clock tree a slew of about 40 ps
# (mbist_done of the slice 8.8 ps early at SS). Data inputs take their
# driver's slew too, or their check arcs move by about 8 ps the other way.
# Each input gets the slew that the level's driver gives it with the
# derates off, as an input transition. OpenSTA has no command to remove a
# driving cell, and a driving cell without a cell falls back to the
# port's input transition.
proc set_input_slews {} {
    if {![info exists ::model_driver]} {
        error "MODEL the constraints give no input driver"
    }
    unset_timing_derate
    set ports [all_inputs]
    set_driving_cell {*}$::model_driver $ports
    set slews {}
    foreach port $ports {
        lappend slews [list $port [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
    }
    set both_edges [sta::parse_rise_fall_flags none]
    set both_delays [sta::parse_min_max_all_flags none]
    foreach slew $slews {
        lassign $slew port rise fall
        sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL $both_edges $both_delays
        set_input_transition -rise $rise $port
        set_input_transition -fall $fall $port
    }

    # Clock ports for the log
    set summary {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend summary [format "%s %.1f/%.1f" [get_full_name $source] \
                [get_property $source slew_max_rise] [get_property $source slew_max_fall]]
        }
    }
    return [join [lsort -unique $summary] {, }]
}

# A model written and read back as lines
proc model_lines {design library file} {
    write_timing_model -library_name $library -cell_name $design $file
    set source [open $file]
    set lines [split [read $source] \n]
    close $source
    file delete $file
    return $lines
}

# What each line of a model holds: {kind pin clock check edge}, where kind
# is "check" for the value of a setup or hold arc, "delay" for the values
# of a clock-to-output table and empty for any other line. Only scalar check
# arcs can be moved.
proc parse_model {lines} {
    set tags {}
    set pin ""
    set clock ""
    set check ""
    set edge ""
    set edge_arc 0
    set table ""
    foreach line $lines {
        set kind ""
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set check ""
            set edge_arc 0
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock]} {
        } elseif {[regexp {^\s*timing_type\s*:\s*(setup|hold)_(rising|falling)} $line -> check]} {
            set edge_arc 0
        } elseif {[regexp {^\s*timing_type\s*:\s*(rising|falling)_edge} $line]} {
            set check ""
            set edge_arc 1
        } elseif {[regexp {^\s*timing_type} $line]} {
            set check ""
            set edge_arc 0
        } elseif {$check ne "" && [regexp {^\s*(rise|fall)_constraint\(([^)]*)\)} $line -> edge template]} {
            if {$template ne "scalar"} {
                error "MODEL $pin $check arc to $clock is a table ($template), only scalar arcs are derated"
            }
            set table check
        } elseif {$edge_arc && [regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
            set table delay
        } elseif {$edge_arc && [regexp {^\s*(rise|fall)_transition\(} $line]} {
            set table ""
        } elseif {$table ne "" && [regexp {^\s*values\(} $line]} {
            set kind $table
            set table ""
        }
        lappend tags [list $kind $pin $clock $check $edge]
    }
    return $tags
}

# WRITING A MODEL
# write_timing_model leaves timing derates out of its check arcs: its setup
# and hold arcs are those of nominal delays (scan_in[1] of the slice, slow
# corner: setup -6.8 ps in the model, +10.4 ps with the 5% derates of its
# own STA). A user's derates reach the model's delay arcs but never its
# check arcs. So each setup and hold value moves by the loss of slack that
# the level's derates cause on its worst path, so that the model checks
# what the level's own STA checks.
#
# Its clock-to-output arcs are those of the latest path. The early model
# (NAME_early.lib), for the min analysis, moves each of them by the earliest
# path's lead at that port and edge.
proc write_derated_model {design library lib_file sdc_file} {
    set slews [set_input_slews]

    # Arcs of the model
    set arcs {}
    set outputs {}
    foreach tag [parse_model [model_lines $design $library $lib_file.arcs]] {
        lassign $tag kind pin clock check edge
        if {$kind eq "check"} {
            lappend arcs [list $pin $clock $check $edge]
        } elseif {$kind eq "delay"} {
            lappend outputs [list $pin $edge]
        }
    }

    # The model's delay arcs do take the derates, and a user derates them
    # again, so the model itself is written anew with the global derates
    # off and the SRAMs' own share on, and the early model's lead is
    # measured so too.
    apply_derates [sdc_derates $sdc_file 1]
    set spread [output_spread [lsort -unique $outputs]]

    apply_derates [sdc_derates $sdc_file]
    set derated [arc_slacks $arcs]
    unset_timing_derate
    set nominal [arc_slacks $arcs]

    # The model holds an arc for every clock that captures from a port,
    # whatever clock the SDC launches the port from. An arc that the SDC
    # leaves untimed (scan_in into pclk, whose hold from clk is false) is
    # timed with the port also launched from the arc's clock. The delay is
    # added, since an input delay with a reference pin can't be replaced.
    set untimed {}
    foreach arc $arcs {
        if {![dict exists $nominal $arc]} {
            lappend untimed $arc
        }
    }
    if {[llength $untimed]} {
        foreach arc $untimed {
            lassign $arc pin clock
            set_input_delay 0 -clock [clock_of_port $clock] -add_delay [get_ports $pin]
        }
        apply_derates [sdc_derates $sdc_file]
        set derated [dict merge $derated [arc_slacks $untimed]]
        unset_timing_derate
        set nominal [dict merge $nominal [arc_slacks $untimed]]
    }
    apply_derates [sdc_derates $sdc_file 1]
    set lines [model_lines $design $library $lib_file.nominal]

    # Late and early models
    set late {}
    set early {}
    set moved 0
    set led 0
    foreach line $lines tag [parse_model $lines] {
        lassign $tag kind pin clock check edge
        set early_line $line
        if {[regexp {^\s*library\s*\(} $line]} {
            set early_line [string map [list $library ${library}_early] $line]
        } elseif {$kind eq "check"} {
            if {![regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail]} {
                error "MODEL $pin $check arc to $clock has no single value: $line"
            }
            set loss [arc_loss $derated $nominal [list $pin $clock $check $edge]]
            set line [format "%s%.5f%s" $head [expr {$value + $loss}] $tail]
            set early_line $line
            incr moved
        } elseif {$kind eq "delay"} {
            if {![dict exists $spread [list $pin $edge]]} {
                error "MODEL $pin has a clock-to-output arc that its STA does not time"
            }
            if {![regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail]} {
                error "MODEL $pin clock-to-output table is not on one line: $line"
            }
            set lead [dict get $spread [list $pin $edge]]
            set shifted [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $lead}]}]
            set early_line "$head[join $shifted {, }]$tail"
            incr led
        }
        lappend late $line
        lappend early $early_line
    }
    foreach {name text} [list $lib_file $late [file rootname $lib_file]_early.lib $early] {
        set copy [open $name w]
        puts $copy "/* Generated by write_derated_model (flow/model_sdc.tcl) from the final database of $design */"
        puts -nonewline $copy [join $text \n]
        close $copy
    }
    puts "MODEL $lib_file: clock slew $slews ps, $moved setup and hold values derated ([llength $untimed] timed from their own clock), $led clock-to-output tables moved in the early view"
}
