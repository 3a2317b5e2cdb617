# Reset-domain netlist

set out_file [lindex $argv 0]
set sources [lrange $argv 1 end]
set gates_file [file rootname $out_file].gates.v
set top $env(DESIGN_TOP)
file mkdir [file dirname $out_file]
set_thread_count 2
puts "reset netlist: $top from [llength $sources] source files"

# Read the cells and macros
# The clock gate cell and the SRAM pins need their libraries; no cell is
# mapped.
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $env(MACROS) {
    read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}

# Elaborate with every register and net kept
# Holding the nets keeps their RTL names in the flat netlist, so that a
# crossing can be listed with the wires it passes.
set_register_policy keep
set_keep_registers
read_rtl -top $top {*}$sources
link_design $top
set_dont_touch [get_nets -hierarchical *]

# Stop at generic gates and write them as JSON
synthesize -dump blast=$gates_file -stop_after blast
write_json -netlist $gates_file -top $top -generic $out_file
puts "reset netlist: wrote $out_file"
