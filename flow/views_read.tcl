# Read the views back in OpenROAD

source [file join [file dirname [info script]] views_corner.tcl]
set views_dir $env(VIEWS_DIR)
set netlist $env(VIEWS_NETLIST)
set failures 0
proc fail {text} {
    puts "FAIL  $text"
    incr ::failures
}

# Read the abstract beside the kit's LEF
read_lef $tech_lef
read_lef $cell_lef
foreach macro $env(MACROS) {
    read_lef $sram_dir/lef/$macro.lef
}
read_lef $views_dir/ncic.lef
set db [ord::get_db]
set master ""
foreach lib [$db getLibs] {
    if {[set found [$lib findMaster ncic]] ne "NULL"} { set master $found }
}
if {$master eq ""} {
    fail "abstract: no macro ncic"
} else {
    set pins [dict create]
    set supplies 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} { incr supplies; continue }
        if {![llength [[lindex [$mterm getMPins] 0] getGeometry]]} { fail "abstract: pin [$mterm getName] has no shape" }
        dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
    set blocked [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
    puts "views_read: abstract [$master getName] [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um, [dict size $pins] signal pins, $supplies supply pins, obstructions on [join $blocked {, }]"
    if {$supplies != 2} { fail "abstract: $supplies supply pins, expected VDD and VSS" }
    if {![llength $blocked]} { fail "abstract: no obstructions" }
}

# Link the netlist on the corner libraries
define_corners {*}[dict keys $corner_cell_lib]
foreach corner [dict keys $corner_cell_lib] {
    read_corner_liberty $corner -corner $corner
}
read_verilog $views_dir/$netlist
link_design ncic
set block [ord::get_db_block]
puts "views_read: $netlist has [llength [$block getInsts]] instances and [llength [$block getBTerms]] ports"

# Compare the ports with the abstract's pins
if {$master ne ""} {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![dict exists $pins $name]} {
            fail "$netlist: port $name is not a pin of the abstract"
        } elseif {[dict get $pins $name] ne [string tolower [$bterm getIoType]]} {
            fail "$netlist: port $name is [$bterm getIoType] but [dict get $pins $name] in the abstract"
        }
        dict unset pins $name
    }
    dict for {name direction} $pins { fail "abstract: pin $name is not a port of $netlist" }
}

# Check the supply connections, or read the parasitics and constraints
if {[string match *_pg.v $netlist]} {
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
        }
    }
    puts "views_read: $open supply pins without a net"
    if {$open} { fail "$netlist: $open supply pins without a net" }
    foreach net {VDD VSS} {
        if {[$block findNet $net] eq "NULL"} { fail "$netlist: no net $net" }
    }
} else {
    foreach corner [dict keys $corner_cell_lib] {
        read_spef -corner $corner $views_dir/ncic_$corner.spef
    }
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} { fail "parasitics: no annotation report" }
    if {![regexp {Found 0 partially unannotated drivers} $annotation]} { fail "parasitics: some nets are partly annotated" }

    # Drivers of a net without loads have no wire to extract
    set lines [split $annotation \n]
    set start [lsearch -regexp $lines {unannotated drivers}]
    set end [lsearch -regexp $lines {partially unannotated drivers}]
    foreach name [lrange $lines [expr {$start + 1}] [expr {$end - 1}]] {
        set name [string trim $name]
        if {$name eq ""} continue
        set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == input"]
        if {[llength $loads]} {
            fail "parasitics: driver $name has [llength $loads] loads and no parasitics"
        } else {
            puts "views_read: driver $name drives no load and has no parasitics"
        }
    }
    puts "views_read: $unannotated unannotated drivers at both corners"

    set mode $env(VIEWS_MODE)
    read_sdc $views_dir/ncic_$mode.sdc
    check_setup
    foreach corner [dict keys $corner_cell_lib] {
        puts [format "views_read: %s mode at the %s corner, setup %.3f ns, hold %.3f ns" $mode $corner \
            [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
    }
}

if {$failures} {
    puts "views_read: FAIL, $failures faults in the views"
    exit 1
}
puts "views_read: PASS"
