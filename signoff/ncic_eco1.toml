# ROCKPOOL-NCIC sign-off configuration of the first ECO

include = "signoff/ncic_eco1.limits.toml"
design = "build/eco1/src/design.json"

[files]
synth = "build/eco1/synth/ncic.v"
def = "build/eco1/flow/10_final.def"
gds = "build/eco1/flow/ncic.gds"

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
# The abstract is release 1.0's, since pins and outline are kept. The
# Liberty models are renewed, because the port arcs moved by up to 14 ps and
# the clock's arcs by up to 52 ps.
[[rebuilt]]
committed = "views/ncic.lef"
built = "build/eco1/views/ncic.lef"

[[rebuilt]]
committed = "views/ncic_eco1_slow.lib"
built = "build/eco1/views/ncic_slow.lib"

[[rebuilt]]
committed = "views/ncic_eco1_fast.lib"
built = "build/eco1/views/ncic_fast.lib"

[power]
workload = "test=workload"

# The kit's extra rules are left out, as at a release of over 10,000 cells:
# three of their six parts had not ended after 70 minutes on this die.
[decks]
extra_rules = false

# The ECO's start and what it keeps
# The layers key names what must stay exactly as it was: the supply straps
# and their vias. The ECO may change Metal1 to Metal5 and Via1 to Via4.
[frozen]
start = "build/flow/10_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopVia1", "TopMetal1"]
reason = "release 1.1 adds the subtraction saturation status to the routed release 1.0 block as a functional ECO"
except = [
    # Flops that the change adds: the subtractor's saturation flag, STATUS
    # bit 11 and the SATURATED count
    "u_subtractor.write_saturated$_DFF_P_",
    "u_registers.status_q[11]$_DFF_PP0_",
    "u_registers.saturated_count_q[*]$_DFFE_PP0P_",
    # Gates that the change removes: the release 1.0 read multiplexer of
    # response_word[15:0] with the repair buffers in it, left without loads
    # once the copied cones drive those flops (the change list of make eco)
    "_052190_",
    "_052192_",
    "_052226_",
    "_052227_",
    "_052228_",
    "_052231_",
    "_052232_",
    "_052233_",
    "_052237_",
    "_052238_",
    "_052253_",
    "_052254_",
    "_052255_",
    "_052256_",
    "_052257_",
    "_052258_",
    "_052261_",
    "_052262_",
    "_052263_",
    "_052286_",
    "_052309_",
    "_052310_",
    "_052312_",
    "_052313_",
    "_052314_",
    "_052322_",
    "_052329_",
    "_052330_",
    "_052331_",
    "_052332_",
    "_052333_",
    "_052334_",
    "_052335_",
    "_052343_",
    "_052346_",
    "_052348_",
    "_052349_",
    "_052350_",
    "_052351_",
    "_052352_",
    "_052354_",
    "_052355_",
    "_052356_",
    "_052357_",
    "_052360_",
    "_052363_",
    "_052370_",
    "_052371_",
    "_052372_",
    "_052373_",
    "_052375_",
    "_052380_",
    "_052385_",
    "_052389_",
    "_052390_",
    "_052392_",
    "_052393_",
    "_052394_",
    "_052395_",
    "_052396_",
    "_052399_",
    "_052403_",
    "_052407_",
    "_052408_",
    "_052414_",
    "_052415_",
    "_052416_",
    "_052417_",
    "_052422_",
    "_052423_",
    "_052424_",
    "_052426_",
    "_052427_",
    "_052429_",
    "_052432_",
    "_052433_",
    "_052439_",
    "_052440_",
    "_052441_",
    "_052447_",
    "_052448_",
    "_052459_",
    "_052460_",
    "_052461_",
    "_052463_",
    "_052464_",
    "_052470_",
    "_052471_",
    "_052473_",
    "_052476_",
    "_052477_",
    "_052478_",
    "_052484_",
    "_052485_",
    "_052488_",
    "_052489_",
    "_052490_",
    "_052491_",
    "_052493_",
    "_052494_",
    "_052496_",
    "_052497_",
    "_052498_",
    "_052501_",
    "_052502_",
    "_052503_",
    "_052505_",
    "_052506_",
    "_052510_",
    "_052512_",
    "_052513_",
    "_052517_",
    "_052518_",
    "_052519_",
    "_052522_",
    "_052523_",
    "_052526_",
    "_052527_",
    "_052528_",
    "fanout37956",
    "rebuffer48014",
    "rebuffer48335",
    "rebuffer48360",
]

# The ECO's own targets
# Estimated before the first ECO run, in the release 1.1 change document
# (Estimate).
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_removed"
max = 150

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1300
