# Floorplan and scan checks

CHECK_FLOORPLAN_DEF ?= build/flow/1_floorplan.def
CHECK_PLACED_DEF ?= build/flow/3_place.def
CHECK_DIR := build/checks

.PHONY: check-floorplan check-floorplan-bad

check-floorplan:
	FLOORPLAN_DEF=$(CHECK_FLOORPLAN_DEF) PLACED_DEF=$(CHECK_PLACED_DEF) \
	    openroad -exit -no_init checks/floorplan.tcl

# Run the check on a hand-written layout with a macro turned 90 degrees and a chip
# pin on the north edge. It passes only when the check fails on both.
check-floorplan-bad:
	@mkdir -p $(CHECK_DIR)
	@echo "check-floorplan-bad: expecting failures on tests/cases/turned_macro.def"
	@PLACED_DEF=tests/cases/turned_macro.def openroad -exit -no_init checks/floorplan.tcl \
	    > $(CHECK_DIR)/turned_macro.log 2>&1 && status=0 || status=$$?; \
	    grep -E '^(PASS|FAIL)|CHECK' $(CHECK_DIR)/turned_macro.log; \
	    if [ $$status -eq 0 ]; then echo "check-floorplan-bad: FAIL, the check passed a bad layout"; exit 1; fi; \
	    for item in orientation pin_sides; do \
	        grep -q "^FAIL  $$item " $(CHECK_DIR)/turned_macro.log || \
	            { echo "check-floorplan-bad: FAIL, $$item was not caught"; exit 1; }; \
	    done
	@echo "check-floorplan-bad: PASS, the turned macro and the misplaced pin were caught"
