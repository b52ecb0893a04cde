# SRAM PLACEMENT
# The memories stand upright along the south edge, away from the ports on
# the north edge. Their pins are on one long side, about 210 of them on a
# register file, and every memory is mirrored so that each pin side faces a
# channel of its own, with the next memory's back across it. Two pin sides
# in one channel held the detailed router's first pass for over 40 minutes.
# The pipeline sits north of them.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

set register_files {}
set head_memory {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeregfile_128x64 { lappend register_files $inst }
        fakeram_256x64 { lappend head_memory $inst }
    }
}
if {[llength $register_files] != 4 || [llength $head_memory] != 1} {
    error "expected four fakeregfile_128x64 and one fakeram_256x64, found [llength $register_files] and [llength $head_memory]"
}
set by_name {}
foreach inst $register_files {
    dict set by_name [$inst getName] $inst
}
set register_files [lmap name [lsort -dictionary [dict keys $by_name]] {dict get $by_name $name}]

# West to east, with MY turning the pins east and R0 keeping them west
set order [list \
    [lindex $register_files 0] MY $macro_channel \
    [lindex $register_files 1] MY $macro_channel \
    [lindex $register_files 2] MY $macro_channel \
    [lindex $register_files 3] MY $macro_channel \
    $head_memory MY 0]
set x $core_left
foreach {inst orientation gap} $order {
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation $orientation
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width + $gap}]
}
