# Global placement

source [file join [file dirname [info script]] common.tcl]
set stage place_global
open_stage $flow_dir/3_pdn.odb
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Spread the cells
# Timing-driven placement is left off: it rebuilds buffers before the scan
# chains exist, and the chains are stitched by location right after this.
stage_log $stage "placing [llength [[ord::get_db_block] getInsts]] instances"
global_placement -density 0.55 -pad_left 1 -pad_right 1

save_stage 4_place_global
