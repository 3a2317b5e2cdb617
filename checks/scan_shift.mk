# Scan shift simulation

SCAN_NETLIST ?= $(FLOW_DIR)/10_final.v
SCAN_CHAIN_ORDER ?= $(FLOW_DIR)/5_scan_stitch.chains
SCAN_DIR ?= $(BUILD)/scan_shift

.PHONY: check-scan-shift check-scan-shift-bad

# Shift through every chain of a netlist: scan_shift,NETLIST,WORK
define scan_shift
	@mkdir -p $(2)
	@rm -f $(2)/scan_chains.svh $(2)/scan_shift.log
	python3 checks/scan_shift.py --chains $(SCAN_CHAIN_ORDER) --netlist $(1) --output $(2)/scan_chains.svh
	$(call run_scan_shift,$(1),$(2)) 2>&1 | tee $(2)/scan_shift.log
	@grep -q '^scan shift PASS' $(2)/scan_shift.log
endef

check-scan-shift:
	$(call scan_shift,$(SCAN_NETLIST),$(SCAN_DIR)/final)

# Expect the check to fail on a copy of the netlist, naming one chain:
# scan_shift_bad,CASE,CHAIN,FAULT
define scan_shift_bad
	@mkdir -p $(SCAN_DIR)/$(1)
	@echo "check-scan-shift-bad: $(1) case, expecting chain $(2) to fail"
	@python3 checks/scan_fault.py --chains $(SCAN_CHAIN_ORDER) --netlist $(SCAN_NETLIST) \
	    --output $(SCAN_DIR)/$(1)/ncic.v --chain $(2) $(3)
	@python3 checks/scan_shift.py --chains $(SCAN_CHAIN_ORDER) --netlist $(SCAN_DIR)/$(1)/ncic.v \
	    --output $(SCAN_DIR)/$(1)/scan_chains.svh
	@$(call run_scan_shift,$(SCAN_DIR)/$(1)/ncic.v,$(SCAN_DIR)/$(1)) \
	    > $(SCAN_DIR)/$(1)/scan_shift.log 2>&1 && status=0 || status=$$?; \
	    grep -E '^chain|^ +[0-9]+ |^scan shift (PASS|FAIL)' $(SCAN_DIR)/$(1)/scan_shift.log; \
	    if [ $$status -eq 0 ]; then echo "check-scan-shift-bad: FAIL, the check passed the $(1) case"; exit 1; fi; \
	    grep -qx 'scan shift FAIL: mismatching chains $(2)' $(SCAN_DIR)/$(1)/scan_shift.log || \
	        { echo "check-scan-shift-bad: FAIL, the $(1) case did not fail on chain $(2) alone"; exit 1; }
	@echo "check-scan-shift-bad: $(1) case caught on chain $(2)"
endef

# Swap flops 500 and 900 of chain 3, which keeps the chain whole, and tie the
# scan input of flop 700 of chain 5 low. Both must fail on their own chain.
check-scan-shift-bad:
	$(call scan_shift_bad,swap,3,--swap 500 900)
	$(call scan_shift_bad,tie,5,--tie 700)
	@echo "check-scan-shift-bad: PASS, the swapped and the broken chain were caught"
