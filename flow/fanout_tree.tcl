# Balanced fanout trees
# The resets and scan enables reach hundreds to thousands of pins. Repair
# buffers such a net as strings, each buffer driving its share of loads and
# the next buffer, which makes the far loads many stages deep. Here the loads
# are cut into groups of at most max_fanout by place, each group gets a buffer
# at its centre, and the same is done to the buffers until the driver itself
# has no more than max_fanout loads. A net of N loads is then about log8(N)
# stages deep.

# Nets of many reset or scan enable pins
# Tie nets are left out: their own repair splits them.
proc control_nets {stage {least 9}} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} { continue }
        set loads 0
        set tied 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                if {[string match *tie* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
            } elseif {[[$iterm getMTerm] getName] in {RESET_B SET_B SCE}} {
                incr loads
            }
        }
        if {!$tied && $loads >= $least} {
            lappend found [$net getName]
            stage_log $stage "control net [$net getName]: $loads reset or scan enable pins"
        }
    }
    return $found
}

# Nets of many sinks
# Signal nets with at least least sinks, other than clocks (a sink on a clock
# pin) and tie nets.
proc wide_nets {least} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} { continue }
        set sinks 0
        set skip 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                if {[string match *tie* [[[$iterm getInst] getMaster] getName]]} { set skip 1 }
            } else {
                incr sinks
                if {[string match *CLK* [[$iterm getMTerm] getName]]} { set skip 1 }
            }
        }
        if {!$skip && $sinks >= $least} { lappend found [$net getName] }
    }
    return $found
}

# Buffers of the synthesized netlist on signal nets
proc synthesis_buffers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} { continue }
        if {![regexp {^_[0-9]+_$} [$inst getName]]} { continue }
        set clocked 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clocked 1 }
        }
        if {!$clocked} { lappend found [$inst getName] }
    }
    return $found
}

# Sinks of a net with their places
proc tree_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        if {![$inst isPlaced]} { error "fanout tree: [$inst getName] is not placed" }
        set box [$inst getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $loads
}

# Cut loads into groups of at most size by halving along the longer side
proc tree_groups {loads size} {
    if {[llength $loads] <= $size} { return [list $loads] }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    # Split so that both halves hold whole groups
    set groups [expr {([llength $loads] + $size - 1) / $size}]
    set split [expr {($groups / 2) * $size}]
    if {$split == 0} { set split $size }
    return [concat [tree_groups [lrange $sorted 0 [expr {$split - 1}]] $size] \
                   [tree_groups [lrange $sorted $split end] $size]]
}

# Build the tree of one net; returns the buffers it added
proc build_fanout_tree {net_name max_fanout cells} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "fanout tree: no net $net_name" }
    set dbu [$block getDbUnitsPerMicron]
    set added {}
    set level 0
    # Names made of the net's letters and digits only, so that every
    # netlist and parasitics reader takes them
    regsub -all {[^A-Za-z0-9_]} $net_name _ base
    while {1} {
        set loads [tree_loads $net]
        if {[llength $loads] <= $max_fanout} { break }
        set cell [lindex $cells [expr {min($level, [llength $cells] - 1)}]]
        foreach group [tree_groups $loads $max_fanout] {
            # Leave a lone load on the net for the next level to take
            if {[llength $group] == 1} { continue }
            set pins {}
            set x 0
            set y 0
            foreach load $group {
                lassign $load iterm load_x load_y
                set inst_name [[$iterm getInst] getName]
                set pin [get_pins -quiet $inst_name/[[$iterm getMTerm] getName]]
                if {[llength $pin] != 1} { error "fanout tree: no single pin $inst_name/[[$iterm getMTerm] getName]" }
                lappend pins $pin
                incr x $load_x
                incr y $load_y
            }
            set count [llength $group]
            set location [list [expr {double($x) / $count / $dbu}] [expr {double($y) / $count / $dbu}]]
            lappend added [insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
                               -buffer_name tree_${base}_$level -net_name tree_${base}_$level]
        }
        incr level
    }
    return [list $level $added]
}
