# Clock tree

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set stage cts
read_corner_libraries
read_db $flow_dir/6_place.odb
source $rc_file
read_sdc $env(SDC_FILE)
set_dont_use $dont_use_cells
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {$value / double($::dbu)}
}

proc net_of_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    error "cts: [$inst getName] has no output net"
}

# Find the trunk line
# The trunk runs from the clock pin down the centre line of the core, which
# passes through the gap of the middle row, to the core centre.
set core [$block getCoreArea]
set centre_x [microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set centre_y [microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set top_y [microns [$core yMax]]
set clock_pin [$block findBTerm $env(CORE_CLOCK)]
set pin_box [$clock_pin getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
stage_log $stage [format "clock pin at x %.2f, core centre %.2f %.2f" $pin_x $centre_x $centre_y]

# Place the trunk buffers
# Each trunk stage is a root buffer placed on the centre line, about 240 um
# apart, which keeps every trunk wire within one strong buffer's reach.
set trunk_step 240.0
set stages [expr {max(1, int(ceil(($top_y - $centre_y) / $trunk_step)))}]
set clock_net [$block findNet $env(CORE_CLOCK)]
set trunk {}
for {set index 0} {$index <= $stages} {incr index} {
    set y [expr {$top_y - 20.0 - $index * ($top_y - 20.0 - $centre_y) / $stages}]
    set x [expr {$index == 0 ? $pin_x : $centre_x}]
    set buffer [insert_buffer -buffer_cell $clock_root_buffer -net [$clock_net getName] \
        -location [list $x $y] -buffer_name clk_trunk_$index -net_name clk_trunk_$index]
    set clock_net [net_of_output $buffer]
    lappend trunk [get_cells [$buffer getName]]
    stage_log $stage [format "trunk buffer %s at %.2f %.2f" [$buffer getName] $x $y]
}

# Split the sinks into quadrants
# One buffer beside the centre drives each quadrant, and the tree builder
# grows the leaf clusters below it. The SRAMs stay on the centre net until
# they are taken off below.
set quadrant_loads {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
    lassign [$iterm getAvgXY] found x y
    set side [expr {[microns $y] < $centre_y ? "south" : "north"}]_[expr {[microns $x] < $centre_x ? "west" : "east"}]
    dict lappend quadrant_loads $side "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set offset 20.0
foreach quadrant {south_west south_east north_west north_east} {
    set dx [expr {[string match *west $quadrant] ? -$offset : $offset}]
    set dy [expr {[string match south* $quadrant] ? -$offset : $offset}]
    set location [list [expr {$centre_x + $dx}] [expr {$centre_y + $dy}]]
    set buffer [insert_buffer -buffer_cell $clock_root_buffer -load_pins [dict get $quadrant_loads $quadrant] \
        -location $location -buffer_name clk_$quadrant -net_name clk_$quadrant]
    lappend trunk [get_cells [$buffer getName]]
    stage_log $stage [format "quadrant %-10s %5d sinks" $quadrant [llength [dict get $quadrant_loads $quadrant]]]
}

# Keep the trunk
# The tree builder rebuilds every buffer on a clock net that it may touch, so
# the trunk and quadrant buffers are held as placed. The builder still
# balances the four quadrants and every gated branch against each other,
# because it builds the whole clock at once.
set_dont_touch $trunk

# Take the SRAM clock pins off the clock
# The builder gives macros a short branch of their own, which clocked the
# SRAMs 0.6 ns before the registers. They are hung on leaf nets after the
# tree is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm A_CLK]
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq [$clock_net getName]} {
        lappend macro_clock_pins $iterm
        $iterm disconnect
    }
}
stage_log $stage "[llength $macro_clock_pins] SRAM clock pins held back"

# Build the trees
# Leaves drive at most eight sinks because the kit limits fanout to 8, on
# clock nets too. Left to the libraries, the leaves aim at 84 ps of slew at
# the slow corner and drive 4.5 sinks on average, which put the cell area
# over its goal. They aim at 160 ps at the slow corner instead, which the
# sign-off limit of 150 ps at the typical corner allows.
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffer_cells \
    -sink_clustering_size 8 \
    -sink_clustering_buffer sg13g2_buf_2 \
    -sink_clustering_max_diameter 200 \
    -max_slew 0.160 \
    -max_skew 0.3 \
    -apply_ndr none

# Keep the spare registers
# They are free while the tree is built, since the builder stops on a sink
# that it may not touch, and held from here on, so that repair neither sizes
# them nor buffers their clock pins.
set spare_registers [lmap inst [$block getInsts] {
    expr {[string match spare_* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]] ?
        [$inst getName] : [continue]}
}]
if {[llength $spare_registers]} { set_dont_touch [get_cells $spare_registers] }
stage_log $stage "[llength $spare_registers] spare registers held"

# Hang each SRAM ahead of the registers
# The SRAMs ask about 1.0 ns of hold on their inputs at the slow corner,
# which delay cells on every data and address pin would otherwise supply.
# Each SRAM is therefore clocked early, on the nearest clock net with room
# for one more pin whose arrival lies between the latest register's less
# 0.40 ns and the registers' mean less 0.1 ns, at the slow corner with
# placement parasitics. Routed, the tree comes out about 0.1 ns faster than
# that estimate and the SRAM nets more so, and the skew over registers and
# SRAMs then stays within 0.6 ns. Nets that drive a clock gate are passed over, because gates
# sit on shallow branches.
estimate_parasitics -placement
read_clocked_constraints
set arrivals [lmap pin [all_registers -rise_clock $env(CORE_CLOCK) -edge_triggered -clock_pins] {
    get_property $pin arrival_max_rise
}]
set latest [tcl::mathfunc::max {*}$arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set earliest_allowed [expr {$latest - 0.40}]
set latest_allowed [expr {$mean - 0.1}]
stage_log $stage [format "registers: latest %.3f ns, mean %.3f ns; SRAM clocks between %.3f and %.3f ns" \
    $latest $mean $earliest_allowed $latest_allowed]
proc early_nets_with_room {block low high} {
    set found {}
    foreach net [$block getNets] {
        if {![regexp {^clknet_.*clk_(south|north)_(west|east)} [$net getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[string match *lgcp* [[[$iterm getInst] getMaster] getName]]} { set loads 8 }
            incr loads
        }
        if {$loads >= 8} continue
        set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival >= $low && $arrival <= $high} { lappend found [list $net [[$driver getInst] getLocation] $arrival] }
    }
    return $found
}
set candidates [early_nets_with_room $block $earliest_allowed $latest_allowed]
stage_log $stage "[llength $candidates] clock nets with room in that window"
foreach iterm $macro_clock_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e30
    foreach candidate $candidates {
        lassign $candidate net location arrival
        lassign $location x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "$stage: no clock net for [[$iterm getInst] getName]" }
    lassign $best net location arrival
    $iterm connect $net
    set candidates [lsearch -all -inline -not -index 0 $candidates $net]
    stage_log $stage [format "%s on %s, %.1f um from its buffer, which the clock reaches at %.3f ns" \
        [[$iterm getInst] getName] [$net getName] [microns $best_distance] $arrival]
}

# Buffer clocks left without a tree
# The builder can leave a clock of ten registers or fewer unbuffered, which
# sign-off counts as no tree.
foreach clock_port [list $env(CORE_CLOCK) fe_clk ring_clk] {
    set net [$block findNet $clock_port]
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] in $clock_buffer_cells} { set buffered 1 }
    }
    if {!$buffered} {
        insert_buffer -buffer_cell [lindex $clock_buffer_cells end] -net $clock_port \
            -buffer_name ${clock_port}_root -net_name ${clock_port}_root
        stage_log $stage "$clock_port had no tree, root buffer added"
    }
}

# Hold the input buffers
# Setup repair takes out buffers that gain it nothing, and once took the
# buffer of rst_n, whose hold checks the functional constraints cut.
# Sign-off wants a buffer at every input, and in shift mode the reset's
# removal check at its synchronizer needs that buffer's delay.
set clock_ports [list $env(CORE_CLOCK) fe_clk ring_clk]
set port_buffers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
    set net [$bterm getNet]
    set buffer ""
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} { set buffer [[$iterm getInst] getName] }
    }
    if {$buffer eq ""} {
        set name [string map {[ _ ] _} [$bterm getName]]_input
        set buffer [[insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] \
            -buffer_name $name -net_name $name] getName]
        stage_log $stage "[$bterm getName] had no input buffer, $buffer added"
    }
    lappend port_buffers [get_cells $buffer]
}
set_dont_touch $port_buffers
stage_log $stage "[llength $port_buffers] input buffers held"

# Legalize the tree
detailed_placement
check_placement

# Time against the tree
estimate_parasitics -placement
read_clocked_constraints
report_clock_latency -clock $env(CORE_CLOCK) -digits 3 > $flow_dir/7_cts.clock.rpt
report_clock_skew -clock $env(CORE_CLOCK) -digits 3 >> $flow_dir/7_cts.clock.rpt
report_corner_timing 7_cts_tree -placement

# Repair setup, then hold at both corners
# Setup repair sizes no cell down, because placement has sized the logic for
# area and its checkpoint must keep those sizes. The SRAM inputs ask about
# 1.0 ns of hold at the slow corner and 0.4 ns at the fast one, which delay
# cells on their nets supply. Hold keeps a margin of 0.1 ns for the routes
# and extraction to come.
repair_timing -setup -setup_margin 0.2 -skip_size_down

# Buffer nets near their capacitance limit
# The setup repair above rebuffers, and took the placement's buffers off
# nets that then lay just under their limit, such as a read data register
# driving a scan input beside it and a gate 1.2 mm away (0.254 pF of 0.3).
# Global routing pushed those over the limit, and its repair buffered them
# again, which sped up the near loads and took up to 0.44 ns of hold slack
# after this stage had timed it. A fifth of each limit is kept in hand here,
# and the last setup pass removes no buffers.
repair_design -cap_margin 20
repair_timing -hold -hold_margin 0.1
repair_timing -setup -setup_margin 0.1 -skip_buffer_removal -skip_size_down

# Recover area again
# The setup repair above sizes up cells of paths that met, against wires
# that are still estimates. Recovery runs ahead of this checkpoint's report
# and, as at placement, keeps 0.6 ns of slack, so that it leaves alone the
# paths that the placement checkpoint timed close to their routed slack.
repair_timing -recover_power 100 -setup_margin 0.6

# Legalize the repairs
detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area
global_connect

# Report timing at both corners
report_corner_timing 7_cts -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/7_cts.electrical.rpt

save_stage 7_cts
