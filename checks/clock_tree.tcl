# Clock tree check

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

set core_clock $env(CORE_CLOCK)
set database $env(CHECK_DB)
set parasitics [expr {[info exists env(CHECK_PARASITICS)] ? $env(CHECK_PARASITICS) : "-placement"}]
set max_insertion $env(MAX_INSERTION_NS)
set max_skew $env(MAX_SKEW_NS)
set max_port_offset $env(MAX_PORT_OFFSET_NS)
set failures 0

proc verdict {item ok detail} {
    global failures
    puts [format "%s  %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} { incr failures }
}

proc stop {detail} {
    puts "FAIL  read             $detail"
    puts "CLOCK TREE CHECK FAIL"
    exit 2
}

foreach limit {max_insertion max_skew max_port_offset} {
    if {![string is double -strict [set $limit]] || [set $limit] <= 0} { stop "limit $limit is [set $limit]" }
}
if {![file readable $database]} { stop "no database $database" }

# Read the layout at both corners
read_corner_libraries
read_db $database
source $rc_file
if {[string match -* $parasitics]} {
    estimate_parasitics $parasitics
} else {
    if {![file readable $parasitics]} { stop "no parasitics $parasitics" }
    read_spef $parasitics
}
read_clocked_constraints

# Collect the clock pins
# Registers come from the timer, SRAMs from their masters, because the timer
# counts a macro as no register.
set sinks {}
foreach pin [all_registers -rise_clock $core_clock -edge_triggered -clock_pins] {
    lappend sinks [get_full_name $pin]
}
set register_count [llength $sinks]
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {$core_clock in [lmap found [get_property $pin clocks] { get_name $found }]} {
            lappend sinks [get_full_name $pin]
            incr macro_count
        }
    }
}
puts "clock $core_clock: $register_count register and $macro_count macro clock pins"
if {$register_count == 0} { stop "no register of $core_clock" }

# Read each pin's late arrival of the rising edge
proc arrivals {clock corner pins} {
    set found {}
    set head "($clock ^) r "
    foreach name $pins {
        set pin [get_pins $name]
        if {$pin eq ""} { stop "no pin $name" }
        with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            stop "no arrival of $clock at $name ($corner)"
        }
        dict set found $name $late
    }
    return $found
}

proc spread {found} {
    set values [dict values $found]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list $low $high $mean
}

proc extreme_pin {found value} {
    dict for {name time} $found { if {$time == $value} { return $name } }
}

# Find the registers on port paths
# Clocks, resets and test controls reach every register and are left out.
set skipped [expr {[info exists env(CHECK_PORT_SKIP)] ? $env(CHECK_PORT_SKIP) : ""}]
set inputs {}
foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] in $skipped || [get_property $port clocks] ne ""} continue
    lappend inputs $port
}
set port_registers {}
foreach pin [get_fanout -from $inputs -endpoints_only] {
    set inst [$pin instance]
    foreach clock_pin [get_pins -of_objects $inst -filter "is_register_clock"] {
        if {[get_full_name $clock_pin] in $sinks} { lappend port_registers [get_full_name $clock_pin] }
    }
}
foreach pin [get_fanin -to [get_ports -filter "direction == output"] -startpoints_only] {
    if {[get_full_name $pin] in $sinks} { lappend port_registers [get_full_name $pin] }
}
set port_registers [lsort -unique $port_registers]
puts "clock $core_clock: [llength $port_registers] registers on port paths"

# Measure each corner
foreach corner {slow fast} {
    set found [arrivals $core_clock $corner $sinks]
    lassign [spread $found] low high mean
    set insertion $high
    set skew [expr {$high - $low}]
    set registers [dict filter $found script {name time} { expr {$name in $port_registers} }]
    set offset 0.0
    set offset_pin ""
    dict for {name time} $registers {
        if {abs($time - $mean) > $offset} { set offset [expr {abs($time - $mean)}]; set offset_pin $name }
    }
    set detail [format "%.3f ns at %s" $insertion [extreme_pin $found $high]]
    set skew_detail [format "%.3f ns (%.3f to %.3f, mean %.3f, earliest %s)" $skew $low $high $mean [extreme_pin $found $low]]
    set port_detail [format "%.3f ns from the mean at %s" $offset $offset_pin]
    if {$corner eq "slow"} {
        verdict insertion [expr {$insertion <= $max_insertion}] "$detail, limit $max_insertion"
        verdict skew [expr {$skew <= $max_skew}] "$skew_detail, limit $max_skew"
        verdict port_offset [expr {$offset <= $max_port_offset}] "$port_detail, limit $max_port_offset"
    } else {
        puts "INFO  fast insertion   $detail"
        puts "INFO  fast skew        $skew_detail"
        puts "INFO  fast port_offset $port_detail"
    }
}

if {$failures} {
    puts "CLOCK TREE CHECK FAIL"
    exit 1
}
puts "CLOCK TREE CHECK PASS"
