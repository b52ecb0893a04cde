set root [file dirname [file dirname [file normalize [info script]]]]
set failures {}

proc stop {message} {
    puts "FLAT ERROR: $message"
    exit 1
}

proc judge {line passed} {
    global failures
    puts "FLAT $line: [expr {$passed ? "pass" : "FAIL"}]"
    if {!$passed} {
        lappend failures $line
    }
}

# INPUTS
foreach name {MODE CORNER TOP_NETLIST SLICE_NETLIST FLAT_OUT FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(FLAT_OUT)
set sdc $root/constraints/graupel_pbc.$mode.sdc
if {$corner ni {slow fast}} {
    stop "CORNER is $corner, must be slow or fast"
}

# Placed databases have no extraction, so a development run names
# PARASITICS=none and gets pin loads only.
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "spef"}]
set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "propagated"}]
set inputs [list $sdc $::env(TOP_NETLIST) $::env(SLICE_NETLIST)]
if {$parasitics eq "spef"} {
    foreach name {TOP_SPEF SLICE_SPEF} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            stop "$name is not set (PARASITICS=none runs without extraction)"
        }
        lappend inputs $::env($name)
    }
} elseif {$parasitics ne "none"} {
    stop "PARASITICS is $parasitics, must be spef or none"
}
if {$clocks ni {propagated ideal}} {
    stop "CLOCKS is $clocks, must be propagated or ideal"
}
foreach path $inputs {
    if {![file readable $path]} {
        stop "cannot read $path"
    }
}
file mkdir $out
puts "FLAT session: mode $mode, corner $corner, parasitics $parasitics, clocks $clocks"

# LIBRARIES
# Standard cells of the corner and the SRAMs' one typical view. The slice
# Liberty is not read, so every slice is timed from its netlist.
source $root/flow/platform.tcl
suppress_msg 1212
foreach lib [concat [corner_libs $corner] $sram_libs] {
    read_liberty $lib
}

# NETLISTS
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {[catch {link_design graupel_pbc} message]} {
    stop "graupel_pbc does not link: $message"
}
set slices [get_cells -filter "ref_name == pbc_slice"]
if {[llength $slices] != 8} {
    stop "[llength $slices] pbc_slice instances in the top netlist, 8 expected"
}
foreach slice $slices {
    if {![get_property $slice is_hierarchical]} {
        stop "[get_full_name $slice] is linked as a cell, not as the slice netlist"
    }
}
set leaves [get_cells -hier -filter "is_hierarchical == 0"]
set boxes {}
foreach cell $leaves {
    if {[get_property $cell liberty_cell] in {"" NULL}} {
        dict incr boxes [get_property $cell ref_name]
    }
}
# Physical cells have no Liberty view and link as empty boxes
dict for {name count} $boxes {
    if {![string match TAPCELL* $name] && ![string match FILLER* $name] && ![string match DECAP* $name]} {
        stop "$count instances of $name have no Liberty cell"
    }
}
set slice_names [lmap slice $slices {get_full_name $slice}]
puts "FLAT linked: [llength $leaves] leaf instances, slices [join $slice_names {, }]"

# PARASITICS
# Nets that cross a slice pin are joined into the top's SPEF first, because
# OpenSTA would use only the top's part of them.
if {$parasitics eq "spef"} {
    set joined $out/graupel_pbc_flat_$corner.spef
    if {[catch {exec python3 $root/scripts/flat_spef.py $::env(TOP_SPEF) $::env(SLICE_SPEF) $joined {*}$slice_names} message]} {
        stop "joining the SPEF failed: $message"
    }
    puts "FLAT $message"
    foreach name $slice_names {
        read_spef -path $name $::env(SLICE_SPEF)
    }
    read_spef $joined

    # A driver without loads, such as an unused input port, has no D_NET
    # and is passed.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set missing {}
    set listing 0
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found \d+ unannotated drivers} $line]} {
            set listing 1
            continue
        }
        if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
            set listing 0
            continue
        }
        if {$listing && [string trim $line] ne ""} {
            set name [string trim $line]
            if {[get_ports -quiet $name] ne ""} {
                set net [get_nets -quiet $name]
            } elseif {[get_pins -quiet $name] ne ""} {
                set net [get_nets -quiet -of_objects [get_pins $name]]
            } else {
                stop "unannotated driver $name cannot be found"
            }
            if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
                lappend missing $name
            }
        }
    }
    if {![info exists partial]} {
        stop "parasitic annotation report not read"
    }
    judge "parasitics: [llength $missing] loaded drivers unannotated, $partial partly" \
        [expr {[llength $missing] == 0 && $partial == 0}]
    foreach name [lrange $missing 0 9] {
        puts "  unannotated $name"
    }
}

# CONSTRAINTS
# With clock_tree_built set, the SDC propagates the clocks before it places
# the port budgets at the mean clock arrival.
if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc $sdc
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# SHIFT ENABLE
# The shift SDC holds scan_enable at 1, which is also the test enable of
# every clock gate, and OpenSTA passes no clock edge through a gate whose
# test enable is held at 1. The case is lifted here and the scan flops' SE
# pins are held instead, so that the gated registers are timed in shift.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_enable]
    set scan_enables {}
    foreach cell [get_cells -hier -filter "ref_name =~ SDF*"] {
        if {![regexp "(^|/)$spare_prefix" [get_full_name $cell]]} {
            lappend scan_enables [get_pins [get_full_name $cell]/SE]
        }
    }
    if {![llength $scan_enables]} {
        stop "no scan flop found"
    }
    set_case_analysis 1 $scan_enables
    puts "FLAT shift: scan_enable free, SE held at 1 on [llength $scan_enables] scan flops"
}

# SLICE SETTINGS
# The slice's own SDC is not read in a flat session. Its SRAM derate and the
# BIST select case of the matching mode are set here, on every copy.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set bist_select [dict create func 1 bist 0]
if {[dict exists $bist_select $mode]} {
    foreach name $slice_names {
        set pin [get_pins -quiet $name/u_mbist/bist_select_reg/QN]
        if {$pin eq ""} {
            stop "$name/u_mbist/bist_select_reg/QN not found"
        }
        set_case_analysis [dict get $bist_select $mode] $pin
    }
}

# The slice's scan port multicycles (its func and bist SDC: with
# scan_enable held low, scan_in reaches only unselected SI pins and scan_out
# is not read), on every copy's scan pins in each mode that holds
# scan_enable low. Without them, the fourth closure rebuild's func session
# failed setup by 9.1 ps on one such path, from the lockup latch
# scan_lockup_chain11_out into slice 5's scan_in[1], which shift mode times
# at the shift clock (runs/closure_top_rebuild4.rst).
if {$mode ne "shift"} {
    foreach name $slice_names {
        set scan_in [get_pins -quiet $name/scan_in*]
        set scan_out [get_pins -quiet $name/scan_out*]
        if {$scan_in eq "" || $scan_out eq ""} {
            stop "$name has no scan_in or scan_out pins"
        }
        set_multicycle_path -setup 5 -through $scan_in
        set_multicycle_path -hold 4 -through $scan_in
        set_multicycle_path -setup 5 -through $scan_out
        set_multicycle_path -hold 4 -through $scan_out
    }
}

# OpenSTA times a port load set after the SPEF wrongly until the SPEF is
# read again
if {$parasitics eq "spef"} {
    read_spef $joined
    file delete $joined
}

# UNCLOCKED REGISTERS
# Every register and latch clock pin must see both edges of a clock, or its
# paths are not timed at all. A clock gate with its test enable held at 1
# passes no rising edge. Spare flops hold their clock on a tie net.
proc clocked {pin} {
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} {
        set found 0
        set paths [$vertex path_iterator $transition max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {\(clock (?:prop|ideal)\)} [$path tag]]} {
                set found 1
                break
            }
        }
        $paths finish
        if {!$found} {
            return 0
        }
    }
    return 1
}

report_checks -path_delay max -group_path_count 1 > /dev/null
set clock_pins [all_registers -clock_pins]
set unclocked {}
set spare_pins 0
foreach pin $clock_pins {
    if {[regexp "(^|/)$spare_prefix" [get_full_name $pin]]} {
        incr spare_pins
    } elseif {![clocked $pin]} {
        lappend unclocked [get_full_name $pin]
    }
}
judge [format "%s %s unclocked register and latch clock pins: %d of %d (%d spare pins apart)" \
    $mode $corner [llength $unclocked] [llength $clock_pins] $spare_pins] [expr {[llength $unclocked] == 0}]
foreach name [lrange $unclocked 0 9] {
    puts "  unclocked $name"
}

# TIMING
set sides [expr {$corner eq "slow" ? "max min" : "min"}]
foreach side $sides {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    if {$worst > 1e20} {
        judge "$mode $corner $check: no constrained path" 0
        continue
    }
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set count [sta::endpoint_violation_count $side]
    judge [format "%s %s %s WNS %.1f ps TNS %.1f ps, %d failing endpoints" $mode $corner $check $worst $total $count] \
        [expr {$worst >= 0}]
    report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded \
        -fields {slew capacitance fanout input_pin} -digits 1 > $out/${mode}_${corner}_$check.rpt
}

# CLOCK TREE
# Insertion is the late arrival of the rising clk edge at every register and
# SRAM clock pin, with the SDC's derates. The arrival at a slice pin is taken
# at the earliest cell that the slice's clk port drives.
proc rise_insertion {pin clock} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {\s(\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> name] && $name eq $clock} {
                lappend found [sta::time_sta_ui [$path arrival]]
            }
        }
        $paths finish
    }
    if {![llength $found]} {
        return ""
    }
    return [tcl::mathfunc::max {*}$found]
}

if {$corner eq "slow" && $mode eq "func"} {
    if {$clocks ne "propagated"} {
        judge "clock insertion and skew: not measured, clocks ideal" 0
    } else {
        set sinks {}
        foreach pin [all_registers -clock_pins] {
            set time [rise_insertion $pin clk]
            if {$time ne ""} {
                dict set sinks [get_full_name $pin] $time
            }
        }
        if {![dict size $sinks]} {
            stop "clk reaches no register clock pin"
        }
        set ranked [lsort -real -stride 2 -index 1 $sinks]
        lassign [lrange $ranked 0 1] early_pin early
        lassign [lrange $ranked end-1 end] late_pin late
        judge [format "clock insertion %.1f ps at %s, limit 595 ps" $late $late_pin] [expr {$late <= 595}]
        judge [format "clock skew %.1f ps (%.1f to %.1f ps over %d clk pins), limit 100 ps" \
            [expr {$late - $early}] $early $late [dict size $sinks]] [expr {$late - $early <= 100}]

        set inside_worst {0 ""}
        set entry_worst {0 ""}
        foreach name $slice_names {
            set entries {}
            foreach pin [get_pins -of_objects [get_nets $name/clk] -filter "direction == input"] {
                set time [rise_insertion $pin clk]
                if {$time ne ""} {
                    lappend entries $time
                }
            }
            if {![llength $entries]} {
                stop "clk does not reach a cell inside $name"
            }
            set entry [tcl::mathfunc::min {*}$entries]
            set inside 0
            dict for {pin time} $sinks {
                if {[string first $name/ $pin] == 0} {
                    set inside [expr {max($inside, $time - $entry)}]
                }
            }
            if {$entry > [lindex $entry_worst 0]} {
                set entry_worst [list $entry $name]
            }
            if {$inside > [lindex $inside_worst 0]} {
                set inside_worst [list $inside $name]
            }
        }
        puts [format "FLAT clock port to slice pin %.1f ps at %s, budget 350 ps: %s" {*}$entry_worst \
            [expr {[lindex $entry_worst 0] <= 350 ? "within" : "over"}]]
        puts [format "FLAT clock inside a slice %.1f ps in %s, budget 220 ps: %s" {*}$inside_worst \
            [expr {[lindex $inside_worst 0] <= 220 ? "within" : "over"}]]
        set report [open $out/clock_insertion.rpt w]
        foreach {pin time} $ranked {
            puts $report [format "%8.1f %s" $time $pin]
        }
        close $report
    }
}

# RESULT
if {[llength $failures]} {
    puts "FLAT result $mode $corner: FAIL ([llength $failures] missed)"
    exit 1
}
puts "FLAT result $mode $corner: pass"
