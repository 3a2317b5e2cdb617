# Buffer strings
# Lists the nets behind which buffers drive buffers: for every signal net
# that a non-buffer cell drives, the buffers hanging below it, the longest
# string of buffers from that net to a load, and the cell names. Clock-tree
# buffers are left out. Reads STRINGS_DB and writes STRINGS_REPORT.

source [file join [file dirname [info script]] common.tcl]
set stage buffer_strings
read_libraries
read_db $env(STRINGS_DB)
set min_depth [expr {[info exists env(STRINGS_MIN_DEPTH)] ? $env(STRINGS_MIN_DEPTH) : 3}]

proc is_buffer {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} { return 0 }
    return [regexp {^sg13g2_(buf|dlygate)} [$master getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

set block [ord::get_db_block]

# Depth of each buffer: 1 plus the depth of the buffer that drives its input
array set depth {}
array set root {}
proc buffer_depth {inst} {
    global depth root
    set name [$inst getName]
    if {[info exists depth($name)]} { return $depth($name) }
    set net [input_net $inst]
    set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
    if {$driver ne "NULL" && [is_buffer $driver]} {
        set depth($name) [expr {[buffer_depth $driver] + 1}]
        set root($name) $root([$driver getName])
    } else {
        set depth($name) 1
        set root($name) [expr {$net eq "NULL" ? "(none)" : [$net getName]}]
    }
    return $depth($name)
}

set buffers 0
set by_prefix {}
foreach inst [$block getInsts] {
    if {![is_buffer $inst]} { continue }
    set net [output_net $inst]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} { continue }
    if {[string match clk* [$inst getName]]} { continue }
    buffer_depth $inst
    incr buffers
    regsub {[0-9]+$} [$inst getName] {} prefix
    regsub {^_[0-9]+_$} $prefix {(synthesis)} prefix
    regsub {^tree_.*$} $prefix {tree} prefix
    dict incr by_prefix $prefix
}

# Group by root net
array set string_depth {}
array set string_count {}
array set string_prefixes {}
foreach name [array names depth] {
    set net $root($name)
    set string_depth($net) [expr {max([info exists string_depth($net)] ? $string_depth($net) : 0, $depth($name))}]
    incr string_count($net)
    regsub {[0-9]+$} $name {} prefix
    regsub {^tree_.*$} $prefix {tree} prefix
    dict incr string_prefixes($net) $prefix
}

# Loads of each string that are not buffers, named by register or cell group
proc load_group {inst} {
    set name [$inst getName]
    regsub {\$_[A-Z0-9_]+_$} $name {} name
    regsub -all {\[[0-9]+\]} $name {[*]} name
    regsub {^_[0-9]+_$} $name {(gate)} name
    regsub {^(remap|rebuffer|split)[0-9]+$} $name {(gate)} name
    return $name
}
array set string_loads {}
foreach name [array names depth] {
    set net [output_net [$block findInst $name]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set load [$iterm getInst]
        if {[is_buffer $load]} { continue }
        dict incr string_loads($root($name)) [load_group $load]
    }
}

set report [open $env(STRINGS_REPORT) w]
puts $report "# Buffer strings of [file tail $env(STRINGS_DB)]: $buffers signal buffers"
puts $report "# signal buffers by name: [lsort -stride 2 -index 1 -integer -decreasing $by_prefix]"
puts $report "# instances: [llength [$block getInsts]]"
puts $report "# root net, root driver, longest string, buffers below the root, buffer names by prefix, largest load groups"
set rows {}
foreach net [array names string_depth] {
    if {$string_depth($net) < $min_depth} { continue }
    set net_object [$block findNet $net]
    set driver [expr {$net_object eq "NULL" ? "NULL" : [driver_of $net_object]}]
    set driver_text [expr {$driver eq "NULL" ? "(port)" : "[$driver getName] ([[$driver getMaster] getName])"}]
    set loads [expr {[info exists string_loads($net)] ? $string_loads($net) : {}}]
    set load_text [lrange [lsort -stride 2 -index 1 -integer -decreasing $loads] 0 7]
    lappend rows [list $net $driver_text $string_depth($net) $string_count($net) $string_prefixes($net) $load_text]
}
set long 0
foreach row [lsort -integer -decreasing -index 2 $rows] {
    puts $report [join $row "\t"]
    incr long
}
close $report
stage_log $stage "$buffers signal buffers ($by_prefix); $long root nets with a string of $min_depth or more; wrote $env(STRINGS_REPORT)"
