# Functional ECO: detailed route

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set stage eco_route
set eco $env(ECO_NAME)
open_clocked_stage $flow_dir/${eco}_2_repair.odb -global_routing
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Route the changed nets
# The router keeps every complete route of the start database and routes
# the nets that have none.
detailed_route \
    -output_drc $flow_dir/${eco}_3_route.drc.rpt \
    -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 \
    -verbose 1

# Repair antennas on the new routes
# Each round of diodes needs another detailed route.
for {set round 1} {$round <= 3} {incr round} {
    set antenna_count [check_antennas -report_file $flow_dir/${eco}_3_route.antenna.rpt]
    stage_log $stage "round $round: $antenna_count nets break the antenna rules"
    if {$antenna_count == 0} break
    repair_antennas [lindex $antenna_cell 0] -ratio_margin 30
    detailed_route \
        -output_drc $flow_dir/${eco}_3_route.drc.rpt \
        -bottom_routing_layer Metal1 \
        -top_routing_layer Metal5 \
        -verbose 1
}
if {$antenna_count} { error "$stage: $antenna_count nets still break the antenna rules" }
stage_log $stage "[check_wiring] wiring faults"
save_stage ${eco}_3_route
