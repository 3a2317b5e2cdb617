# Floorplan and scan checks

CHECK_FLOORPLAN_DEF ?= build/flow/1_floorplan.def
CHECK_PLACED_DEF ?= build/flow/3_place.def
CHECK_DIR ?= build/checks
CHECK_SPARE_PLAN ?= build/flow/spare_plan.csv
CHECK_SPARE_REACH ?= build/flow/spare_reach.csv
CHECK_SPARE_USED ?=
SPARE_CHECK_ENV = SPARE_PLAN=$(CHECK_SPARE_PLAN) SPARE_REACH=$(CHECK_SPARE_REACH) SPARE_USED="$(CHECK_SPARE_USED)"

.PHONY: check-floorplan check-floorplan-bad check-floorplan-spares-bad check-floorplan-used-bad check-clock-tree check-clock-tree-bad

check-floorplan:
	FLOORPLAN_DEF=$(CHECK_FLOORPLAN_DEF) PLACED_DEF=$(CHECK_PLACED_DEF) $(SPARE_CHECK_ENV) \
	    openroad -exit -no_init checks/floorplan.tcl

# Run the check on a copy of the placed layout with tap bank 1 turned 90
# degrees and a chip pin on the north edge. It passes only when the check
# fails on both.
check-floorplan-bad:
	@mkdir -p $(CHECK_DIR)
	python3 checks/bad_floorplan.py $(CHECK_PLACED_DEF) $(CHECK_DIR)/turned_macro.def
	@echo "check-floorplan-bad: expecting failures on $(CHECK_DIR)/turned_macro.def"
	@PLACED_DEF=$(CHECK_DIR)/turned_macro.def $(SPARE_CHECK_ENV) openroad -exit -no_init checks/floorplan.tcl \
	    > $(CHECK_DIR)/turned_macro.log 2>&1 && status=0 || status=$$?; \
	    grep -E '^(PASS|FAIL)|CHECK' $(CHECK_DIR)/turned_macro.log; \
	    if [ $$status -eq 0 ]; then echo "check-floorplan-bad: FAIL, the check passed a bad layout"; exit 1; fi; \
	    for item in orientation pin_sides; do \
	        grep -q "^FAIL  $$item " $(CHECK_DIR)/turned_macro.log || \
	            { echo "check-floorplan-bad: FAIL, $$item was not caught"; exit 1; }; \
	    done
	@echo "check-floorplan-bad: PASS, the turned macro and the misplaced pin were caught"

# Run the check on a copy of the placed layout with group spare_clk_01 removed,
# the fe_clk groups moved about 1,500 um east, and spare_ring_clk_00 wired
# wrongly (a register's D and RESET_B swapped, an inverter output loaded, a
# NAND input on a register output). It passes only when the check fails on the
# group count, the reach, the planned points, the ties and the outputs.
BAD_SPARE_GROUP ?= spare_clk_01
BAD_SPARE_WIRING ?= spare_ring_clk_00
check-floorplan-spares-bad:
	@mkdir -p $(CHECK_DIR)
	python3 checks/bad_spares.py $(CHECK_PLACED_DEF) $(CHECK_DIR)/bad_spares.def --remove $(BAD_SPARE_GROUP) --move fe_clk --east 1500 --rewire $(BAD_SPARE_WIRING)
	@echo "check-floorplan-spares-bad: expecting failures on $(CHECK_DIR)/bad_spares.def"
	@PLACED_DEF=$(CHECK_DIR)/bad_spares.def $(SPARE_CHECK_ENV) openroad -exit -no_init checks/floorplan.tcl \
	    > $(CHECK_DIR)/bad_spares.log 2>&1 && status=0 || status=$$?; \
	    grep -E '^(PASS|FAIL)|CHECK' $(CHECK_DIR)/bad_spares.log; \
	    if [ $$status -eq 0 ]; then echo "check-floorplan-spares-bad: FAIL, the check passed a bad layout"; exit 1; fi; \
	    for expected in "spare_groups .*missing $(BAD_SPARE_GROUP)" "spare_reach .*beyond.*fe_clk" "spare_plan .*spare_fe_clk_" \
	        "spare_inputs .*$(BAD_SPARE_WIRING)_reg_0 D" "spare_outputs .*$(BAD_SPARE_WIRING)_inv_0 Y" \
	        "spare_outputs .*$(BAD_SPARE_WIRING)_reg_0 Q drives $(BAD_SPARE_WIRING)_nand2_0 A"; do \
	        grep -q "^FAIL  $$expected" $(CHECK_DIR)/bad_spares.log || \
	            { echo "check-floorplan-spares-bad: FAIL, no line FAIL  $$expected"; exit 1; }; \
	    done
	@echo "check-floorplan-spares-bad: PASS, the missing group, the moved fe_clk groups and the wrong wiring were caught"

# Run the check on an ECO layout with one of its used groups left out of
# CHECK_SPARE_USED. It passes only when the check fails on that group's
# connected inputs and loaded outputs.
BAD_SPARE_UNNAMED ?= $(lastword $(CHECK_SPARE_USED))
check-floorplan-used-bad:
	@test -n "$(BAD_SPARE_UNNAMED)" || { echo "check-floorplan-used-bad: no used group given in CHECK_SPARE_USED"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@echo "check-floorplan-used-bad: expecting failures with $(BAD_SPARE_UNNAMED) not named as used"
	@PLACED_DEF=$(CHECK_PLACED_DEF) SPARE_PLAN=$(CHECK_SPARE_PLAN) SPARE_REACH=$(CHECK_SPARE_REACH) \
	    SPARE_USED="$(filter-out $(BAD_SPARE_UNNAMED),$(CHECK_SPARE_USED))" openroad -exit -no_init checks/floorplan.tcl \
	    > $(CHECK_DIR)/unnamed_spares.log 2>&1 && status=0 || status=$$?; \
	    grep -E '^(PASS|FAIL)|CHECK' $(CHECK_DIR)/unnamed_spares.log; \
	    if [ $$status -eq 0 ]; then echo "check-floorplan-used-bad: FAIL, the check passed connected spares"; exit 1; fi; \
	    for expected in "spare_inputs .*$(BAD_SPARE_UNNAMED)_" "spare_outputs .*$(BAD_SPARE_UNNAMED)_"; do \
	        grep -q "^FAIL  $$expected" $(CHECK_DIR)/unnamed_spares.log || \
	            { echo "check-floorplan-used-bad: FAIL, no line FAIL  $$expected"; exit 1; }; \
	    done
	@echo "check-floorplan-used-bad: PASS, the connected spares of $(BAD_SPARE_UNNAMED) were caught"

# Clock tree check
CHECK_CLOCK_DB ?= build/flow/7_cts.odb
CHECK_CLOCK_PARASITICS ?= -placement
CLOCK_TREE_LIMITS ?= MAX_INSERTION_NS=2.7 MAX_SKEW_NS=0.6 MAX_PORT_OFFSET_NS=0.3
CLOCK_CHECK_ENV = CHECK_DB=$(CHECK_CLOCK_DB) CHECK_PARASITICS=$(CHECK_CLOCK_PARASITICS) \
    CHECK_PORT_SKIP="rst_n fe_rst_n ring_rst_n scan_en test_mode"

check-clock-tree:
	@mkdir -p $(CHECK_DIR)
	$(CLOCK_CHECK_ENV) $(CLOCK_TREE_LIMITS) $(call run_router,checks/clock_tree.tcl,$(CHECK_DIR)/clock_tree.log)

# Run the check with an insertion limit of 0.5 ns, which no tree on this
# outline meets. It passes only when the check fails on insertion.
check-clock-tree-bad:
	@mkdir -p $(CHECK_DIR)
	@echo "check-clock-tree-bad: expecting an insertion failure against a 0.5 ns limit"
	@$(CLOCK_CHECK_ENV) MAX_INSERTION_NS=0.5 MAX_SKEW_NS=0.6 MAX_PORT_OFFSET_NS=0.3 \
	    $(call run_router,checks/clock_tree.tcl,$(CHECK_DIR)/clock_tree_bad.log) > /dev/null && status=0 || status=$$?; \
	    grep -E '^(PASS|FAIL|INFO)|CHECK' $(CHECK_DIR)/clock_tree_bad.log; \
	    if [ $$status -eq 0 ]; then echo "check-clock-tree-bad: FAIL, the check passed a tree over the limit"; exit 1; fi; \
	    grep -q "^FAIL  insertion " $(CHECK_DIR)/clock_tree_bad.log || \
	        { echo "check-clock-tree-bad: FAIL, the insertion delay was not caught"; exit 1; }
	@echo "check-clock-tree-bad: PASS, the tree over the limit was caught"
