# Floorplan

source [file join [file dirname [info script]] common.tcl]
set stage floorplan

# Read the netlist
read_physical_libraries
read_libraries
read_verilog $env(NETLIST)
link_design $env(DESIGN_TOP)
read_sdc $env(SDC_FILE)
source $rc_file
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
stage_log $stage [format "cells %.0f um2, %d macros %.0f um2" $cell_area [llength $macros] $macro_area]

# Size the core
# The outline is fixed: the specification derived it once, at the RTL freeze,
# from the frozen netlist's cells and the macros at 52% utilization, 1.6 times
# as wide as it is tall, in whole rows and sites. A later netlist has to fit.
set row_height 3.78
set site_width 0.48
set core_width 2225.76
set core_height 1391.04
stage_log $stage [format "starting utilization %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set cx0 $margin_x
set cy0 $margin_y
set cx1 [expr {$cx0 + $core_width}]
set cy1 [expr {$cy0 + $core_height}]
stage_log $stage [format "core %.2f x %.2f um, %.0f um2" $core_width $core_height [expr {$core_width * $core_height}]]

initialize_floorplan \
    -die_area [list 0 0 [expr {$cx1 + $margin_x}] [expr {$cy1 + $margin_y}]] \
    -core_area [list $cx0 $cy0 $cx1 $cy1] \
    -site CoreSite
source $env(TECH_DIR)/tracks.tcl

# Find the macros
proc find_macro {macros pattern} {
    set found {}
    foreach inst $macros {
        if {[regexp $pattern [$inst getName]] && [string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match $pattern, expected one"
    }
    return [lindex $found 0]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

set serving0 [find_macro $macros {u_serving0\M}]
set serving1 [find_macro $macros {u_serving1\M}]
set serving2 [find_macro $macros {u_serving2\M}]
set equalized [find_macro $macros {u_equalized\M}]
set regenerated [find_macro $macros {u_regenerated\M}]
set bank0 [find_macro $macros {u_bank0\M}]
set bank1 [find_macro $macros {u_bank1\M}]
lassign [macro_size $serving0] serving_width serving_height
lassign [macro_size $equalized] chips_width chips_height
lassign [macro_size $bank0] bank_width bank_height

proc snap_down {value pitch origin} {
    expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}

# Place the tap banks along the north edge
# Both face down into the upper band. The tap port and the core clock enter
# through the gap between them.
set north_y [snap_down [expr {$cy1 - $bank_height}] $row_height $cy0]
set bank0_x $cx0
set bank1_x [expr {$cx1 - $bank_width}]
set place($bank0) [list $bank0_x $north_y R0]
set place($bank1) [list $bank1_x $north_y R0]

# Set the gap between abutted macros
# The SRAMs' NWell and buried n-layer reach their outlines, and flush
# outlines also leave their edge Metal1 0.12 um apart. The widest spacing
# between them is 3.20 um of PWell between buried n-layers (NBL.c), so
# abutted macros stand eight sites apart.
set abut_gap [expr {8 * $site_width}]

# Place the serving buffers S0 and S1 along the south edge
# They face up into the datapath band and abut each other.
set place($serving0) [list $cx0 $cy0 MX]
set place($serving1) [list [expr {$cx0 + $serving_width + $abut_gap}] $cy0 MX]

# Place the middle row
# S2 faces down into the datapath band, E and R face up into the upper band.
# The gap between them is centred on the core's vertical centre line so the
# clock trunk runs straight down the middle, which ties the west channel
# beside S2 to the east channel beside R. Both channels are kept at least
# 60 um wide where the core allows it, else R goes flush with the east edge.
set free_height [expr {$core_height - 2 * $serving_height - $bank_height}]
set middle_y [snap_down [expr {$cy0 + $serving_height + 0.6 * $free_height}] $row_height $cy0]
set centre_x [expr {$cx0 + $core_width / 2.0}]
set min_gap 150.0
set min_channel 60.0
foreach east_channel [list $min_channel 0.0] {
    set equalized_x [expr {$cx1 - $east_channel - 2 * $chips_width - $abut_gap}]
    set half_gap [expr {$equalized_x - $centre_x}]
    set serving2_x [expr {$centre_x - $half_gap - $serving_width}]
    if {2 * $half_gap >= $min_gap && ($serving2_x - $cx0 >= $min_channel || $east_channel == 0.0)} break
}
if {2 * $half_gap < $min_gap || $serving2_x < $cx0} {
    error "floorplan: the middle row leaves a gap of [format %.1f [expr {2 * $half_gap}]] um, under $min_gap"
}
set place($serving2) [list $serving2_x $middle_y R0]
set place($equalized) [list $equalized_x $middle_y MX]
set place($regenerated) [list [expr {$equalized_x + $chips_width + $abut_gap}] $middle_y MX]
stage_log $stage [format "middle row gap %.2f um at x %.2f to %.2f" [expr {2 * $half_gap}] [expr {$centre_x - $half_gap}] $equalized_x]

# Fix the macros with their halos
set halo 20.0
foreach inst [array names place] {
    lassign $place($inst) x y orient
    set x [expr {round($x * 200) / 200.0}]
    set y [expr {round($y * 200) / 200.0}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set_macro_halo -macro_name [$inst getName] -halo [list $halo $halo]
    stage_log $stage [format "%-12s %-40s %9.3f %9.3f %s" [[$inst getMaster] getName] [$inst getName] $x $y $orient]
}

# Cut the rows under the macros and halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# Block routing between abutted macros
# Global routing counted the gap as a vertical channel and sent wires down
# between the SRAMs' edge shapes, so it is closed on Metal1 to Metal4.
set tech [ord::get_db_tech]
foreach {west east} [list $serving0 $serving1 $equalized $regenerated] {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    foreach layer {Metal1 Metal2 Metal3 Metal4} {
        odb::dbObstruction_create $block [$tech findLayer $layer] [$west_box xMax] \
            [expr {max([$west_box yMin], [$east_box yMin])}] [$east_box xMin] \
            [expr {min([$west_box yMax], [$east_box yMax])}]
    }
}

# Block narrow channels softly
# The placer packs channels between a macro and its neighbour or the core
# edge, and global routing then overflows at their mouths, so channels under
# 100 um keep placement density low.
set narrow 100.0
proc box_of {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }
}
set boxes [lmap inst $macros { box_of $inst }]
foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set west $cx0
    set east $cx1
    foreach other $boxes {
        lassign $other ox0 oy0 ox1 oy1
        if {$other eq $box || $oy1 <= $y0 || $oy0 >= $y1} continue
        if {$ox1 <= $x0 && $ox1 > $west} { set west $ox1 }
        if {$ox0 >= $x1 && $ox0 < $east} { set east $ox0 }
    }
    foreach {from to} [list $west $x0 $x1 $east] {
        set width [expr {$to - $from}]
        if {$width >= 1.0 && $width < $narrow && ($from == $cx0 || $to == $cx1)} {
            set blockage [odb::dbBlockage_create $block [expr {round($from * $dbu)}] [expr {round($y0 * $dbu)}] \
                [expr {round($to * $dbu)}] [expr {round($y1 * $dbu)}]]
            $blockage setSoft
            stage_log $stage [format "soft blockage x %.2f to %.2f, y %.2f to %.2f" $from $to $y0 $y1]
        }
    }
}

# Place the pins as release 1.0 placed them
# The chip places the block by the release 1.0 abstract, so every pin keeps
# that release's layer, position and size. flow/pins.csv holds them,
# generated from that abstract by flow/pin_table.py. Release 1.0 placed them
# by interface: samples, test and ring on the west edge from south to north,
# taps and the core clock and reset in the middle of the north edge, chips
# on the east edge.
set pin_table [open [file join [file dirname [info script]] pins.csv]]
set placed {}
while {[gets $pin_table line] >= 0} {
    if {[string match #* $line] || [string match pin,* $line]} continue
    lassign [split $line ,] name layer x y width height
    if {[get_ports -quiet $name] eq ""} { error "floorplan: pin $name of the table is no port" }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    lappend placed $name
}
close $pin_table
set all_names [lmap port [get_ports *] { get_full_name $port }]
set loose [lmap name $all_names { expr {$name in $placed ? [continue] : $name} }]
if {[llength $loose]} { error "floorplan: ports missing from the pin table: $loose" }
stage_log $stage "[llength $placed] pins placed from the release 1.0 table"

save_stage 1_floorplan 1
