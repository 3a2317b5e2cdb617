# Timing corners

# Read the slow and fast views
proc read_corner_libraries {} {
    global slow_lib fast_lib sram_dir
    define_corners slow fast
    read_liberty -corner slow $slow_lib
    read_liberty -corner fast $fast_lib
    foreach macro $::env(MACROS) {
        read_liberty -corner slow $sram_dir/lib/${macro}_slow_1p08V_125C.lib
        read_liberty -corner fast $sram_dir/lib/${macro}_fast_1p32V_m55C.lib
    }
}

# Read the constraints behind the clock tree
# Port budgets count from the mean arrival at the registers, which the
# constraints look up only once clock_tree_built is set, so the wires must be
# estimated first.
proc read_clocked_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
}

# Open a checkpoint behind the clock tree
proc open_clocked_stage {checkpoint parasitics} {
    global dont_use_cells rc_file
    read_corner_libraries
    read_db $checkpoint
    source $rc_file
    estimate_parasitics $parasitics
    read_clocked_constraints
    set_dont_use $dont_use_cells
}

# Report setup and hold at both corners
proc report_corner_timing {stage {parasitics ""}} {
    global flow_dir
    if {$parasitics ne ""} { estimate_parasitics $parasitics }
    set report $flow_dir/$stage.timing.rpt
    foreach corner {slow fast} {
        report_checks -scenes $corner -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report.$corner
        report_checks -scenes $corner -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report.$corner
    }
    report_checks -path_delay max -group_path_count 20 -format end > $report
    report_checks -path_delay min -group_path_count 20 -format end >> $report
    report_tns >> $report
    report_wns >> $report
    report_worst_slack -min >> $report
    foreach corner {slow fast} {
        stage_log $stage [format "%s corner: setup %.3f ns (TNS %.3f), hold %.3f ns" $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner]]
    }
}
