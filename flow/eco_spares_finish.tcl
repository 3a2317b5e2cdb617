# Metal-only ECO: final views

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set stage eco_spares_finish
set eco $env(ECO_NAME)
read_corner_libraries
read_physical_libraries
read_def $flow_dir/${eco}_2_route.def
source $rc_file
set_dont_use $dont_use_cells

# Check the spliced routing
set antenna_count [check_antennas -report_file $flow_dir/10_final.antenna.rpt]
stage_log $stage "$antenna_count nets break the antenna rules"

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
