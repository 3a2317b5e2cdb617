# First functional ECO

ECO_NAME := eco1
ECO_PATCH := eco/ncic_$(ECO_NAME).patch
ECO_DIR := $(BUILD)/$(ECO_NAME)
ECO_SOURCE := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v
ECO_COPIED := rtl model tb tests/unit design.json
ECO_COPIED_FILES := $(shell find $(ECO_COPIED) -type f | sort)
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
export ECO_DESIGN_PATHS := .files |= map($$dir + "/" + .) | .bench.files |= map($$dir + "/" + .) | .model = $$dir + "/" + .model

.PHONY: eco-source eco-synth eco eco-unit-tests

# Patched copy
# The frozen RTL, model and testbenches are copied and the patch is applied
# to the copy. design.json of the copy names the copy's files.
$(eval $(call stamp_rule,eco_source,$(ECO_PATCH) $(ECO_COPIED_FILES),$(ECO_COPIED)))
$(ECO_SOURCE)/design.json: $(STAMP_DIR)/eco_source.sha
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests
	cp -r rtl model tb design.json $(ECO_SOURCE)/
	cp -r tests/unit $(ECO_SOURCE)/tests/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH)
	jq --arg dir $(ECO_SOURCE) "$$ECO_DESIGN_PATHS" $(ECO_SOURCE)/design.json > $@.new
	mv $@.new $@
$(ECO_RTL_FILES): $(ECO_SOURCE)/design.json ;
eco-source: $(ECO_SOURCE)/design.json

# Synthesis of the patched copy
# The frozen synthesis script runs with the settings of the block.
$(eval $(call stamp_rule,eco_synth,tools/synth.tcl $(SDC_FILE) $(TECH_DIR)/cells.tcl $(ECO_RTL_FILES),$(MACROS) $(STAGE_NS) $(THREADS)))
$(ECO_NETLIST): $(STAMP_DIR)/eco_synth.sha
	@rm -rf $(ECO_SYNTH_DIR)/stages
	$(call timed,eco_synth,RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR) \
	    $(call run_synthesis,$(LOG_DIR)/eco_synth.log))
eco-synth: $(ECO_NETLIST)

# Unit testbenches of the patched copy
eco-unit-tests: $(ECO_SOURCE)/design.json
	$(MAKE) --no-print-directory unit-tests UNIT_SOURCE=$(ECO_SOURCE)/tests/unit UNIT_RTL="$(ECO_RTL_FILES)" \
	    UNIT_DIR=$(ECO_DIR)/unit
