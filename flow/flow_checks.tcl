# Flow checks

source [file join [file dirname [info script]] common.tcl]
set stage flow_checks
set failures 0

proc verdict {item count detail} {
    global failures
    if {$count} {
        puts [format "FAIL  %-12s %s" $item $detail]
        incr failures
    } else {
        puts [format "PASS  %-12s %s" $item $detail]
    }
}

# Catch queries that match nothing
# Each query command of the timer is wrapped while the constraints are read.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename ::$query ::flow_checked_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set result [::flow_checked_QUERY {*}$args]
        if {[llength $result] == 0 && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $result
    }]
}
read_libraries
read_db $flow_dir/5_scan_stitch.odb
read_sdc $env(SDC_FILE)
foreach query $queries {
    rename ::$query {}
    rename ::flow_checked_$query ::$query
}
source $rc_file
foreach query $unmatched { stage_log $stage "matches nothing: $query" }
verdict sdc_matches [llength $unmatched] "[llength $unmatched] queries of the constraints match nothing"

# Check the constraints
# Ports without a delay are left to sign-off, because asynchronous inputs
# are bounded by set_max_delay alone.
set report $flow_dir/flow_checks.setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set channel [open $report]
set findings [string trim [read $channel]]
close $channel

# Leave out a synchronizer's input from a raw reset
# A raw reset that reaches a D pin (the front-end reset into the FIFO read
# side's synchronizer) has no launching clock, so check_setup lists that pin
# as unconstrained, although the reset's set_max_delay bounds the path. The
# pin is left out only where the timer finds that bounded path.
set raw_resets {rst_n fe_rst_n ring_rst_n}
set kept {}
set section ""
foreach line [split $findings \n] {
    if {![string match "  *" $line]} {
        set section $line
    } elseif {[string match "*unconstrained endpoint*" $section]} {
        set pin [get_pins -quiet [string trim $line]]
        if {[llength $pin] == 1} {
            set starts [get_full_name [get_fanin -to $pin -startpoints_only]]
            set outside [expr {[llength $starts] == 0}]
            foreach start $starts { if {$start ni $raw_resets} { set outside 1 } }
            set bounded [llength [find_timing_paths -to $pin -path_delay max]]
            if {!$outside && $bounded} {
                stage_log $stage "bounded by the set_max_delay of $starts: [string trim $line]"
                continue
            }
        }
    }
    lappend kept $line
}
set findings {}
for {set i 0} {$i < [llength $kept]} {incr i} {
    set line [lindex $kept $i]
    set next [lindex $kept [expr {$i + 1}]]
    if {[string match "*unconstrained endpoint*" $line] && ![string match "  *" $next]} continue
    lappend findings $line
}
set findings [string trim [join $findings \n]]
foreach line [split $findings \n] { stage_log $stage $line }
verdict constrained [expr {$findings ne ""}] "check_setup, details in $report"

# Check the macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set illegal 0
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set problems {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "status [$inst getPlacementStatus]" }
    if {[$inst getOrient] ni {R0 MX}} { lappend problems "orientation [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { lappend problems "off the manufacturing grid" }
    foreach other $placed {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend problems "overlaps [$other getName]"
        }
    }
    lappend placed $inst
    if {[llength $problems]} {
        stage_log $stage "$name: [join $problems {, }]"
        incr illegal
    }
}
verdict macros $illegal "[llength $placed] macros placed, $illegal illegal"

# Check the supply pins
# Cells are not yet legal after global placement, so the grid is checked as
# at the floorplan, with each cell supply pin checked for its net.
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {$open_pins < 10} { stage_log $stage "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
            incr open_pins
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        stage_log $stage "$net: $message"
        incr open_pins
    }
}
verdict supply $open_pins "$open_pins supply pins or grids unconnected"

if {$failures} {
    puts "FLOW CHECKS FAIL ($failures)"
    exit 1
}
puts "FLOW CHECKS PASS"
