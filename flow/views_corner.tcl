# View corners

source $env(TECH_DIR)/views.tcl

# Corner libraries and parasitics
# The slow corner takes the extracted capacitance 12% high and the fast one
# 12% low, with nominal resistance, as the sign-off corners do, so that a
# top timed on these views sees the block as its own sign-off did.
set corner_cell_lib [dict create slow $slow_lib fast $fast_lib]
set corner_sram_suffix [dict create slow slow_1p08V_125C fast fast_1p32V_m55C]
set corner_capacitance_scale [dict create slow 1.12 fast 0.88]

# Read one corner's Liberty, cells before SRAMs
proc read_corner_liberty {corner args} {
    global corner_cell_lib corner_sram_suffix sram_dir
    read_liberty {*}$args [dict get $corner_cell_lib $corner]
    foreach macro $::env(MACROS) {
        read_liberty {*}$args $sram_dir/lib/${macro}_[dict get $corner_sram_suffix $corner].lib
    }
}

# Replace the writer's stamp on a committed view with the project's header
proc set_view_header {path header} {
    set fp [open $path]
    set text [read $fp]
    close $fp
    set first [string first \n $text]
    if {![string match *generated-by* [string range $text 0 $first]]} {
        error "views: $path does not start with the writer's stamp"
    }
    set fp [open $path w]
    puts -nonewline $fp "$header[string range $text $first end]"
    close $fp
}
