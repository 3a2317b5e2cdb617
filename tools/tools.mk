# Tool invocations

SYNTHESIS_TOOL := gatesyn
ROUTER_TOOL := laypnr
SIMULATOR_TOOL := poppy
EQUIVALENCE_TOOL := eqcheck

# Synthesis: run_synthesis,LOG
run_synthesis = $(SYNTHESIS_TOOL) tools/synth.tcl 2>&1 | tee $(1)

# Router timing settings that match the sign-off timer
ROUTER_SIGNOFF_TIMING := tools/router_signoff_timing.tcl
export ROUTER_SIGNOFF_TIMING

# Place and route: run_router,SCRIPT,LOG
run_router = $(ROUTER_TOOL) -no_init -no_splash -exit -threads $(THREADS) $(1) 2>&1 | tee $(2)

# Simulation: run_simulator,FILELIST,TOP,SEED
run_simulator = $(SIMULATOR_TOOL) sim -f $(1) --top $(2) --seed $(3)

# Equivalence: run_equivalence,NETLIST,STAGES,WORK
run_equivalence = tools/equiv.sh $(1) $(2) $(3)

# Four-state reset check: run_four_state,RTL_DIR,WORK
run_four_state = tools/four_state.sh $(1) $(2)

# Scan shift simulation: run_scan_shift,NETLIST,WORK
run_scan_shift = tools/scan_shift.sh $(1) $(2)

# Reset-domain netlist, generic gates as JSON: run_reset_netlist,JSON,FILES
run_reset_netlist = $(SYNTHESIS_TOOL) tools/reset_netlist.tcl $(1) $(2)

# Liberty model read-back: run_liberty_read,LIBERTY,WRAPPER,TOP
run_liberty_read = $(SYNTHESIS_TOOL) -e "read_liberty $(1)" "read_verilog $(2)" "link_design -as_written $(3)"

# Mutant equivalence proof: run_mutant_proof,PATCH,UNIT,WORK
run_mutant_proof = tools/mutant_equiv.sh $(1) $(2) $(3)

# Unit testbench build: run_unit_build,TOP,WORK,FILES
run_unit_build = $(SIMULATOR_TOOL) verilate --binary --timing -Wno-fatal -DFUNCTIONAL -Irtl -j 2 \
    --Mdir $(2) --top-module $(1) $(3)
