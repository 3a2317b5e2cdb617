# Functional ECO: fill and final views

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set stage eco_finish
set eco $env(ECO_NAME)
read_corner_libraries
read_db $flow_dir/${eco}_3_route.odb
source $rc_file
set_dont_use $dont_use_cells

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement

# Write the layout
save_stage 10_final 1
write_verilog $flow_dir/10_final.v

# Time the extracted layout at both corners
stage_log $stage "extraction resistances [restore_technology_resistance]"
extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $flow_dir/10_final.spef
read_spef $flow_dir/10_final.spef
read_clocked_constraints
report_corner_timing 10_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/10_final.electrical.rpt
report_design_area
