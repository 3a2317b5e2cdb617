# Functional ECO: netlist edit, placement and repair

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set stage eco_edit
set eco $env(ECO_NAME)
open_clocked_stage $env(ECO_START_DB) -placement
set block [ord::get_db_block]
set db [ord::get_db]
source $env(ECO_CHANGES)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} {Metal2 0.25 Metal3 0.4 Metal4 0.05 Metal5 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Write names as the database keeps flattened ones, with escaped brackets
proc database_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "eco_edit: no net $name" }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco_edit: no instance $name" }
    return $inst
}

# Note the cells of the start database
foreach inst [$block getInsts] {
    set start_names([$inst getName]) 1
}

# Keep the routes of the start database
global_route -start_incremental

# Note every net whose pins change
set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
}

# Remove the gates left without loads
foreach name $eco_removed {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
    odb::dbInst_destroy $inst
}
stage_log $stage "[llength $eco_removed] cells removed"

# Add the new nets and cells
foreach name $eco_nets {
    odb::dbNet_create $block [database_name $name]
}
set new_insts {}
foreach entry $eco_cells {
    lassign $entry name master_name x y pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "$stage: no master $master_name" }
    set inst [odb::dbInst_create $block $master [database_name $name]]
    $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $inst setPlacementStatus PLACED
    foreach {pin net_name} $pins {
        set net [find_net $net_name]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend new_insts $inst
}
stage_log $stage "[llength $new_insts] cells added"
foreach inst $new_insts {
    set placed_names([$inst getName]) 1
}

# Reconnect the changed pins
foreach entry $eco_reconnect {
    lassign $entry name pin net_name
    set iterm [[find_inst $name] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    set net [find_net $net_name]
    $iterm connect $net
    touch $net
}
stage_log $stage "[llength $eco_reconnect] pins reconnected"

# Drop nets left without pins
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}
global_connect

# Take out the fill
# Fill goes back in at the end. Without it the gaps between the start
# database's cells take the new cells near their estimated places.
remove_fillers

# Lock the start database's cells in place
proc lock_start_cells {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [info exists ::start_names([$inst getName])]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock_cells {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Legalize only the new cells
set locked [lock_start_cells]
detailed_placement
check_placement

# Route the changed nets
# Their old wires are taken off, and the global router routes them again
# around the start database's routes.
proc unroute {names} {
    set count 0
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}
stage_log $stage "[dict size $touched] nets changed, [unroute [dict keys $touched]] of them unrouted"
global_route -end_incremental -congestion_report_file $flow_dir/${eco}_1_edit.congestion.rpt
save_stage ${eco}_1_edit
report_corner_timing ${eco}_1_edit -global_routing

# Repair what the change broke
# Every cell and net of the start database is held, so only the new logic
# is sized and buffered.
proc hold_start_database {value} {
    global start_names touched
    foreach inst [[ord::get_db_block] getInsts] {
        if {[info exists start_names([$inst getName])]} { $inst setDoNotTouch $value }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && ![dict exists $touched [$net getName]]} { $net setDoNotTouch $value }
    }
}
hold_start_database 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
unlock_cells $locked
foreach inst [$block getInsts] {
    if {![info exists start_names([$inst getName])] && ![info exists placed_names([$inst getName])]} {
        foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    }
}
hold_start_database 0
stage_log $stage "[unroute [dict keys $touched]] changed nets unrouted after repair"
global_route -end_incremental -congestion_report_file $flow_dir/${eco}_2_repair.congestion.rpt
save_stage ${eco}_2_repair
report_corner_timing ${eco}_2_repair -global_routing
