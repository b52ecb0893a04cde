# SLICE PLACEMENT
# Slices 0 to 3 stand upright in the south row and 4 to 7 in the north row,
# mirrored about the x axis, so every slice's ports face the spine between
# the rows. Columns are a channel apart.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $hard_blocks} {
        dict set slices [$inst getName] $inst
    }
}
if {[dict size $slices] != 8} {
    error "expected eight slices, found [dict size $slices]"
}
set index 0
foreach name [lsort -dictionary [dict keys $slices]] {
    set column [expr {$index % 4}]
    set north [expr {$index >= 4}]
    set x [expr {$core_left + $edge_gap + $column * ($slice_width + $slice_channel)}]
    set y [expr {$core_bottom + $edge_gap + $north * ($slice_height + $spine_height)}]
    place_macro -macro_name $name -location [list $x $y] -orientation [expr {$north ? "MX" : "R0"}]
    [dict get $slices $name] setPlacementStatus FIRM
    incr index
}
