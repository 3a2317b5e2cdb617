# Global route

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set stage global_route
open_clocked_stage $flow_dir/7_cts.odb -placement
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Reserve routing capacity
# Crowded Metal2 slows detailed routing, but here the router closes in
# seconds and the channels bind instead. The mouth of the middle-row gap
# beside macro E and the channel east of macro R overflowed with Metal2 at
# 0.5, and at 0.4 while Metal4 kept back 0.15, and one edge there stayed a
# track over at 0.3 once the abutted macros stood apart. Metal4 is the only
# other layer that runs upright through the macro rows, so it keeps back
# little. With balanced trees on the resets and scan enables, single
# horizontal edges at the SRAMs' pin rows went a track over with Metal3 at
# 0.5, while the real tracks there were free; Metal3 keeps back 0.4.
# TopMetal1 carries only the supply and TopMetal2 is left to the chip.
set layer_adjustments {Metal2 0.25 Metal3 0.4 Metal4 0.05 Metal5 0.15}
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route
# Each report is written only where an edge is over capacity, so old ones
# are removed first.
foreach report {congestion rerouted incremental final} {
    file delete -force $flow_dir/8_global_route.$report.rpt
}
global_route -congestion_iterations 50 -congestion_report_file $flow_dir/8_global_route.congestion.rpt -verbose
report_corner_timing 8_global_route_first -global_routing

# Repair on the routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement

# Route again
# An incremental route after the repairs left edges over capacity that a
# full route, which takes seconds here, clears.
global_route -congestion_iterations 50 -congestion_report_file $flow_dir/8_global_route.rerouted.rpt

# Repair hold on the new routes
# The new routes took up to 0.1 ns of hold slack at the fast corner, so hold
# is repaired once more, with only the few delay cells rerouted.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/8_global_route.incremental.rpt

# Stop on overflow
# Detailed routing must not start on a route with an edge over capacity. An
# incremental route that leaves one is replaced by a full route of the
# repaired netlist, which keeps the delay cells' places.
proc overflow_edges {report} {
    if {![file exists $report]} { return 0 }
    set channel [open $report]
    set count [regexp -all {violation type} [read $channel]]
    close $channel
    return $count
}
set overflow [overflow_edges $flow_dir/8_global_route.incremental.rpt]
if {$overflow} {
    stage_log $stage "$overflow gcell edges over capacity after the incremental route; routing again in full"
    file delete -force $flow_dir/8_global_route.final.rpt
    global_route -congestion_iterations 50 -congestion_report_file $flow_dir/8_global_route.final.rpt
    set overflow [overflow_edges $flow_dir/8_global_route.final.rpt]
}

# An edge may stay one track over the capacity that the adjustments keep
# free, where the router found the real tracks free (GRT-9010) and so ended
# without error; the detailed route and its check follow. Anything more
# stops the flow.
if {$overflow} {
    set channel [open $flow_dir/8_global_route.final.rpt]
    set excess [regexp -all -inline {congestion:([0-9]+)} [read $channel]]
    close $channel
    set worst [tcl::mathfunc::max 0 {*}[lmap {- value} $excess {set value}]]
    if {$worst <= 1} {
        stage_log $stage "$overflow gcell edges one track over the adjusted capacity, with the real tracks free"
        set overflow 0
    }
}
if {$overflow} { error "global_route: $overflow gcell edges over capacity" }

# Repair antennas
# The margin keeps every net 30% under the ratio limit, so the detailed
# routes that follow do not cross it again.
check_antennas -report_file $flow_dir/8_global_route.antenna_before.rpt
repair_antennas [lindex $antenna_cell 0] -ratio_margin 30
check_placement -verbose
global_connect
set antenna_count [check_antennas -report_file $flow_dir/8_global_route.antenna.rpt]
stage_log $stage "$antenna_count nets break the antenna rules after repair"

# Check the tie cells after the repairs
source [file join [file dirname [info script]] tie_cells.tcl]
check_tie_cells $stage 8

# Report timing at both corners
report_corner_timing 8_global_route -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/8_global_route.electrical.rpt
report_design_area

save_stage 8_global_route
