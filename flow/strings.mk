# Buffer strings at each checkpoint of a layout

STRINGS_FLOW_DIR ?= $(FLOW_DIR)
STRINGS_DIR ?= $(BUILD)/strings/$(notdir $(STRINGS_FLOW_DIR))
STRINGS_CHECKPOINTS := 1_floorplan 4_place_global 6_place 7_cts 8_global_route 10_final

.PHONY: buffer-strings
buffer-strings:
	@mkdir -p $(STRINGS_DIR)
	@for checkpoint in $(STRINGS_CHECKPOINTS); do \
	    STRINGS_DB=$(STRINGS_FLOW_DIR)/$$checkpoint.odb STRINGS_REPORT=$(STRINGS_DIR)/$$checkpoint.txt \
	        $(call run_router,flow/buffer_strings.tcl,$(STRINGS_DIR)/$$checkpoint.log) | grep '^buffer_strings'; \
	done
