# Global placement

source [file join [file dirname [info script]] common.tcl]
set stage place_global
open_stage $flow_dir/3_pdn.odb
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Spread the cells
# Timing-driven placement also buffers and sizes on the way. The scan chains
# are stitched after it, so their wires do not pull the logic apart.
stage_log $stage "placing [llength [[ord::get_db_block] getInsts]] instances"
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1

save_stage 4_place_global
