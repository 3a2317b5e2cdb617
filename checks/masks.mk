# Mask comparison of a metal-only ECO

MASKS_BASE ?= $(FLOW_DIR)/$(DESIGN_TOP).gds
MASKS_ECO ?= $(BUILD)/eco2/flow/$(DESIGN_TOP).gds
MASKS_HELD ?= TopMetal1 TopVia1
MASKS_DIR ?= $(BUILD)/masks
MASKS_MOVE_UM ?= 2.88
PYTHON_EXE ?= python3

# Compare two GDS files: masks_check,BASE,ECO
masks_check = $(PYTHON_EXE) checks/masks.py compare $(1) $(2) --held $(MASKS_HELD)

.PHONY: check-masks check-masks-bad

check-masks:
	@mkdir -p $(MASKS_DIR)
	$(call masks_check,$(MASKS_BASE),$(MASKS_ECO)) | tee $(MASKS_DIR)/masks.log

# Run the check on a copy of the base layout with the standard cell nearest
# the die centre moved MASKS_MOVE_UM east. It passes only when the check
# fails on the front-end layers and on the placed cells.
check-masks-bad:
	@mkdir -p $(MASKS_DIR)/moved_cell
	$(PYTHON_EXE) checks/masks.py move $(MASKS_BASE) $(MASKS_DIR)/moved_cell/$(DESIGN_TOP).gds --distance $(MASKS_MOVE_UM)
	@echo "check-masks-bad: expecting front-end changes with one placed cell moved $(MASKS_MOVE_UM) um"
	@$(call masks_check,$(MASKS_BASE),$(MASKS_DIR)/moved_cell/$(DESIGN_TOP).gds) > $(MASKS_DIR)/moved_cell/masks.log 2>&1 \
	    && status=0 || status=$$?; \
	    cat $(MASKS_DIR)/moved_cell/masks.log; \
	    if [ $$status -eq 0 ]; then echo "check-masks-bad: FAIL, the check passed a moved cell"; exit 1; fi; \
	    for expected in "front-end layers changed: .*Activ.*GatPoly" "placed cells differ (1: .* moved by ($(MASKS_MOVE_UM), 0.00) um)"; do \
	        grep -q "^check-masks: FAIL, .*$$expected" $(MASKS_DIR)/moved_cell/masks.log || \
	            { echo "check-masks-bad: FAIL, no reason matching: $$expected"; exit 1; }; \
	    done
	@echo "check-masks-bad: PASS, the moved cell was caught on the front-end layers"
