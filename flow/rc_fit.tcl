# Global-route estimates for the RC fit

source [file join [file dirname [info script]] common.tcl]
set out_dir $env(RC_FIT_DIR)
if {[info exists env(RC_FILE)]} { set rc_file $env(RC_FILE) }
file mkdir $out_dir
read_libraries
read_db $flow_dir/8_global_route.odb

# Estimate with the table
puts "rc_fit: estimating the global routes of $flow_dir with $rc_file"
source $rc_file
estimate_parasitics -global_routing -spef_file $out_dir/estimate.spef

# Write the pin load of every net
set scene [sta::cmd_scene]
set channel [open $out_dir/pins.tsv w]
puts $channel "net\tpin_fF"
foreach net [get_nets *] {
    puts $channel [format "%s\t%.5f" [get_full_name $net] [expr {[$net pin_capacitance $scene max] * 1e15}]]
}
close $channel

# Estimate the length on each layer
# Each pass prices one layer at 1 fF/um and every other at zero, so a net's
# capacitance in that pass is its estimated length on the layer. Only the
# capacitance is changed, which the estimate adds up linearly.
set metals {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend metals [$layer getName] }
}
foreach metal $metals {
    foreach other $metals {
        set_layer_rc -layer $other -capacitance [expr {$other eq $metal ? 1e-3 : 0.0}]
    }
    estimate_parasitics -global_routing -spef_file $out_dir/length_$metal.spef
}

# Estimate the whole length
foreach metal $metals { set_layer_rc -layer $metal -capacitance 1e-3 }
estimate_parasitics -global_routing -spef_file $out_dir/length_total.spef

# Measure the drawn length of the routes
# The estimate scales the capacitance of each global-route segment up or
# down, so the passes above give a priced length rather than a drawn one.
# Resistance is not scaled: at 1 ohm/um and no via resistance, a net's
# resistance is the drawn length of its route.
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "CUT"} { set_layer_rc -via [$layer getName] -resistance 0.0 }
}
foreach metal $metals { set_layer_rc -layer $metal -resistance 1e-3 }
estimate_parasitics -global_routing -spef_file $out_dir/route_length.spef

# Count the vias of the routes
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "CUT"} { set_layer_rc -via [$layer getName] -resistance 1e-3 }
}
foreach metal $metals { set_layer_rc -layer $metal -resistance 0.0 }
estimate_parasitics -global_routing -spef_file $out_dir/route_vias.spef
puts "rc_fit: wrote $out_dir/estimate.spef, pins.tsv, the priced lengths on [join $metals {, }], the drawn lengths and the via counts"
