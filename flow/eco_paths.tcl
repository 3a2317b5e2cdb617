# Timing of the paths that an ECO changed

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set stage eco_paths
source $env(ECO_CHANGES)
read_corner_libraries
read_db $env(PATHS_DB)
# Read one extraction for both corners, or the sign-off's own for each
if {[info exists env(PATHS_SPEF_SLOW)] && $env(PATHS_SPEF_SLOW) ne ""} {
    read_spef -corner slow $env(PATHS_SPEF_SLOW)
    read_spef -corner fast $env(PATHS_SPEF_FAST)
} else {
    read_spef $env(PATHS_SPEF)
}
read_clocked_constraints
set block [ord::get_db_block]

proc database_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Report each changed net's routed length and the endpoints behind it
# A tie net has no path to report. Each endpoint gets its worst setup and
# hold slack through the net at both corners.
set report [open $env(PATHS_REPORT) w]
puts $report "net,routed_um,sinks,endpoint,setup_slow_ns,setup_fast_ns,hold_slow_ns,hold_fast_ns"
foreach name $eco_changed_nets {
    set net [$block findNet [database_name $name]]
    if {$net eq "NULL" || [string match sg13g2_tie* $name]} continue
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / 1000.0}]
    set pins [get_pins -of_objects [get_nets [database_name $name]]]
    set slacks [dict create]
    foreach {delay corner} {max slow max fast min slow min fast} {
        foreach path [find_timing_paths -through $pins -path_delay $delay -scene $corner \
                          -group_path_count 50 -endpoint_path_count 1] {
            set endpoint [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            # keep the worst of the path groups that reach an endpoint
            if {![dict exists $slacks $endpoint $delay$corner] || $slack < [dict get $slacks $endpoint $delay$corner]} {
                dict set slacks $endpoint $delay$corner $slack
            }
        }
    }
    dict for {endpoint values} $slacks {
        set row [list $name [format %.1f $length] [expr {[llength [$net getITerms]] - 1}] $endpoint]
        foreach key {maxslow maxfast minslow minfast} {
            lappend row [expr {[dict exists $values $key] ? [format %.3f [dict get $values $key]] : "none"}]
        }
        puts $report [join $row ,]
    }
    stage_log $stage "$name: [format %.1f $length] um, [dict size $slacks] endpoints"
}
close $report
