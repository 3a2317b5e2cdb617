# Constraints common to both modes

# Clock uncertainty
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -setup 1.0 [get_clocks fe_clk]
set_clock_uncertainty -setup 1.5 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk fe_clk ring_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budget helper
# Port delays count from the mean clock arrival at the registers once the tree is built, and the
# helper gives that reference pin. Source it after the clocks, case analysis and loads.
source /opt/signoff/sdc.tcl

# Clock domain crossings
# The three clocks are asynchronous. Every crossing ends in an ncic_sync, or is a FIFO word or a
# held word read behind one. Each is bounded to one core clock period, which keeps the bits of a
# Gray pointer or a handshake word within a period of each other, and its hold check is cut.

# Sample FIFO write pointer and words into the core, within one core period.
set_max_delay -ignore_clock_latency -from [get_clocks fe_clk] -to [get_clocks clk] $period(clk)
# Hold between asynchronous clocks is not a real check.
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks clk]

# Sample FIFO read pointer back to the front end, within one core period.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fe_clk] $period(clk)
# Hold between asynchronous clocks is not a real check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks fe_clk]

# Ring request handshake and words into the core, within one core period.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $period(clk)
# Hold between asynchronous clocks is not a real check.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Ring response handshake and words back to the ring node, within one core period.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $period(clk)
# Hold between asynchronous clocks is not a real check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
