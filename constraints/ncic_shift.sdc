# Scan shift mode

# Clocks
set period(clk) 40.0
set period(fe_clk) 40.0
set period(ring_clk) 40.0
foreach clock {clk fe_clk ring_clk} {
    create_clock -name $clock -period $period($clock) [get_ports $clock]
}

# Test controls
# Hold scan_en high because this mode only shifts the chains.
set_case_analysis 1 [get_ports scan_en]
# Hold test_mode high so that the resets bypass their synchronizers and stay under tester control.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] ncic_common.sdc]

# Reference edges of the port budgets
foreach clock {clk fe_clk ring_clk} {
    set edge($clock) [at_mean_arrival $clock]
}

# Ports by clock domain
set domain_ports(fe_clk) {fe_rst_n s_axis_* scan_in[6] scan_out[6]}
set domain_ports(clk) {rst_n taps_* m_axis_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}
set domain_ports(ring_clk) {ring_rst_n ring_in_* ring_out_* scan_in[7] scan_out[7]}

# Every port, 40% of its clock each way
foreach clock {clk fe_clk ring_clk} {
    set budget [expr {0.4 * $period($clock)}]
    set inputs [get_ports $domain_ports($clock) -filter "direction == input"]
    set outputs [get_ports $domain_ports($clock) -filter "direction == output"]
    set_input_delay {*}$edge($clock) -max $budget $inputs
    set_input_delay {*}$edge($clock) -min 0.0 $inputs
    set_output_delay {*}$edge($clock) -max $budget $outputs
    set_output_delay {*}$edge($clock) -min 0.0 $outputs
}
