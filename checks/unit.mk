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

# Bad cases: each bench on a copy of the RTL with its mutant must fail.
UNIT_BAD_CASES := \
    ncic_regenerator_tb:tests/cases/mutant_regenerator_last_slot.patch \
    ncic_registers_tb:tests/cases/mutant_eco1_saturated_count_wraps.patch \
    ncic_registers_tb:tests/cases/mutant_registers_stale_commit_kept.patch \
    ncic_pass_sequencer_tb:tests/cases/mutant_gate_reset_term.patch \
    ncic_pass_sequencer_tb:tests/cases/mutant_sequencer_abort_returns.patch \
    ncic_mac_array_tb:tests/cases/mutant_gate_reset_term.patch \
    ncic_window_buffers_tb:tests/cases/mutant_gate_reset_term.patch \
    ncic_window_buffers_tb:tests/cases/unmended_empty_abandon_orphan.patch \
    ncic_scrambler_tb:tests/cases/mutant_scrambler_seek_start.patch \
    ncic_subtractor_tb:tests/cases/mutant_subtractor_store_clock.patch \
    ncic_sample_in_tb:tests/cases/mutant_sample_in_read_reset.patch \
    ncic_sample_in_tb:tests/cases/mutant_sample_in_front_end_clear.patch \
    ncic_sample_in_tb:tests/cases/mutant_sample_in_abandon_reset.patch
.PHONY: unit-tests-bad
unit-tests-bad:
	@failed=""; \
	for case in $(UNIT_BAD_CASES); do \
	    bench=$${case%%:*}; patch=$${case#*:}; work=$(UNIT_DIR)/bad/$$bench-$$(basename $$patch .patch); \
	    rm -rf $$work && mkdir -p $$work && cp -r rtl $$work/rtl; \
	    (cd $$work && patch -p1 -s < $(CURDIR)/$$patch) || { echo "unit-tests-bad: $$patch does not apply"; failed="$$failed $$bench"; continue; }; \
	    $(call run_unit_build,$$bench,$$work/obj,$(addprefix $$work/,$(RTL_FILES)) $(UNIT_MODELS) tests/unit/$$bench.sv) \
	        > $$work/build.log 2>&1 || { echo "unit-tests-bad: $$bench does not build"; failed="$$failed $$bench"; continue; }; \
	    $$work/obj/V$$bench > $$work/run.log 2>&1 && status=0 || status=$$?; \
	    result=$$(grep -E '^[0-9]+ passed, [0-9]+ failed' $$work/run.log | tail -1); \
	    echo "unit-tests-bad: $$bench on $$patch: exit $$status, $${result:-no result line}"; \
	    if [ $$status -ne 0 ] || { [ -n "$$result" ] && ! echo "$$result" | grep -q ', 0 failed$$'; }; then \
	        echo "unit-tests-bad: caught"; else echo "unit-tests-bad: missed"; failed="$$failed $$bench"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "unit-tests-bad: FAIL, a bench passed or did not run:$$failed"; exit 1; fi; \
	echo "unit-tests-bad: PASS, every bench failed on its mutant"
