# Port bits of each name in bus order: the scalar port, or every bit of it
proc port_bits {names} {
    set bits {}
    foreach name $names {
        set matched {}
        foreach port [get_ports -quiet ${name}*] {
            if {[regexp "^${name}(\\\[\\d+\\\])?\$" [get_full_name $port]]} {
                lappend matched [get_full_name $port]
            }
        }
        if {![llength $matched]} {
            error "no port $name"
        }
        lappend bits {*}[lsort -dictionary $matched]
    }
    return $bits
}

# Spreads bits evenly from one point of an edge to another (um along the
# edge), each on a track of its layer, taking the layers in turn.
proc place_pin_row {bits edge from to layers} {
    global block dbu
    set die [$block getDieArea]
    set width [expr {double([$die xMax]) / $dbu}]
    set height [expr {double([$die yMax]) / $dbu}]
    set step [expr {($to - $from) / [llength $bits]}]
    set along [expr {$from + $step / 2}]
    set index 0
    foreach bit $bits {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set pitch [expr {[layer_pitch $layer] / double($dbu)}]
        set on_track [expr {round($along / $pitch) * $pitch + $pitch / 4}]
        switch $edge {
            north { set location [list $on_track [expr {$height - 0.12}]] }
            south { set location [list $on_track 0.12] }
            west { set location [list 0.12 $on_track] }
            east { set location [list [expr {$width - 0.12}] $on_track] }
        }
        set wide [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $dbu}]
        set size [expr {$edge in {north south} ? [list $wide 0.240] : [list 0.240 $wide]}]
        place_pin -pin_name $bit -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set along [expr {$along + $step}]
        incr index
    }
}

proc layer_pitch {name} {
    set layer [[ord::get_db_tech] findLayer $name]
    return [expr {[$layer getDirection] eq "VERTICAL" ? [$layer getPitchX] : [$layer getPitchY]}]
}

# Every port must be on one of the lists
proc check_pin_lists {placed} {
    set every [lmap port [get_ports *] {get_full_name $port}]
    if {[llength [lsort -unique $placed]] != [llength $every]} {
        error "pin lists cover [llength [lsort -unique $placed]] of [llength $every] ports"
    }
}
