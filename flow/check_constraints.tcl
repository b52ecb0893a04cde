source $::env(FLOW_DIR)/load.tcl
load_stage 6_place
set mode $::env(MODE)
set failures {}

# NAMES
# Every object that the SDC names must exist.
sta::redirect_string_begin
read_sdc $root/constraints/$::env(DESIGN).$mode.sdc
set read_messages [sta::redirect_string_end]
foreach line [split $read_messages \n] {
    if {[regexp {not found|no valid objects} $line]} {
        lappend failures "$line"
    }
}

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, and so
# leaves every gated register untimed in shift. Here the scan flops' SE pins
# are held instead and the gates' SE is left free, as sign-off times them.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_enable]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]] && ![string match $spare_prefix* [$inst getName]]} {
            set_case_analysis 1 [get_pins [string map {\\ {}} [$inst getName]]/SE]
        }
    }
}

# COVERAGE
# No endpoint, register or port may be left unconstrained. Scan inputs of
# flops whose chain is not stitched yet have no net and are counted apart,
# and so are the scan outputs until then.
set floating {}
foreach inst [[ord::get_db_block] getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
        dict set floating "[string map {\\ {}} [$inst getName]]/SI" 1
    }
}
# Spare cells hold every input on their group's tie net, so a spare flop's
# clock and data pins are unclocked and unconstrained by design. Those pins
# are counted apart, and only while they are on a tie net.
set tied_spare_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $spare_prefix* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [string match $spare_prefix*_low [$net getName]]} {
            dict set tied_spare_pins "[$inst getName]/[[$iterm getMTerm] getName]" 1
        }
    }
}
set spare_pins 0

sta::redirect_string_begin
check_setup -verbose
set setup_messages [sta::redirect_string_end]
set section ""
set unstitched 0
foreach line [split $setup_messages \n] {
    if {[regexp {^Warning: (.*)$} $line -> section]} {
        continue
    }
    set object [string trim $line]
    if {$object eq ""} {
        continue
    }
    if {[dict exists $tied_spare_pins [string map {\\ {}} $object]]} {
        incr spare_pins
        continue
    }
    set unstitched_output [expr {[dict size $floating] && [string match scan_out* $object]}]
    if {[string match *unconstrained* $section] && ([dict exists $floating [string map {\\ {}} $object]] || $unstitched_output)} {
        incr unstitched
        continue
    }
    lappend failures "$section $object"
}

puts "CHECK constraints $mode: [llength [all_registers]] registers, $unstitched unstitched scan inputs and $spare_pins tied spare pins left out"
foreach failure [lrange $failures 0 40] {
    puts "CHECK FAIL $mode: $failure"
}
if {[llength $failures]} {
    puts "CHECK constraints $mode FAILED: [llength $failures] problems"
    exit 1
}
puts "CHECK constraints $mode passed"
