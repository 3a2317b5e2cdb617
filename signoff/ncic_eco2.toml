# ROCKPOOL-NCIC sign-off configuration of the metal-only ECO

include = "signoff/ncic_eco2.limits.toml"
design = "$eco_dir/src/design.json"

[vars]
eco_dir = "build/eco2"

[files]
synth = "$eco_dir/synth/ncic.v"
def = "$eco_dir/flow/10_final.def"
gds = "$eco_dir/flow/ncic.gds"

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

# Hand-off views, written by make eco from the ECO's final database
# The abstract holds the base layers' pins and obstructions, with the supply
# pins listed first (flow/abstract_compare.py). The Liberty models are the
# ECO's own.
[[rebuilt]]
committed = "views/ncic_eco2.lef"
built = "$eco_dir/views/ncic.lef"

[[rebuilt]]
committed = "views/ncic_eco2_slow.lib"
built = "$eco_dir/views/ncic_slow.lib"

[[rebuilt]]
committed = "views/ncic_eco2_fast.lib"
built = "$eco_dir/views/ncic_fast.lib"

# Power and area goals of release 2.0, held on the ECO as on the block
[[goal]]
figure = "power_mw"
max = 33.5

[[goal]]
figure = "cell_area_um2"
max = 1000000

# Stream break runs of the block, on the patched copy (Testbench guide,
# Stream break testbench)
[[extra_bench]]
top = "ncic_stream_tb"
files = ["$eco_dir/src/model/ncic_model.sv", "$eco_dir/src/tb/ncic_tb_pkg.sv", "$eco_dir/src/tb/ncic_stream_tb.sv"]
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

# Neighbor hold runs of the block, on the patched copy (Testbench guide,
# Neighbor hold testbench)
[[extra_bench]]
top = "ncic_hold_tb"
files = ["$eco_dir/src/model/ncic_model.sv", "$eco_dir/src/tb/ncic_tb_pkg.sv", "$eco_dir/src/tb/ncic_hold_tb.sv"]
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

# The ECO's start and what it keeps
# A metal-only change on the layout of the base layers: every cell and fill cell
# stays in place, and the supply straps and their vias stay exactly as they
# were. The change may cut Metal1 to Metal5 and Via1 to Via4.
[frozen]
start = "build/flow/10_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1"]
reason = "the ECO adds the output stall status to the routed block of the base layers on its spare cells, in metal alone"

# The ECO's own targets
# Set in the change document of STATUS bit 12 (Goals) before the first ECO run.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The nets whose pins change, as the mapping counts them before routing
# (eco_changes.rpt): 7 new nets, the existing nets that gain or change a
# load, and the tie nets that lose spare inputs. On the release 2.6 layout
# the stall takes group spare_clk_04 and the status bit spare_clk_14 (the
# mapping passes over seven groups with a needed pin under other wiring):
# 7 new nets, 10 existing nets whose pins change (the two spare register
# outputs among them) and 10 tie nets, 27 in all.
[[goal]]
figure = "nets_rerouted"
max = 27
