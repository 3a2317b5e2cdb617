# ROCKPOOL-NCIC sign-off configuration

include = "signoff/ncic.limits.toml"
design = "design.json"

[files]
synth = "build/synth/ncic.v"
def = "build/flow/10_final.def"
gds = "build/flow/ncic.gds"

[[mode]]
name = "func"
sdc = ["constraints/ncic_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ncic_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement, so the synthesized netlist has neither"

# Front-end reset into the read side of the sample FIFO, listed ahead of the
# reset entry, which would otherwise take this crossing
[[crossing]]
scheme = "synchroniser"
from = ["fe_rst_n"]
to = ["u_sample_in.u_front_end_sync.*"]
modes = ["func"]
reason = "fe_rst_n reaches the core domain only through this ncic_sync, whose output clears the FIFO read pointers and holds off every read in step with clk, so a front-end reset never changes a core register between clk edges"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "fe_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each raw reset is asserted asynchronously and released through an ncic_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "fe_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so in shift the tester drives every reset pin directly"

# Sample FIFO between fe_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_sample_in.write_pointer_gray", "u_sample_in.read_pointer_gray", "u_sample_in.fifo_full_q"]
reason = "Gray-coded FIFO pointers and the full flag, each bit into an ncic_sync"

[[crossing]]
scheme = "qualified"
from = ["u_sample_in.g_word*"]
reason = "FIFO words are read only at addresses behind the synchronized write pointer"

# Register access between ring_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_q", "u_registers.acknowledge_q"]
reason = "request and acknowledge of the access handshake, each into an ncic_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_word", "u_registers.response_word"]
reason = "access and response words held while the handshake is up, captured only behind the synchronized request or acknowledge"

# Hand-off views, written by make views from the final database
[[rebuilt]]
committed = "views/ncic.lef"
built = "build/views/ncic.lef"

[[rebuilt]]
committed = "views/ncic_slow.lib"
built = "build/views/ncic_slow.lib"

[[rebuilt]]
committed = "views/ncic_fast.lib"
built = "build/views/ncic_fast.lib"

# Release 2.0 recovery, from the estimate in the Release 2.0 change document
[[goal]]
figure = "power_mw"
max = 33.5

[[goal]]
figure = "cell_area_um2"
max = 1000000

# Stream break runs: an abort in a reconvolution pass, realignments and
# front-end resets near complete windows (Testbench guide, Stream break
# testbench)
[[extra_bench]]
top = "ncic_stream_tb"
files = ["model/ncic_model.sv", "tb/ncic_tb_pkg.sv", "tb/ncic_stream_tb.sv"]
plusargs = [
  "+test=abort +seed=1",
  "+test=late_marker +seed=1",
  "+test=early_marker +seed=1",
  "+test=reset_in_window +seed=1",
  "+test=reset_between_windows +neighbors=2 +seed=1",
  "+test=reset_between_windows +neighbors=0 +seed=1",
  "+test=double_abandon +seed=1",
  "+test=empty_abandon_marker +m=1 +q=40 +seed=1",
  "+test=empty_abandon_reset +m=2 +q=200 +seed=1",
  "+test=empty_abandon_marker +m=4 +q=120 +seed=1",
]

# Neighbor hold runs: commits pending at front-end resets, merged resets and
# a core reset (Testbench guide, Neighbor hold testbench)
[[extra_bench]]
top = "ncic_hold_tb"
files = ["model/ncic_model.sv", "tb/ncic_tb_pkg.sv", "tb/ncic_hold_tb.sv"]
plusargs = [
  "+test=stale_commit +seed=1",
  "+test=fresh_commit +seed=1",
  "+test=ignored_commit +seed=1",
  "+test=merged_resets +seed=1",
  "+test=core_reset +seed=1",
]

[power]
workload = "test=workload"

# The kit's extra rules are left out of the whole sign-off. On the release
# 2.2 layout they ran to the end with no marker (862 rules), but took
# 6,983 s with six jobs, two hours beside the half hour of the rest, so they
# run on a release's layout on their own (run record on the kit's extra
# DRC rules).
[decks]
extra_rules = false
