# Metal-only ECO: spare connections

source [file join [file dirname [info script]] common.tcl]
set stage eco_spares
set eco $env(ECO_NAME)
read_db $env(ECO_START_DB)
source $env(ECO_CHANGES)
set block [ord::get_db_block]

# Write names as the database keeps flattened ones, with escaped brackets
proc database_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Count the cells of the start database
set start_cells [llength [$block getInsts]]

# Create the new nets
foreach name $eco_new_nets {
    if {[$block findNet [database_name $name]] ne "NULL"} { error "$stage: net $name exists already" }
    odb::dbNet_create $block [database_name $name]
}

# Reconnect the spares' pins
# Each pin leaves its tie or open net for a net of the change. Every net that
# loses or gains a pin is noted, and must be one of the plan's.
set touched [dict create]
foreach entry $eco_connections {
    lassign $entry inst_name pin net_name
    set inst [$block findInst [database_name $inst_name]]
    if {$inst eq "NULL"} { error "$stage: no instance $inst_name" }
    set net [$block findNet [database_name $net_name]]
    if {$net eq "NULL"} { error "$stage: no net $net_name" }
    # release the spare, which the base layers held with dont_touch
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "$stage: no pin $pin on $inst_name" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $net setDoNotTouch 0
    $iterm connect $net
    dict set touched [$net getName] 1
}
stage_log $stage "[llength $eco_connections] pins connected, [llength $eco_new_nets] nets created"

# Compare the touched nets with the plan
set planned [lsort [lmap name $eco_changed_nets {database_name $name}]]
set found [lsort [dict keys $touched]]
if {$planned ne $found} {
    error "$stage: the nets whose pins changed differ from the plan: found $found, planned $planned"
}
if {[llength [$block getInsts]] != $start_cells} { error "$stage: the cell count changed" }

# Check every changed net for one driver
foreach name $found {
    set drivers 0
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers }
    }
    foreach bterm [[$block findNet $name] getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers }
    }
    if {$drivers != 1} { error "$stage: net $name has $drivers drivers" }
}

# Take the wires off the changed nets
set unrouted 0
foreach name $found {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
    }
}
stage_log $stage "[llength $found] nets changed, $unrouted of them unrouted"
save_stage ${eco}_1_spares 1
