# ROCKPOOL-NCIC limits for the metal-only ECO, the same as the block's

kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 33,000 cells; this ceiling is twice that
cells = 66000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "fe_clk"
modes = ["func"]
period_ns = 32.552
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Scan shift clocks
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "fe_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.5]

# Functional port budgets, one for each interface
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 13.0]
output_ns = [0.0, 13.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = "taps_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 22.5]
output_ns = [0.0, 22.5]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Scan ports outside shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Drivers and loads of clocks, resets and test controls
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Scan shift port budgets, for scan and functional ports alike
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Latency from a window's last sample to its last cleaned chip, in core cycles
[[goal]]
figure = "bench_window_latency_cycles"
max = 15999

# The 12,000-cycle bound holds at four lanes; the term is zero at other lane counts
[[goal]]
figure = "four_lane_latency_excess_cycles"
value = "(bench_window_latency_cycles - 12000) * (1 - min(1, abs(bench_lanes - 4)))"
max = 0

# Outline fixed at RTL freeze: the 1.6:1 core at 52% starting utilization
# of the frozen netlist, with its margin to the die edge (3,175,100 um2)
[[goal]]
figure = "die_area_um2"
max = 3180000
