# Detailed route

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set stage detailed_route
open_clocked_stage $flow_dir/8_global_route.odb -global_routing
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Fill the rows
# Plain fill only, placed ahead of routing: decap cells break rule M1.b
# beside routed Metal1.
filler_placement $fill_cells
global_connect
check_placement

# Route on Metal1 to Metal5
detailed_route \
    -output_drc $flow_dir/9_route.drc.rpt \
    -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 \
    -verbose 1

# Check the wires
set antenna_count [check_antennas -report_file $flow_dir/9_route.antenna.rpt]
stage_log $stage "$antenna_count nets break the antenna rules"
# The wiring check also counts rings in Metal1, which are neither opens nor
# shorts, and finish_route could not open the two that the router left.
stage_log $stage "[check_wiring] wiring faults"

save_stage 9_route
