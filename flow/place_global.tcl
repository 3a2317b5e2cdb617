# Global placement

source [file join [file dirname [info script]] common.tcl]
set stage place_global
open_stage $flow_dir/3_pdn.odb
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Hold the control nets
# Timing-driven placement would buffer the resets and scan enables as long
# strings. They are held untouched here and get balanced trees after
# placement.
source [file join [file dirname [info script]] fanout_tree.tcl]
set control_nets [lmap name [control_nets $stage] {get_nets $name}]
set_dont_touch $control_nets

# Spread the cells
# Timing-driven placement also buffers and sizes on the way. The scan chains
# are stitched after it, so their wires do not pull the logic apart.
stage_log $stage "placing [llength [[ord::get_db_block] getInsts]] instances"
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1
unset_dont_touch $control_nets

save_stage 4_place_global
