# Metal-only ECO: route the changed nets with every other wire held

source [file join [file dirname [info script]] common.tcl]
set stage eco_hold_route
set eco $env(ECO_NAME)
source $env(ECO_CHANGES)

# Read the edited layout from DEF
# The session is a scratch copy: its held nets are rewritten below, and only
# the changed nets' new wiring is taken from it.
read_physical_libraries
read_def $flow_dir/${eco}_1_spares.def
set block [ord::get_db_block]

proc database_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}
foreach name $eco_changed_nets {
    set changed([database_name $name]) 1
}

# Hold every other net as special wiring
# The detailed router moves the wires of neighbouring nets, and a FIXED wire
# type does not stop it, but it never routes a special net and keeps its
# shapes as obstacles. Each held net's segments and vias become special
# boxes of the same size and place.
set shape [odb::new_dbShape]
set walker [odb::new_dbWireShapeItr]
set held 0
set boxes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [info exists changed([$net getName])]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbWireShapeItr_begin $walker $wire
        while {[odb::dbWireShapeItr_next $walker $shape]} {
            set tech_via [odb::dbShape_getTechVia $shape]
            set block_via [odb::dbShape_getVia $shape]
            if {$tech_via ne "NULL" || $block_via ne "NULL"} {
                set via [expr {$tech_via ne "NULL" ? $tech_via : $block_via}]
                set bounds [$via getBBox]
                set x [expr {[odb::dbShape_xMin $shape] - [$bounds xMin]}]
                set y [expr {[odb::dbShape_yMin $shape] - [$bounds yMin]}]
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                # widen a patch that is odd both ways by 1 nm, which DEF
                # cannot write as a special wire
                set x_max [odb::dbShape_xMax $shape]
                set y_max [odb::dbShape_yMax $shape]
                if {[odb::dbShape_getDX $shape] % 2 && [odb::dbShape_getDY $shape] % 2} { incr x_max }
                odb::dbSBox_create $swire [odb::dbShape_getTechLayer $shape] \
                    [odb::dbShape_xMin $shape] [odb::dbShape_yMin $shape] $x_max $y_max NONE
            }
            incr boxes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
stage_log $stage "$held nets held as $boxes special boxes, [array size changed] nets to route"

# Route the changed nets
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -congestion_report_file $flow_dir/${eco}_2_route.congestion.rpt -verbose
detailed_route \
    -output_drc $flow_dir/${eco}_2_route.drc.rpt \
    -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 \
    -verbose 1

# Stop on any violation of a changed net
# The router ends with violations left where it cannot close, and the
# splice would carry them into the layout of the ECO. Its last check also
# reads the held special boxes, some of which it takes as off grid or too
# narrow. Those are the layout's own wires, which the splice keeps as they
# were, so only violations that name a changed net count.
foreach name $eco_changed_nets {
    set counted([string map {\\ {}} $name]) 1
}
set report [open $flow_dir/${eco}_2_route.drc.rpt]
set text [read $report]
close $report
set violations 0
set others 0
foreach entry [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
    set hit 0
    foreach {match name} [regexp -all -inline {net:(\S+)} $entry] {
        if {[info exists counted([string map {\\ {}} $name])]} { set hit 1 }
    }
    if {$hit} { incr violations } else { incr others }
}
stage_log $stage "$violations violations on changed nets, $others on held wiring only"
if {$violations > 0} {
    error "$stage: $violations violations on changed nets after detailed routing, see $flow_dir/${eco}_2_route.drc.rpt"
}
write_def $flow_dir/${eco}_2_route_scratch.def
