# Functional mode

# Clocks
set period(clk) 8.333
set period(fe_clk) 32.552
set period(ring_clk) 50.0
foreach clock {clk fe_clk ring_clk} {
    create_clock -name $clock -period $period($clock) [get_ports $clock]
}

# Test controls
# Hold scan_en low because the functional mode never shifts, and the SRAMs are enabled only then.
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode low so that every reset is released through its synchronizer.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] ncic_common.sdc]

# Reference edges of the port budgets
foreach clock {clk fe_clk ring_clk} {
    set edge($clock) [at_mean_arrival $clock]
}

# Samples interface
set sample_inputs [get_ports s_axis_* -filter "direction == input"]
set_input_delay {*}$edge(fe_clk) -max 13.0 $sample_inputs
set_input_delay {*}$edge(fe_clk) -min 0.0 $sample_inputs
set_output_delay {*}$edge(fe_clk) -max 13.0 [get_ports s_axis_tready]
set_output_delay {*}$edge(fe_clk) -min 0.0 [get_ports s_axis_tready]

# Taps interface
set tap_inputs [get_ports taps_* -filter "direction == input"]
set_input_delay {*}$edge(clk) -max 3.3 $tap_inputs
set_input_delay {*}$edge(clk) -min 0.0 $tap_inputs
set_output_delay {*}$edge(clk) -max 3.3 [get_ports taps_ready]
set_output_delay {*}$edge(clk) -min 0.0 [get_ports taps_ready]

# Chips interface
set chip_outputs [get_ports m_axis_* -filter "direction == output"]
set_output_delay {*}$edge(clk) -max 4.6 $chip_outputs
set_output_delay {*}$edge(clk) -min 0.0 $chip_outputs
set_input_delay {*}$edge(clk) -max 4.6 [get_ports m_axis_tready]
set_input_delay {*}$edge(clk) -min 0.0 [get_ports m_axis_tready]

# Ring interface
set_input_delay {*}$edge(ring_clk) -max 22.5 [get_ports ring_in_*]
set_input_delay {*}$edge(ring_clk) -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$edge(ring_clk) -max 22.5 [get_ports ring_out_*]
set_output_delay {*}$edge(ring_clk) -min 0.0 [get_ports ring_out_*]

# Scan ports, 40% of the chain clock
foreach chain {0 1 2 3 4 5 6 7} clock {clk clk clk clk clk clk fe_clk ring_clk} {
    set budget [expr {0.4 * $period($clock)}]
    set_input_delay {*}$edge($clock) -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$edge($clock) -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$edge($clock) -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$edge($clock) -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# Asynchronous resets
# Each raw reset is asserted asynchronously and reaches only reset synchronizers, which retime its
# release. It is bounded to one period of its own clock instead of a port budget.

# Core reset into its synchronizers, within one core period.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $period(clk)
# Removal of the raw core reset is absorbed by its synchronizer.
set_false_path -hold -from [get_ports rst_n]

# Front-end reset into its synchronizers, within one front-end period.
set_max_delay -ignore_clock_latency -from [get_ports fe_rst_n] $period(fe_clk)
# Removal of the raw front-end reset is absorbed by its synchronizer.
set_false_path -hold -from [get_ports fe_rst_n]

# Ring reset into its synchronizer, within one ring period.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $period(ring_clk)
# Removal of the raw ring reset is absorbed by its synchronizer.
set_false_path -hold -from [get_ports ring_rst_n]
