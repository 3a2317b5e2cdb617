# Constraints of one mode

source [file join [file dirname [info script]] views_corner.tcl]
set_thread_count $env(THREADS)
set mode $env(VIEWS_MODE)
set views_dir $env(VIEWS_DIR)

# Load both corners
# The port budgets take the register nearest the mean clock arrival at
# every corner, so both are timed before the constraints are read.
define_corners slow fast
foreach corner {slow fast} {
    read_corner_liberty $corner -corner $corner
}
read_db $env(VIEWS_FLOW_DIR)/10_final.odb
foreach corner {slow fast} {
    read_spef -corner $corner $views_dir/ncic_$corner.spef
}

set ::clock_tree_built 1
read_sdc constraints/ncic_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $views_dir/ncic_$mode.sdc

# Drop the library names from the port drivers
# The writer names the slow library, which a session of the fast corner
# alone does not have.
set fp [open $views_dir/ncic_$mode.sdc]
set text [read $fp]
close $fp
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set fp [open $views_dir/ncic_$mode.sdc w]
puts -nonewline $fp $text
close $fp
puts "views: wrote $views_dir/ncic_$mode.sdc"
