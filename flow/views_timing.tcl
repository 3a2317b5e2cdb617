# Port timing of the block or of its model

set views_dir $env(VIEWS_DIR)
set corner $env(VIEWS_CORNER)
set side $env(VIEWS_SIDE)
source [file join [file dirname [info script]] views_corner.tcl]
sta::set_thread_count $env(THREADS)

# Load the routed block, or its model in the wrapper
if {$side eq "block"} {
    read_corner_liberty $corner
    read_verilog $views_dir/ncic.v
    link_design ncic
    read_spef $views_dir/ncic_$corner.spef
} else {
    read_liberty [dict get $corner_cell_lib $corner]
    read_liberty $env(VIEWS_MODEL)
    read_verilog $views_dir/check/ncic_wrapper.v
    link_design ncic_wrapper
}

# Read the model constraints with the clocks at the ports
# Without clock_tree_built the port budgets count from the clock ports,
# which is where the model's arcs count from too. The derates apply to the
# model's clock to output arcs as to the block's cells, since the model
# holds them only in its setup and hold arcs.
read_sdc $views_dir/model/ncic_func.sdc
set_propagated_clock [all_clocks]

# Write the worst slack of each port and check
# Rise and fall, and every clock that a port reaches, count together.
proc worst_slack {direction port delay} {
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst ""
    foreach end [find_timing_paths $option $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

set fp [open $env(VIEWS_SLACKS) w]
puts $fp "port\tcheck\tslack_ns"
set count 0
foreach {direction ports kinds} [list \
    input [all_inputs -no_clocks] {setup max hold min} \
    output [all_outputs] {output_max max output_min min}] {
    foreach port $ports {
        foreach {kind delay} $kinds {
            set slack [worst_slack $direction $port $delay]
            if {$slack ne ""} {
                puts $fp [format "%s\t%s\t%.4f" [get_full_name $port] $kind $slack]
                incr count
            }
        }
    }
}
close $fp
puts "views_timing: $side at the $corner corner, $count port checks in $env(VIEWS_SLACKS)"
