# Reset-domain crossings

RESET_DOMAINS_RTL ?= rtl
RESET_DOMAINS_DIR ?= $(BUILD)/reset_domains
RESET_DOMAINS_REASONS ?= checks/reset_domains.toml
RESET_DOMAINS_BAD_DIR := $(BUILD)/reset_domains_bad
RESET_DOMAINS_BAD_PATCH := tests/cases/reset_domains_async_read_reset.patch

# Elaborate an RTL folder and judge its crossings: reset_domains_run,RTL_DIR,WORK
reset_domains_run = mkdir -p $(2) && rm -f $(2)/ncic.json && echo "reset domains: elaborating $(1) into $(2)/ncic.json" && \
    { $(call run_reset_netlist,$(2)/ncic.json,$(patsubst rtl/%,$(1)/%,$(RTL_FILES))) > $(2)/netlist.log 2>&1 || \
      { tail -n 5 $(2)/netlist.log; echo "reset domains: FAIL, the RTL did not elaborate (see $(2)/netlist.log)"; false; }; } && \
    python3 checks/reset_domains.py $(2)/ncic.json --reasons $(RESET_DOMAINS_REASONS) --listing $(2)/crossings.tsv

.PHONY: check-reset-domains check-reset-domains-bad

check-reset-domains:
	@mkdir -p $(RESET_DOMAINS_DIR)
	@($(call reset_domains_run,$(RESET_DOMAINS_RTL),$(RESET_DOMAINS_DIR))) 2>&1 | tee $(RESET_DOMAINS_DIR)/reset_domains.log

# Run the check on a copy of the RTL whose FIFO read side is reset straight
# from fe_rst_n. It passes only when the check fails on the read side's
# crossings into sample_valid_q and into sample_word_q through its clock gate.
RESET_DOMAINS_BAD_EXPECTED := \
    "fe_rst_n on clk: u_sample_in.read_pointer_gray -> u_sample_in.sample_valid_q .*: FAIL" \
    "fe_rst_n on clk: u_sample_in.read_pointer_gray -> u_sample_in.sample_word_q .*u_sample_gate.*: FAIL" \
    "fe_rst_n on clk: u_sample_in.read_pointer -> u_sample_in.sample_word_q .*: FAIL"
check-reset-domains-bad:
	@rm -rf $(RESET_DOMAINS_BAD_DIR)
	@mkdir -p $(RESET_DOMAINS_BAD_DIR)
	@cp -r rtl $(RESET_DOMAINS_BAD_DIR)/rtl
	@echo "check-reset-domains-bad: applying $(RESET_DOMAINS_BAD_PATCH)"
	@patch -s -p1 -d $(RESET_DOMAINS_BAD_DIR) < $(RESET_DOMAINS_BAD_PATCH)
	@($(call reset_domains_run,$(RESET_DOMAINS_BAD_DIR)/rtl,$(RESET_DOMAINS_BAD_DIR))) \
	    > $(RESET_DOMAINS_BAD_DIR)/reset_domains.log 2>&1 && status=0 || status=$$?; \
	    grep -E '^crossing .*FAIL|^reset domains: (FAIL|PASS)' $(RESET_DOMAINS_BAD_DIR)/reset_domains.log; \
	    if [ $$status -eq 0 ]; then echo "check-reset-domains-bad: FAIL, the check passed the asynchronous read reset"; exit 1; fi; \
	    for expected in $(RESET_DOMAINS_BAD_EXPECTED); do \
	        grep -q "^crossing $$expected" $(RESET_DOMAINS_BAD_DIR)/reset_domains.log || \
	            { echo "check-reset-domains-bad: FAIL, no failing crossing matching: $$expected"; exit 1; }; \
	    done
	@echo "check-reset-domains-bad: PASS, the read side's crossings were caught"
