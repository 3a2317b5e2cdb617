# Read a Liberty model back in OpenSTA

set views_dir $env(VIEWS_DIR)
set corner $env(VIEWS_CORNER)
source [file join [file dirname [info script]] views_corner.tcl]
set failures 0
proc fail {text} {
    puts "FAIL  $text"
    incr ::failures
}

# Link the model in the wrapper
read_liberty [dict get $corner_cell_lib $corner]
read_liberty $views_dir/ncic_$corner.lib
read_verilog $views_dir/check/ncic_wrapper.v
link_design ncic_wrapper
set cell [get_lib_cells ncic_$corner/ncic]
puts "views_liberty: [get_full_name $cell] linked in ncic_wrapper"

# Compare the model's pins with the wrapper's ports
set model_pins [lsort [lmap pin [get_lib_pins -of_objects $cell] {
    if {[$pin is_bus] || [$pin is_pwr_gnd]} continue
    get_name $pin
}]]
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
if {$model_pins ne $ports} { fail "the model has [llength $model_pins] pins and the wrapper [llength $ports] ports, or their names differ" }

# Count the arcs by kind
set roles [dict create]
foreach arcs [$cell timing_arc_sets] {
    dict incr roles [$arcs role]
}
dict for {role count} $roles {
    puts "views_liberty: $count $role arcs"
}
foreach role {setup hold {Reg Clk to Q} {min clock tree path} {max clock tree path}} {
    if {![dict exists $roles $role]} { fail "no $role arcs" }
}

if {$failures} {
    puts "views_liberty: FAIL, $failures faults in ncic_$corner.lib"
    exit 1
}
puts "views_liberty: PASS"
