# Model wrapper
# Usage: tclsh flow/views_wrapper.tcl NETLIST WRAPPER

lassign $argv netlist wrapper

# Take the port declarations of the block
set ports {}
set declarations {}
set fp [open $netlist]
while {[gets $fp line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
        lappend ports $name
        lappend declarations "    [join [concat $direction [string trim $range] $name]];"
    } elseif {[llength $ports] && [regexp {^\s*(wire|sg13g2_|RM_)} $line]} {
        break
    }
}
close $fp
if {![llength $ports]} { error "views_wrapper: no ports in $netlist" }

# Write one instance of the block under a top of its own
set fp [open $wrapper w]
puts $fp "module ncic_wrapper ([join $ports {, }]);"
puts $fp [join $declarations \n]
puts $fp "    ncic u_block ([join [lmap port $ports { format ".%s(%s)" $port $port }] {, }]);"
puts $fp "endmodule"
close $fp
puts "views_wrapper: wrote $wrapper with [llength $ports] ports"
