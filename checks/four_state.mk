# Four-state reset check

FOUR_STATE_RTL ?= rtl
FOUR_STATE_DIR ?= $(BUILD)/four_state
FOUR_STATE_BAD_DIR := $(BUILD)/four_state_bad
FOUR_STATE_BAD_PATCH := tests/cases/four_state_unreset_tlast.patch

.PHONY: check-four-state check-four-state-bad

check-four-state:
	@mkdir -p $(FOUR_STATE_DIR)
	$(call run_four_state,$(FOUR_STATE_RTL),$(FOUR_STATE_DIR)) 2>&1 | tee $(FOUR_STATE_DIR)/four_state.log
	@grep -q '^four-state check passed' $(FOUR_STATE_DIR)/four_state.log

# Run the check on a copy of the RTL whose m_axis_tlast register has no
# reset. It passes only when the check reports that output as unknown.
check-four-state-bad:
	@rm -rf $(FOUR_STATE_BAD_DIR)/rtl
	@mkdir -p $(FOUR_STATE_BAD_DIR)
	@cp -r rtl $(FOUR_STATE_BAD_DIR)/rtl
	@echo "check-four-state-bad: applying $(FOUR_STATE_BAD_PATCH)"
	@patch -s -p1 -d $(FOUR_STATE_BAD_DIR) < $(FOUR_STATE_BAD_PATCH)
	@$(call run_four_state,$(FOUR_STATE_BAD_DIR)/rtl,$(FOUR_STATE_BAD_DIR)) \
	    > $(FOUR_STATE_BAD_DIR)/four_state.log 2>&1 && status=0 || status=$$?; \
	    grep -m 2 'unknown core output' $(FOUR_STATE_BAD_DIR)/four_state.log; \
	    grep -E 'cycles checked|^ERROR' $(FOUR_STATE_BAD_DIR)/four_state.log; \
	    if [ $$status -eq 0 ]; then echo "check-four-state-bad: FAIL, the check passed RTL without the reset"; exit 1; fi; \
	    grep -q 'unknown core output: .* m_axis_tlast x' $(FOUR_STATE_BAD_DIR)/four_state.log || \
	        { echo "check-four-state-bad: FAIL, the unknown m_axis_tlast was not reported"; exit 1; }
	@echo "check-four-state-bad: PASS, the unknown m_axis_tlast was caught"
