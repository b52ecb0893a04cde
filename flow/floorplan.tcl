source $::env(FLOW_DIR)/load.tcl
read_views slow
read_db $out/1_synth.odb
read_mode func

# CORE SIZE
# Cell area is counted with every DFFHQNx1 already swapped for SDFHx1.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set scan_growth [expr {(1.350 - 1.080) * $row_height}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[string match DFFHQNx1_* [$master getName]]} {
            set cell_area [expr {$cell_area + $scan_growth}]
        }
    }
}

proc snap {value grid} {
    return [expr {round(ceil($value / $grid - 1e-6)) * $grid}]
}

# The slice keeps its fixed core. The top is sized from the slice outline:
# two rows of four slices, channels between them and the spine. Widths snap
# to 0.432 um, where the site grid meets the M5 track grid.
if {![llength $hard_blocks]} {
    set core_width [snap [lindex $core_size 0] 0.432]
    set core_height [snap [lindex $core_size 1] [expr {2 * $row_height}]]
} else {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set slice_master [$inst getMaster]
        }
    }
    set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
    set slice_height [expr {double([$slice_master getHeight]) / $dbu}]
    set core_width [snap [expr {4 * $slice_width + 3 * $slice_channel + 2 * $edge_gap}] 0.432]
    set core_height [snap [expr {2 * $slice_height + $spine_height + 2 * $edge_gap}] [expr {2 * $row_height}]]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

puts [format "FLOORPLAN cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]
puts [format "FLOORPLAN utilization %.1f%%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source $::env(FLOW_DIR)/$macro_script
source $::env(FLOW_DIR)/$pin_script
save_stage 2_floorplan
