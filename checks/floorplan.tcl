# Floorplan and scan check

set failures 0

proc report {item ok detail} {
    global failures
    if {$ok} {
        puts [format "PASS  %-14s %s" $item $detail]
    } else {
        puts [format "FAIL  %-14s %s" $item $detail]
        incr failures
    }
}

proc stop {detail} {
    puts "FAIL  read           $detail"
    puts "FLOORPLAN CHECK FAIL"
    exit 2
}

proc microns {dbu} {
    global dbu_per_micron
    expr {double($dbu) / $dbu_per_micron}
}

# Targets
set target_utilization 52.0
set utilization_tolerance 1.0
set target_aspect 1.6
set aspect_tolerance 0.02
set halo 20.0
set min_channel 60.0
set abut_gap 3.84
set trunk_gap 150.0
set max_chain_flops 2000
set chain_clocks {clk clk clk clk clk clk fe_clk ring_clk}
set spare_plan_tolerance 30.0
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set pin_layers {Metal2 Metal3 Metal4 Metal5}
set supply_layer TopMetal1
set chip_layer TopMetal2

# Expected macros and orientations
# The pins of every SRAM are on its bottom edge, so each macro faces the logic it serves:
# R0 puts the pins down, MX puts them up, and a quarter turn would put them on a side.
set macro_orientations {
    serving0    MX
    serving1    MX
    serving2    R0
    equalized   MX
    regenerated MX
    bank0       R0
    bank1       R0
}
set middle_row {serving2 equalized regenerated}

# Expected pin sides
set pin_sides {
    west  {s_axis_* fe_clk fe_rst_n ring_* test_mode scan_*}
    north {taps_* clk rst_n}
    east  {m_axis_*}
}
set between_banks {taps_* clk rst_n}
set supply_nets {VDD VSS}

# Inputs
if {![info exists ::env(PLACED_DEF)]} { stop "PLACED_DEF names no DEF" }
set placed_def $::env(PLACED_DEF)
set floorplan_def $placed_def
if {[info exists ::env(FLOORPLAN_DEF)]} { set floorplan_def $::env(FLOORPLAN_DEF) }
foreach def [list $floorplan_def $placed_def] {
    if {![file readable $def]} { stop "cannot read $def" }
}

# Read the spare plan, reach and group mix
# These are read before the DEFs, so that a missing or malformed file fails at once.
foreach variable {SPARE_PLAN SPARE_REACH} {
    if {![info exists ::env($variable)]} { stop "$variable names no file" }
}
set spare_plan_file $::env(SPARE_PLAN)
set spare_reach_file $::env(SPARE_REACH)
set spare_group_file flow/spare_group.csv
foreach file [list $spare_plan_file $spare_reach_file $spare_group_file] {
    if {![file readable $file]} { stop "cannot read $file" }
}

proc read_lines {file} {
    set channel [open $file]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    return $lines
}

proc spare_kind {cell} {
    if {[string match sg13g2_sdf* $cell]} { return reg }
    regsub {^sg13g2_} $cell {} kind
    regsub {_[0-9]+$} $kind {} kind
    return $kind
}

set number {[0-9]+(?:\.[0-9]+)?}
set spare_domains [lsort -unique $chain_clocks]
set domain_pattern [join $spare_domains |]

# Group mix
set lines [read_lines $spare_group_file]
if {[lindex $lines 0] ne "cell,count,use"} { stop "$spare_group_file does not start with cell,count,use" }
set spare_mix {}
set mix_kinds {}
foreach line [lrange $lines 1 end] {
    if {![regexp {^(sg13g2_[a-z0-9_]+),([1-9][0-9]*),} $line -> cell count] || [dict exists $spare_mix $cell]} {
        stop "$spare_group_file: cannot parse \"$line\""
    }
    set kind [spare_kind $cell]
    if {[dict exists $mix_kinds $kind]} { stop "$spare_group_file: $cell and [dict get $mix_kinds $kind] share the name $kind" }
    dict set spare_mix $cell $count
    dict set mix_kinds $kind $cell
}
if {![dict size $spare_mix]} { stop "$spare_group_file lists no cells" }

# Plan
set plan {}
set header ""
set row_pattern [format {^(spare_(%s)_[0-9]+),(%s),(%s),(%s),([0-9]+)$} $domain_pattern $domain_pattern $number $number]
foreach line [read_lines $spare_plan_file] {
    if {[string match #* $line]} continue
    if {$header eq ""} {
        set header $line
        if {$header ne "group,domain,x_um,y_um,registers_within_reach"} { stop "$spare_plan_file: unexpected header \"$line\"" }
        continue
    }
    if {![regexp $row_pattern $line -> group name_domain domain x y near] || $name_domain ne $domain || [dict exists $plan $group]} {
        stop "$spare_plan_file: cannot parse \"$line\""
    }
    dict set plan $group [list $domain $x $y]
}
if {![dict size $plan]} { stop "$spare_plan_file plans no groups" }

# Reach
# Its data row may be followed by the table of detour against wire length.
set reach ""
set section header
foreach line [read_lines $spare_reach_file] {
    if {[string match #* $line]} continue
    switch -- $section {
        header {
            if {$line ne "reach_um,margin_ns,detour_ns,three_spare_reach_um"} { stop "$spare_reach_file: unexpected header \"$line\"" }
            set section reach
        }
        reach {
            if {![regexp "^($number),$number,$number,$number\$" $line -> reach] || $reach <= 0} {
                stop "$spare_reach_file: cannot parse \"$line\""
            }
            set section table_header
        }
        table_header {
            if {$line ne "wire_um,detour_ns,three_spare_detour_ns"} { stop "$spare_reach_file: cannot parse \"$line\"" }
            set section table
        }
        table {
            if {![regexp "^$number,$number,$number\$" $line]} { stop "$spare_reach_file: cannot parse \"$line\"" }
        }
    }
}
if {$reach eq ""} { stop "$spare_reach_file holds no reach" }

# Read the views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
puts "check: reading the technology, cell and SRAM views"
if {[catch {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
        read_lef $sram_lef/$macro.lef
    }
} message]} { stop "views: $message" }

# Measure the floorplan
# The floorplan is read first and then dropped, because one session holds one block.
proc core_box {block} {
    set rows [$block getRows]
    if {![llength $rows]} { return {} }
    set box [[lindex $rows 0] getBBox]
    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    foreach row $rows {
        set box [$row getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    return [list $x0 $y0 $x1 $y1]
}

proc is_macro {inst} { expr {[[$inst getMaster] getType] eq "BLOCK"} }

proc read_block {def} {
    puts "check: reading $def"
    if {[catch {read_def $def} message]} { stop "$def: $message" }
    set block [[[ord::get_db] getChip] getBlock]
    if {$block eq "NULL" || $block eq ""} { stop "$def holds no block" }
    return $block
}

set block [read_block $floorplan_def]
set dbu_per_micron [$block getDefUnits]
set core [core_box $block]
if {![llength $core]} { stop "$floorplan_def has no rows" }
lassign $core x0 y0 x1 y1
set core_width [microns [expr {$x1 - $x0}]]
set core_height [microns [expr {$y1 - $y0}]]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[is_macro $inst]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
report utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.1f%% (%.0f um2 of cells, %.0f um2 of macros, in %.0f x %.0f um), target %.0f%% +- %.1f" \
        $utilization $cell_area $macro_area $core_width $core_height $target_utilization $utilization_tolerance]
set aspect [expr {$core_width / $core_height}]
report aspect [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
    [format "core %.3f:1, target %.1f:1 +- %.2f" $aspect $target_aspect $aspect_tolerance]

if {$floorplan_def ne $placed_def} {
    odb::dbChip_destroy [[ord::get_db] getChip]
    set block [read_block $placed_def]
    set dbu_per_micron [$block getDefUnits]
    lassign [core_box $block] x0 y0 x1 y1
}
set die [$block getDieArea]

# Find the macros
set macros {}
foreach inst [$block getInsts] {
    if {[is_macro $inst]} { lappend macros $inst }
}
set found {}
foreach {role orientation} $macro_orientations {
    set matches [lsearch -all -inline -glob [lmap inst $macros { $inst getName }] "*$role*"]
    if {[llength $matches] == 1} { dict set found $role [$block findInst [lindex $matches 0]] }
}
report macros [expr {[llength $macros] == 7 && [dict size $found] == 7}] \
    "[llength $macros] macros, [dict size $found] of 7 found by name"

# Check macro orientation
set wrong {}
foreach inst $macros {
    set orientation [$inst getOrient]
    set expected {R0 MX}
    dict for {role macro} $found {
        if {$macro eq $inst} { set expected [dict get $macro_orientations $role] }
    }
    if {$orientation ni $expected} { lappend wrong "[$inst getName] $orientation (not $expected)" }
}
report orientation [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? [join $wrong ", "] : "every macro R0 or MX, as the floorplan faces it"}]

# Check macros against the core and each other
proc box_of {inst} {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc gap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max($bx0 - $ax1, $ax0 - $bx1, 0)}]
    set dy [expr {max($by0 - $ay1, $ay0 - $by1, 0)}]
    expr {max($dx, $dy)}
}

set outside {}
set narrow {}
set count [llength $macros]
for {set i 0} {$i < $count} {incr i} {
    set a [lindex $macros $i]
    lassign [box_of $a] ax0 ay0 ax1 ay1
    if {$ax0 < $x0 || $ay0 < $y0 || $ax1 > $x1 || $ay1 > $y1} { lappend outside [$a getName] }
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set b [lindex $macros $j]
        lassign [box_of $a] ax0 ay0 ax1 ay1
        lassign [box_of $b] bx0 by0 bx1 by1
        set overlap [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
        set apart [microns [gap [box_of $a] [box_of $b]]]
        if {$overlap} {
            lappend narrow "[$a getName] overlaps [$b getName]"
        } elseif {$apart > $abut_gap && $apart < $min_channel} {
            lappend narrow [format "%s and %s %.1f um apart" [$a getName] [$b getName] $apart]
        }
    }
}
report core [expr {![llength $outside]}] \
    [expr {[llength $outside] ? "outside the core: [join $outside {, }]" : "every macro inside the core"}]
report channels [expr {![llength $narrow]}] \
    [expr {[llength $narrow] ? [join $narrow "; "] : "macros abut (at most $abut_gap um apart) or leave at least $min_channel um"}]

# Check the clock trunk gap
# The core clock runs straight down the centre line, so no macro of the middle row may come
# within half the gap of it.
set centre [expr {($x0 + $x1) / 2.0}]
set half [expr {$trunk_gap / 2.0 * $dbu_per_micron}]
set blocking {}
foreach role $middle_row {
    if {![dict exists $found $role]} continue
    lassign [box_of [dict get $found $role]] bx0 by0 bx1 by1
    if {$bx1 > $centre - $half && $bx0 < $centre + $half} { lappend blocking [[dict get $found $role] getName] }
}
report trunk_gap [expr {![llength $blocking] && [llength [dict keys $found]] == 7}] \
    [expr {[llength $blocking] ? "in the centre gap: [join $blocking {, }]" : "$trunk_gap um clear on the centre line"}]

# Check the keep-outs
# The rows are cut around every macro and its halo, which keeps the detailed placer out. Cells are
# held to the halo only once they sit on rows, because global placement still overlaps it.
proc within_halo {box macros margin} {
    lassign $box x0 y0 x1 y1
    foreach macro $macros {
        lassign [box_of $macro] mx0 my0 mx1 my1
        if {$x0 < $mx1 + $margin && $mx0 - $margin < $x1 && $y0 < $my1 + $margin && $my0 - $margin < $y1} {
            return $macro
        }
    }
    return ""
}

set margin [expr {round($halo * $dbu_per_micron)}]
set row_faults 0
set row_heights {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set row_heights [$box yMin] 1
    if {[within_halo [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $macros $margin] ne ""} {
        incr row_faults
    }
}
set intruders 0
set off_rows 0
set example ""
set cells 0
foreach inst [$block getInsts] {
    if {[is_macro $inst] || [[$inst getMaster] getType] ne "CORE"} continue
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    incr cells
    set box [box_of $inst]
    if {![dict exists $row_heights [lindex $box 1]]} { incr off_rows }
    set macro [within_halo $box $macros $margin]
    if {$macro ne ""} {
        incr intruders
        if {$example eq ""} { set example " ([$inst getName] by [$macro getName])" }
    }
}
if {$off_rows} {
    report keep_outs [expr {$row_faults == 0}] \
        "$row_faults rows within $halo um of a macro; cells not legalized yet ($off_rows of $cells off the rows)"
} else {
    report keep_outs [expr {$row_faults == 0 && $intruders == 0 && $cells > 0}] \
        "$row_faults rows and $intruders of $cells placed cells within $halo um of a macro$example"
}

# Check the pin sides
proc side_of {bterm} {
    global die dbu_per_micron
    set box [$bterm getBBox]
    set near [expr {$dbu_per_micron}]
    if {[$box xMin] - [$die xMin] <= $near} { return west }
    if {[$die xMax] - [$box xMax] <= $near} { return east }
    if {[$die yMax] - [$box yMax] <= $near} { return north }
    if {[$box yMin] - [$die yMin] <= $near} { return south }
    return inside
}

proc pin_layers {bterm} {
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
    lsort -unique $layers
}

set misplaced {}
set unmatched {}
set bad_layers {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set expected ""
    foreach {side patterns} $pin_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set expected $side }
        }
    }
    set side [side_of $bterm]
    if {$expected eq ""} {
        lappend unmatched $name
    } elseif {$side ne $expected} {
        lappend misplaced "$name $side (not $expected)"
    }
    foreach layer [pin_layers $bterm] {
        if {$layer ni $pin_layers} { lappend bad_layers "$name $layer" }
    }
}
set problems {}
if {[llength $misplaced]} { lappend problems "[llength $misplaced] on the wrong side: [join [lrange $misplaced 0 4] {, }]" }
if {[llength $unmatched]} { lappend problems "no side known for [join [lrange $unmatched 0 4] {, }]" }
report pin_sides [expr {![llength $problems] && $signal_pins > 0}] \
    [expr {[llength $problems] ? [join $problems "; "] :
        "$signal_pins signal pins: samples, ring and test west, taps and clock north, chips east"}]

# Check the north pins lie between the tap banks
set stray {}
if {[dict exists $found bank0] && [dict exists $found bank1]} {
    set banks [list [box_of [dict get $found bank0]] [box_of [dict get $found bank1]]]
    set left [expr {min([lindex $banks 0 2], [lindex $banks 1 2])}]
    set right [expr {max([lindex $banks 0 0], [lindex $banks 1 0])}]
    foreach pattern $between_banks {
        foreach bterm [$block getBTerms] {
            if {![string match $pattern [$bterm getName]]} continue
            set box [$bterm getBBox]
            if {[$box xMin] < $left || [$box xMax] > $right} { lappend stray [$bterm getName] }
        }
    }
    report tap_gap [expr {![llength $stray]}] \
        [expr {[llength $stray] ? "outside the gap between the tap banks: [join [lrange $stray 0 4] {, }]" :
            [format "taps, clk and rst_n enter between the tap banks (%.0f um gap)" [microns [expr {$right - $left}]]]}]
} else {
    report tap_gap 0 "the tap banks were not found"
}

# Trace the scan chains
# A chain runs from scan_in[i] through the SCD pins of the scan flops to scan_out[i], through
# any buffers, inverters, delay cells or lockup latches on the way.
proc is_scan_flop {inst} { string match sg13g2_sdf* [[$inst getMaster] getName] }
proc is_passing {inst} { regexp {^sg13g2_(buf|inv|dlygate|dll)} [[$inst getMaster] getName] }

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} { return NULL }
    $iterm getNet
}

# The scan flops and the ports that a net reaches, through passing cells.
proc next_stage {net} {
    set flops {}
    set ports {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
                lappend flops $inst
            } elseif {[is_passing $inst]} {
                lappend pending [output_net $inst]
            }
        }
    }
    list $flops $ports
}

# The port whose clock reaches a pin, through buffers, inverters and clock gates.
proc clock_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_*lgcp* $master]} {
            set net [pin_net $driver CLK]
        } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} $master]} {
            set net [pin_net $driver A]
        } else {
            return ""
        }
    }
    return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} { incr scan_flops }
}
set chained 0
set visited {}
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
    set clock [lindex $chain_clocks $chain]
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL" || $input eq ""} {
        report chain_$chain 0 "no port scan_in\[$chain\]"
        continue
    }
    set net [$input getNet]
    set length 0
    set fault ""
    set domains {}
    while {1} {
        lassign [next_stage $net] flops ports
        if {[llength $flops] == 0 && [lsearch -exact $ports "scan_out\[$chain\]"] >= 0} break
        if {[llength $flops] != 1} {
            set fault [expr {[llength $flops] ? "branches after $length flops" : "ends after $length flops without reaching scan_out\[$chain\]"}]
            break
        }
        set flop [lindex $flops 0]
        if {[dict exists $visited [$flop getName]]} {
            set fault "meets [$flop getName] a second time"
            break
        }
        dict set visited [$flop getName] 1
        incr length
        dict incr domains [clock_root [pin_net $flop CLK]]
        set net [pin_net $flop Q]
        if {$net eq "NULL"} { set net [output_net $flop] }
    }
    incr chained $length
    set foreign [dict remove $domains $clock]
    if {$fault eq "" && [dict size $foreign]} {
        set fault "[tcl::mathop::+ 0 {*}[dict values $foreign]] flops not on $clock ([join [dict keys $foreign] {, }])"
    }
    if {$fault eq "" && $length > $max_chain_flops} { set fault "$length flops, more than $max_chain_flops" }
    if {$fault eq "" && $length == 0} { set fault "holds no flop" }
    report chain_$chain [expr {$fault eq ""}] \
        [expr {$fault eq "" ? "$length flops on $clock" : "on $clock: $fault"}]
}
report chained [expr {$chained == $scan_flops && $scan_flops > 0}] \
    "$chained of $scan_flops scan flops lie on a chain"

# Find the spare groups
# Members are named spare_<domain>_<NN>_<kind>_<i>. The tie cells that the spare stage adds
# for each group are not members, and detailed placement renames them when it shares them out.
set member_pattern [format {^(spare_(%s)_[0-9]+)_([a-z0-9]+)_([0-9]+)$} $domain_pattern]
set group_tie_pattern [format {^spare_(%s)_[0-9]+_tie(lo|hi)$} $domain_pattern]
set spare_members {}
set stray {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {[regexp $member_pattern $name -> group]} {
        dict lappend spare_members $group $inst
    } elseif {![regexp $group_tie_pattern $name]} {
        lappend stray $name
    }
}

proc group_domain {group} {
    global domain_pattern
    regexp [format {^spare_(%s)_[0-9]+$} $domain_pattern] $group -> domain
    return $domain
}

proc count_by_domain {groups} {
    global spare_domains
    set counts {}
    foreach domain $spare_domains { dict set counts $domain 0 }
    foreach group $groups { dict incr counts [group_domain $group] }
    join [lmap {domain count} $counts { list $domain $count }] ", "
}

# Check the groups against the plan
set found_groups [lsort [dict keys $spare_members]]
set planned_groups [lsort [dict keys $plan]]
set missing {}
foreach group $planned_groups {
    if {![dict exists $spare_members $group]} { lappend missing $group }
}
set unplanned {}
foreach group $found_groups {
    if {![dict exists $plan $group]} { lappend unplanned $group }
}
set problems {}
if {[llength $missing]} { lappend problems "missing [join [lrange $missing 0 4] {, }]" }
if {[llength $unplanned]} { lappend problems "not planned [join [lrange $unplanned 0 4] {, }]" }
if {[llength $stray]} { lappend problems "[llength $stray] other spare_ cells ([join [lrange $stray 0 2] {, }])" }
report spare_groups [expr {![llength $problems]}] \
    [expr {[llength $problems] ?
        "[llength $found_groups] groups ([count_by_domain $found_groups]) against [llength $planned_groups] planned ([count_by_domain $planned_groups]): [join $problems {; }]" :
        "[llength $found_groups] groups as planned ([count_by_domain $found_groups])"}]

# Check the mix of every group
set wrong {}
dict for {group members} $spare_members {
    set counts {}
    set misnamed {}
    foreach inst $members {
        set cell [[$inst getMaster] getName]
        dict incr counts $cell
        regexp $member_pattern [$inst getName] -> - - kind
        if {$kind ne [spare_kind $cell]} { lappend misnamed "[$inst getName] is $cell" }
    }
    set differences {}
    foreach cell [lsort -unique [concat [dict keys $spare_mix] [dict keys $counts]]] {
        set expected [expr {[dict exists $spare_mix $cell] ? [dict get $spare_mix $cell] : 0}]
        set have [expr {[dict exists $counts $cell] ? [dict get $counts $cell] : 0}]
        if {$have != $expected} { lappend differences "$have $cell (not $expected)" }
    }
    if {[llength $differences] || [llength $misnamed]} {
        lappend wrong "$group: [join [concat $differences $misnamed] {, }]"
    }
}
set group_size [tcl::mathop::+ {*}[dict values $spare_mix]]
report spare_mix [expr {![llength $wrong] && [dict size $spare_members]}] \
    [expr {[llength $wrong] ? "[llength $wrong] of [dict size $spare_members] groups differ from $spare_group_file: [join [lrange $wrong 0 2] {; }]" :
        [dict size $spare_members] ? "every group holds the $group_size cells of $spare_group_file" : "no groups found"}]

# Measure the group centroids
proc centre_of {inst} {
    lassign [box_of $inst] x0 y0 x1 y1
    list [microns [expr {($x0 + $x1) / 2.0}]] [microns [expr {($y0 + $y1) / 2.0}]]
}

set centroids {}
dict for {group members} $spare_members {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
        lassign [centre_of $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $members]
    dict lappend centroids [group_domain $group] [list $group [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Check every register lies within reach of a group of its clock
set registers 0
set untraced {}
set worst {}
set beyond {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst] || [regexp $member_pattern [$inst getName]]} continue
    incr registers
    set domain [clock_root [pin_net $inst CLK]]
    if {$domain ni $spare_domains} {
        lappend untraced [$inst getName]
        continue
    }
    lassign [centre_of $inst] x y
    set nearest Inf
    if {[dict exists $centroids $domain]} {
        foreach centroid [dict get $centroids $domain] {
            lassign $centroid - group_x group_y
            set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
            if {$distance < $nearest} { set nearest $distance }
        }
    }
    if {![dict exists $worst $domain] || $nearest > [lindex [dict get $worst $domain] 0]} {
        dict set worst $domain [list $nearest [$inst getName]]
    }
    if {$nearest > $reach} { dict incr beyond $domain }
}
set far [expr {[dict size $beyond] ? [tcl::mathop::+ {*}[dict values $beyond]] : 0}]
set worst_text [join [lmap domain $spare_domains {
    if {![dict exists $worst $domain]} continue
    lassign [dict get $worst $domain] distance name
    expr {$distance > $reach ? [format "%s %.1f um (%s)" $domain $distance $name] : [format "%s %.1f um" $domain $distance]}
}] ", "]
set problems {}
if {$far} { lappend problems "$far of $registers registers beyond $reach um ([join [lmap {domain count} $beyond { list $domain $count }] {, }])" }
if {[llength $untraced]} { lappend problems "[llength $untraced] registers on no clock port ([join [lrange $untraced 0 2] {, }])" }
report spare_reach [expr {!$far && ![llength $untraced] && $registers > 0}] \
    [expr {[llength $problems] ? "[join $problems {; }], worst $worst_text" :
        "$registers registers within $reach um of a group of their clock, worst $worst_text"}]

# Check the groups stay where they were planned
set displaced {}
set largest 0.0
set compared 0
dict for {domain entries} $centroids {
    foreach centroid $entries {
        lassign $centroid group x y
        if {![dict exists $plan $group]} continue
        lassign [dict get $plan $group] - plan_x plan_y
        set distance [expr {abs($x - $plan_x) + abs($y - $plan_y)}]
        set largest [expr {max($largest, $distance)}]
        incr compared
        if {$distance > $spare_plan_tolerance} { lappend displaced [format "%s %.1f um" $group $distance] }
    }
}
report spare_plan [expr {![llength $displaced] && $compared > 0}] \
    [expr {[llength $displaced] ?
        "[llength $displaced] of $compared groups more than [format %.0f $spare_plan_tolerance] um from the planned point: [join [lrange $displaced 0 4] {, }]" :
        [format "%d groups within %.0f um of the planned point, largest %.1f um" $compared $spare_plan_tolerance $largest]}]

# Trace a register output along the scan path
# A register's Q may reach only scan inputs and scan_out ports, through the passing cells that
# the chain tracing follows.
proc scan_loads {net} {
    set ends 0
    set others {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                incr ends
            } else {
                lappend others "port [$bterm getName]"
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_scan_flop $inst] && $pin eq "SCD"} {
                incr ends
            } elseif {[is_passing $inst]} {
                lappend pending [output_net $inst]
            } else {
                lappend others "[$inst getName] $pin"
            }
        }
    }
    list $ends $others
}

# Check the spare inputs are tied
# Gate inputs and register data must be tied low and register resets high, each by a tie cell.
proc driver_cell {net} {
    if {$net eq "NULL"} { return open }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[[$iterm getInst] getMaster] getName] }
    }
    if {[llength [$net getBTerms]]} { return port }
    return undriven
}

proc expected_ties {inst} {
    if {[is_scan_flop $inst]} { return {D sg13g2_tielo RESET_B sg13g2_tiehi} }
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend pins [[$iterm getMTerm] getName] sg13g2_tielo }
    }
    return $pins
}

# Note the spares that an ECO connected
# A group named in SPARE_USED may hold cells whose inputs left their ties or
# whose outputs drive logic. They are reported as used, and the group's other
# cells are checked as before. A connected cell in any other group fails.
set used_groups [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : {}}]
foreach group $used_groups {
    if {![dict exists $spare_members $group]} { stop "SPARE_USED names $group, which is not a spare group" }
}
proc output_loads {inst} {
    set loads 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        incr loads [llength [$net getBTerms]]
        foreach load [$net getITerms] {
            if {![$load isOutputSignal]} { incr loads }
        }
    }
    return $loads
}
set used_cells {}
foreach group $used_groups {
    foreach inst [dict get $spare_members $group] {
        set connected 0
        foreach {pin tie} [expected_ties $inst] {
            if {[driver_cell [pin_net $inst $pin]] ne $tie} { set connected 1 }
        }
        if {[is_scan_flop $inst]} {
            if {[llength [lindex [scan_loads [pin_net $inst Q]] 1]]} { set connected 1 }
        } elseif {[output_loads $inst]} {
            set connected 1
        }
        if {$connected} { dict set used_cells [$inst getName] $group }
    }
}

set tied 0
set loose {}
dict for {group members} $spare_members {
    foreach inst $members {
        if {[dict exists $used_cells [$inst getName]]} continue
        foreach {pin tie} [expected_ties $inst] {
            set driver [driver_cell [pin_net $inst $pin]]
            if {$driver eq $tie} {
                incr tied
            } else {
                lappend loose "[$inst getName] $pin on $driver"
            }
        }
    }
}
report spare_inputs [expr {![llength $loose] && $tied > 0}] \
    [expr {[llength $loose] ? "[llength $loose] pins not tied as they should be: [join [lrange $loose 0 4] {, }]" :
        "$tied gate inputs and register D and RESET_B pins on tie cells of their kind"}]

set checked 0
set faults {}
dict for {group members} $spare_members {
    set domain [group_domain $group]
    foreach inst $members {
        set name [$inst getName]
        set used [dict exists $used_cells $name]
        if {[is_scan_flop $inst]} {
            lassign [scan_loads [pin_net $inst Q]] ends others
            if {[llength $others] && !$used} { lappend faults "$name Q drives [join [lrange $others 0 1] {, }]" }
            if {!$ends} { lappend faults "$name Q reaches no scan input" }
            set root [clock_root [pin_net $inst CLK]]
            if {$root ne $domain} { lappend faults "$name CLK from [expr {$root eq {} ? {no port} : $root}]" }
            # The scan enable is traced like a clock, back through its buffer tree.
            set root [clock_root [pin_net $inst SCE]]
            if {$root ne "scan_en"} { lappend faults "$name SCE from [expr {$root eq {} ? {no port} : $root}]" }
        } elseif {!$used} {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                set loads [llength [$net getBTerms]]
                foreach load [$net getITerms] {
                    if {![$load isOutputSignal]} { incr loads }
                }
                if {$loads} { lappend faults "$name [[$iterm getMTerm] getName] drives $loads pins" }
            }
        }
        incr checked
    }
}
report spare_outputs [expr {![llength $faults] && $checked > 0}] \
    [expr {[llength $faults] ? "[llength $faults] wrong: [join [lrange $faults 0 4] {, }]" :
        "gate outputs open, register Q only on the scan path, CLK on its clock and SCE on scan_en"}]

# Report the used groups
# A used group must hold at least one connected cell, and its registers keep
# their clock, scan enable and place in the chain (checked above).
set unused_named {}
foreach group $used_groups {
    if {$group ni [dict values $used_cells]} { lappend unused_named $group }
}
if {[llength $used_groups]} {
    report spare_used [expr {![llength $unused_named]}] \
        [expr {[llength $unused_named] ? "named as used but not connected: [join $unused_named {, }]" :
            "[dict size $used_cells] cells used in [llength $used_groups] groups ([join $used_groups {, }]): [join [lsort [dict keys $used_cells]] {, }]"}]
}

# Check the layers
proc wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} { return {} }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && $layer ne ""} { dict set layers [$layer getName] 1 }
    }
    dict keys $layers
}

proc special_layers {net} {
    set layers {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL" || $via eq ""} { set via [$box getBlockVia] }
                foreach layer [list [$via getTopLayer] [$via getBottomLayer]] {
                    if {$layer ne "NULL" && $layer ne ""} { dict set layers [$layer getName] 1 }
                }
            } else {
                dict set layers [[$box getTechLayer] getName] 1
            }
        }
    }
    dict keys $layers
}

set high {}
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set layers [wire_layers $net]
    if {[llength $layers]} { incr routed }
    foreach layer $layers {
        if {$layer ni $signal_layers} { lappend high "[$net getName] on $layer" }
    }
}
report signal_layers [expr {![llength $high] && ![llength $bad_layers]}] \
    [expr {[llength $high] || [llength $bad_layers] ?
        "above Metal5: [join [lrange [concat $high $bad_layers] 0 4] {, }]" :
        "$signal_pins pins on Metal2 to Metal5, $routed routed nets within Metal1 to Metal5"}]

set supply_faults {}
foreach name $supply_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq ""} {
        lappend supply_faults "no net $name"
        continue
    }
    set layers [special_layers $net]
    if {$supply_layer ni $layers} { lappend supply_faults "$name has no $supply_layer straps" }
    if {$chip_layer in $layers} { lappend supply_faults "$name uses $chip_layer" }
    set pins {}
    foreach bterm [$net getBTerms] { set pins [concat $pins [pin_layers $bterm]] }
    if {$supply_layer ni $pins} { lappend supply_faults "$name has no pin on $supply_layer" }
    if {$chip_layer in $pins} { lappend supply_faults "$name has a pin on $chip_layer" }
}
report supply_layers [expr {![llength $supply_faults]}] \
    [expr {[llength $supply_faults] ? [join $supply_faults ", "] :
        "VDD and VSS top out on $supply_layer with their pins there, nothing on $chip_layer"}]

# Check the flow's layer settings
# Signal layers set by the router, placer and pin placer stay within Metal2 to Metal5 (Metal1
# takes the cell pins), and no grid command uses TopMetal2.
set flow_scripts [lsort [glob -nocomplain flow/*.tcl]]
set setting_faults {}
foreach script $flow_scripts {
    set channel [open $script]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    foreach line [split $text \n] {
        set line [string trim $line]
        if {[string match #* $line]} continue
        set command [lindex [split $line] 0]
        if {$command in {set_routing_layers place_pins set_io_pin_constraint place_pin}} {
            foreach {match layer} [regexp -all -inline {(Metal\d|TopMetal\d)} $line] {
                if {$layer ni $signal_layers} { lappend setting_faults "$script: $command on $layer" }
            }
        }
        if {[string match *pdn* $command] && [string match *$chip_layer* $line]} {
            lappend setting_faults "$script: $command on $chip_layer"
        }
    }
}
report flow_layers [expr {[llength $flow_scripts] && ![llength $setting_faults]}] \
    [expr {[llength $setting_faults] ? [join [lrange $setting_faults 0 4] "; "] :
        [llength $flow_scripts] ? "[llength $flow_scripts] flow scripts keep signals on Metal1 to Metal5 and the grid off $chip_layer" :
        "no flow scripts under flow/"}]

# Verdict
if {$failures} {
    puts "FLOORPLAN CHECK FAIL: $failures items"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
