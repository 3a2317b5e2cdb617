# Liberty model of one corner

source [file join [file dirname [info script]] views_corner.tcl]
set_thread_count $env(THREADS)
set corner $env(VIEWS_CORNER)
set views_dir $env(VIEWS_DIR)

# Load this corner alone
# With both corners loaded, each model would take the slow corner's clock
# to output, which hides hold misses at the top.
read_corner_liberty $corner
read_db $env(VIEWS_FLOW_DIR)/10_final.odb
read_spef $views_dir/ncic_$corner.spef

# Read the model constraints behind the clock tree
set ::clock_tree_built 1
read_sdc $views_dir/model/ncic_func.sdc
set_propagated_clock [all_clocks]

# Time each cell arc as sign-off does
source $env(VIEWS_TIMER_SETTINGS)
puts "views: timer settings from $env(VIEWS_TIMER_SETTINGS)"

report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1

write_timing_model -library_name ncic_$corner -cell_name ncic $views_dir/ncic_$corner.lib
set_view_header $views_dir/ncic_$corner.lib "/* Timing model of ncic at the $corner corner, written by make views from the final layout */"
puts "views: wrote $views_dir/ncic_$corner.lib"
