# Synthesis script

set top $env(DESIGN_TOP)
set out_dir $env(SYNTH_DIR)
file mkdir $out_dir
source $env(TECH_DIR)/views.tcl
source $env(TECH_DIR)/cells.tcl
set_thread_count $env(THREADS)
puts "synth: $top with $env(THREADS) threads into $out_dir"

# Read the slow corner
# The standard cells come first because the first library sets the time unit.
read_liberty -dont_use $synth_dont_use_cells $slow_lib
foreach macro $env(MACROS) {
    read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $tech_lef
read_lef $cell_lef

# Keep registers as written
# Sign-off pairs registers with the RTL by name, so constant and equal
# registers stay, and each register holds its own polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high $tie_high_cell -low $tie_low_cell -per_port

# Read the RTL
puts "synth: reading [llength $env(RTL_FILES)] source files"
read_rtl -top $top {*}$env(RTL_FILES)
link_design $top

# Read the constraints
read_sdc -read_dir $env(SDC_HELPER_DIR) $env(SDC_FILE)

# Keep the instantiated clock gates
set clock_gates [get_cells -hierarchical -filter {ref_name == sg13g2_slgcp_1}]
puts "synth: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

# Aim the core clock at the stage budget
# Derates, local skew and the scan flops take about 2 ns of the 8.333 ns
# period at the slow corner, so the core clock is built for 6.3 ns of logic
# and wire, with the derates taken out to avoid counting them twice.
set core_clock [get_clocks $env(CORE_CLOCK)]
set budget [expr {[get_property $core_clock period] - $env(STAGE_NS)}]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_clock_uncertainty -setup $budget $core_clock
puts "synth: $env(CORE_CLOCK) built for $env(STAGE_NS) ns per stage"

# Build the netlist
synthesize -stages $out_dir/stages
report_design_area
report_wns
report_tns
report_checks -path_count 5 -format end

# Write the netlist and the cell count
write_netlist -flat $out_dir/$top.v
write_cell_counts -netlist $out_dir/$top.v -top $top $out_dir/cells.rpt
puts "synth: wrote $out_dir/$top.v"
