# Failing setup paths grouped by the units at their ends, so each unit's
# owner sees the paths to pipeline. A unit is the first level of hierarchy
# under the design (u_ctx_pipe), or "ports" for a port.
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {![string match */* $name]} {
        return ports
    }
    return [lindex [split $name /] 0]
}

proc report_paths_by_unit {file {limit 2000}} {
    set paths [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max 0]
    set groups {}
    foreach path $paths {
        set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
        set slack [get_property $path slack]
        if {![dict exists $groups $key]} {
            dict set groups $key [list 0 $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
        lassign [dict get $groups $key] count worst start end
        if {$slack < $worst} {
            set worst $slack
            set start [get_full_name [get_property $path startpoint]]
            set end [get_full_name [get_property $path endpoint]]
        }
        dict set groups $key [list [incr count] $worst $start $end]
    }
    set channel [open $file w]
    puts $channel [format "%-48s %9s %10s  %s" "start unit -> end unit" endpoints "worst ps" "worst path"]
    set ranked [lsort -real -index 0 [lmap key [dict keys $groups] {list [lindex [dict get $groups $key] 1] $key}]]
    foreach entry $ranked {
        set key [lindex $entry 1]
        lassign [dict get $groups $key] count worst start end
        puts $channel [format "%-48s %9d %10.1f  %s -> %s" $key $count $worst $start $end]
    }
    close $channel
    return [llength $paths]
}
