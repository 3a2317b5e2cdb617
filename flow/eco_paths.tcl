# Timing of the paths that an ECO changed

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set stage eco_paths
source $env(ECO_CHANGES)
read_corner_libraries
read_db $env(PATHS_DB)
read_spef $env(PATHS_SPEF)
read_clocked_constraints
set block [ord::get_db_block]

proc database_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Report each changed net's routed length and its worst paths
# A net that the start layout lacks, or a tie net, has no path to report.
set report [open $env(PATHS_REPORT) w]
puts $report "net,routed_um,sinks,setup_slow_ns,setup_fast_ns,hold_slow_ns,hold_fast_ns,endpoint"
foreach name $eco_changed_nets {
    set net [$block findNet [database_name $name]]
    if {$net eq "NULL" || [string match sg13g2_tie* $name]} continue
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / 1000.0}]
    set pins [get_pins -of_objects [get_nets [database_name $name]]]
    set row [list $name [format %.1f $length] [expr {[llength [$net getITerms]] - 1}]]
    set endpoint ""
    foreach {delay corner} {max slow max fast min slow min fast} {
        set path [lindex [find_timing_paths -through $pins -path_delay $delay -scene $corner] 0]
        if {$path eq ""} {
            lappend row none
            continue
        }
        lappend row [format %.3f [get_property $path slack]]
        if {$endpoint eq ""} { set endpoint [get_full_name [get_property $path endpoint]] }
    }
    lappend row $endpoint
    puts $report [join $row ,]
    stage_log $stage [join $row ", "]
}
close $report
