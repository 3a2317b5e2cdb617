# Global placement

source [file join [file dirname [info script]] common.tcl]
set stage place_global
open_stage $flow_dir/3_pdn.odb
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Spread the cells
# Placement is timing-driven but leaves the netlist as it is: its own
# buffering strings a wide net's loads behind one buffer after another, and
# the wide nets get balanced trees after placement instead. The scan chains
# are stitched after it, so their wires do not pull the logic apart.
stage_log $stage "placing [llength [[ord::get_db_block] getInsts]] instances"
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.55 -pad_left 1 -pad_right 1

save_stage 4_place_global
