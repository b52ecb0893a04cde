source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$::env(DESIGN).tcl
set out $::env(OUT)
set root $::env(ROOT)
set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl

# Views of the hardened blocks that this level instantiates
proc block_views {corner} {
    global hard_blocks
    set views {}
    foreach block $hard_blocks {
        lappend views $::env(BLOCK_DIR)/$block.lef $::env(BLOCK_DIR)/${block}_$corner.lib
    }
    return $views
}

proc read_views {{corner slow}} {
    global tech_lef cell_lefs sram_lefs sram_libs hard_blocks
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $sram_lefs] {
        read_lef $lef
    }
    foreach {lef lib} [block_views $corner] {
        read_lef $lef
    }
    read_libs $corner
}

proc read_libs {corner} {
    global sram_libs
    foreach lib [concat [corner_libs $corner] $sram_libs] {
        read_liberty $lib
    }
    foreach {lef lib} [block_views $corner] {
        read_liberty $lib
    }
}

proc load_stage {name {corner slow}} {
    global out
    read_libs $corner
    read_db $out/$name.odb
}

proc read_mode {mode} {
    global root
    read_sdc $root/constraints/$::env(DESIGN).$mode.sdc
}

# Constraints for repair: a mode's SDC with case analysis on inner pins
# left out, so that repair in the mission mode also covers the BIST paths to
# the SRAMs. The scan controls stay held, and shift mode gets its own hold
# repair after the tree.
proc read_flow_constraints {{mode func}} {
    global root out
    set copies $out/flow_sdc
    file mkdir $copies
    foreach name [glob -tails -directory $root/constraints $::env(DESIGN).*.sdc] {
        set source [open $root/constraints/$name]
        set copy [open $copies/$name w]
        foreach line [split [read $source] \n] {
            if {![regexp {^\s*set_case_analysis.*get_pins} $line]} {
                puts $copy $line
            }
        }
        close $source
        close $copy
    }
    read_sdc $copies/$::env(DESIGN).$mode.sdc
}

# Slow and fast corners together, for repair of setup and hold at once
proc load_stage_corners {name} {
    global out sram_libs
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib [concat [corner_libs $corner] $sram_libs] {
            read_liberty -corner $corner $lib
        }
        foreach {lef lib} [block_views $corner] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $out/$name.odb
}

proc save_stage {name} {
    global out
    write_db $out/$name.odb
}

# Wire parasitics for placement estimates, from the kit's correlation. The
# kit gives M8 and M9 no resistance, which stops power-grid analysis, so they
# take the extraction rules' values.
proc set_wire_rc_estimates {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# Clock nets held out of repair: the tree's own repair and the top's clock
# scripts size them, and a wire buffer that a later repair puts into a tree
# moves its sinks against the other trees.
proc hold_clock_nets {hold} {
    global spare_prefix
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[string match $spare_prefix* [$net getName]]} {
            continue
        }
        set clock [expr {[$net getSigType] eq "CLOCK"}]
        if {!$clock} {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    set clock 1
                    break
                }
            }
        }
        if {$clock} {
            $net setDoNotTouch $hold
            incr count
        }
    }
    puts "CLOCK nets [expr {$hold ? "held" : "released"}]: $count"
}

# Spare cells stay out of every repair, resize and removal. The tree builder
# stops at a flop or clock gate that is dont_touch (ODB-0370), so those
# are held only once the tree is built.
proc hold_spare_cells {{sequential 0}} {
    global spare_prefix
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $spare_prefix* [$inst getName]]} {
            continue
        }
        set master [$inst getMaster]
        if {!$sequential && ([$master isSequential] || [string match ICG* [$master getName]])} {
            continue
        }
        $inst setDoNotTouch 1
        incr count
    }
    puts "SPARES held out of repair: $count cells"
}
