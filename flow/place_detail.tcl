# Detailed placement

source [file join [file dirname [info script]] common.tcl]
set stage place_detail
open_stage $flow_dir/5_scan_stitch.odb
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Legalize
detailed_placement
check_placement

# Give every wide net a balanced tree
# The synthesized netlist's own buffers come out first. Each net of nine or
# more sinks, the resets, scan enables and decoded selects among them, is then
# cut by place into groups of eight, a buffer for each, level by level.
source [file join [file dirname [info script]] fanout_tree.tcl]
set removed [synthesis_buffers]
if {[llength $removed]} { remove_buffers [get_cells $removed] }
stage_log $stage "[llength $removed] synthesis buffers removed"
set tree_buffers 0
set deepest 0
foreach name [wide_nets 9] {
    lassign [build_fanout_tree $name 8 {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}] levels buffers
    incr tree_buffers [llength $buffers]
    set deepest [expr {max($deepest, $levels)}]
}
stage_log $stage "wide nets: $tree_buffers tree buffers, at most $deepest levels"

# Repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
repair_design -case_ports
repair_tie_fanout -separation 5 [lindex $tie_low_cell 0]/[lindex $tie_low_cell 1]
repair_tie_fanout -separation 5 [lindex $tie_high_cell 0]/[lindex $tie_high_cell 1]

# Legalize the new buffers
detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area

# Connect and check the supplies of the new cells
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Report timing at the slow corner
report_stage_timing 6_place
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/6_place.electrical.rpt

save_stage 6_place 1
write_verilog $flow_dir/6_place.v
