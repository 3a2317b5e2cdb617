# Unit testbenches
# Each self-checking unit bench in tests/unit is built with the kit's SRAM
# and cell models and run; it must end with "N passed, 0 failed".

UNIT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
UNIT_MODELS := $(foreach macro,$(MACROS),$(UNIT_KIT)/sg13g2_sram/verilog/$(macro).v) \
    $(UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
UNIT_SOURCE ?= tests/unit
UNIT_RTL ?= $(RTL_FILES)
UNIT_TESTS = $(basename $(notdir $(wildcard $(UNIT_SOURCE)/*_tb.sv)))
UNIT_DIR ?= $(BUILD)/unit

.PHONY: unit-tests
unit-tests:
	@test -n "$(UNIT_TESTS)" || { echo "unit-tests: no bench in $(UNIT_SOURCE)"; exit 1; }
	@mkdir -p $(UNIT_DIR); failed=""; \
	for test in $(UNIT_TESTS); do \
	    rm -rf $(UNIT_DIR)/$$test; \
	    if ! $(call run_unit_build,$$test,$(UNIT_DIR)/$$test,$(UNIT_RTL) $(UNIT_MODELS) $(UNIT_SOURCE)/$$test.sv) \
	        > $(UNIT_DIR)/$$test.build.log 2>&1; then echo "FAIL  $$test: build"; failed="$$failed $$test"; continue; fi; \
	    $(UNIT_DIR)/$$test/V$$test > $(UNIT_DIR)/$$test.log 2>&1; status=$$?; \
	    result=$$(grep -E '^[0-9]+ passed, [0-9]+ failed' $(UNIT_DIR)/$$test.log | tail -1); \
	    if [ $$status -eq 0 ] && echo "$$result" | grep -q ', 0 failed$$' && ! echo "$$result" | grep -q '^0 passed'; then \
	        echo "PASS  $$test: $$result"; else echo "FAIL  $$test: exit $$status, $${result:-no result line}"; failed="$$failed $$test"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "unit-tests: FAIL:$$failed"; exit 1; fi; echo "unit-tests: PASS"

# The regenerator's bench on a copy of the RTL that loses the LAST_SLOT
# bound must fail.
UNIT_BAD_PATCH := tests/cases/mutant_regenerator_last_slot.patch
.PHONY: unit-tests-bad
unit-tests-bad:
	@rm -rf $(UNIT_DIR)/bad && mkdir -p $(UNIT_DIR)/bad && cp -r rtl $(UNIT_DIR)/bad/rtl
	@cd $(UNIT_DIR)/bad && patch -p1 -s < $(CURDIR)/$(UNIT_BAD_PATCH)
	@$(call run_unit_build,ncic_regenerator_tb,$(UNIT_DIR)/bad/obj,$(addprefix $(UNIT_DIR)/bad/,$(RTL_FILES)) $(UNIT_MODELS) tests/unit/ncic_regenerator_tb.sv) \
	    > $(UNIT_DIR)/bad/build.log 2>&1
	@$(UNIT_DIR)/bad/obj/Vncic_regenerator_tb > $(UNIT_DIR)/bad/run.log 2>&1 && status=0 || status=$$?; \
	result=$$(grep -E '^[0-9]+ passed, [0-9]+ failed' $(UNIT_DIR)/bad/run.log | tail -1); \
	echo "unit-tests-bad: regenerator bench on the patched RTL: exit $$status, $${result:-no result line}"; \
	if [ $$status -ne 0 ] || { [ -n "$$result" ] && ! echo "$$result" | grep -q ', 0 failed$$'; }; then \
	    echo "unit-tests-bad: PASS, the bench failed"; else echo "unit-tests-bad: FAIL, the bench passed"; exit 1; fi
