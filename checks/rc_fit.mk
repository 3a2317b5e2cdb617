# RC table fit and check

RC_FIT_FLOW ?= build/flow_77b1e00
RC_FIT_RUN ?= $(if $(filter build/flow_77b1e00,$(RC_FIT_FLOW)),the layout of flow commit 77b1e00 with RTL cb73ea7)
RC_FIT_DIR ?= build/rc_fit
CHECK_RC_FLOW ?= $(FLOW_DIR)
RC_FIT_LENGTH := --min-length 50 --tolerance 0.1
RC_FIT_SHARE := --share 0.9

# Estimate and measure a layout: rc_data,FLOW,TABLE,FOLDER
rc_data = mkdir -p $(3) && \
    FLOW_DIR=$(1) RC_FIT_DIR=$(3) $(call run_router,flow/rc_routed.tcl,$(3)/routed.log) && \
    FLOW_DIR=$(1) RC_FIT_DIR=$(3) RC_FILE=$(2) $(call run_router,flow/rc_fit.tcl,$(3)/estimate.log)

.PHONY: rc-fit check-rc-fit check-rc-fit-bad

# Refit flow/rc.tcl to the extraction of RC_FIT_FLOW
rc-fit:
	$(call rc_data,$(RC_FIT_FLOW),flow/rc.tcl,$(RC_FIT_DIR)/fit)
	python3 flow/rc_fit.py fit --data $(RC_FIT_DIR)/fit --flow $(RC_FIT_FLOW) --table flow/rc.tcl \
	    --output flow/rc.tcl --run "$(RC_FIT_RUN)" --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(RC_FIT_LENGTH) | tee $(RC_FIT_DIR)/fit/fit.log

check-rc-fit:
	$(call rc_data,$(CHECK_RC_FLOW),flow/rc.tcl,$(RC_FIT_DIR)/check)
	python3 flow/rc_fit.py check --data $(RC_FIT_DIR)/check --flow $(CHECK_RC_FLOW) $(RC_FIT_LENGTH) $(RC_FIT_SHARE) \
	    | tee $(RC_FIT_DIR)/check/check.log

# Run the check with every capacitance of the table times 1.3 in a copy.
# It passes only when the check fails on the share.
check-rc-fit-bad:
	@mkdir -p $(RC_FIT_DIR)/bad
	@echo "check-rc-fit-bad: expecting a share failure with every capacitance times 1.3"
	awk '{ for (i = 1; i < NF; i++) if ($$i == "-capacitance") $$(i + 1) = sprintf("%.5e", $$(i + 1) * 1.3); print }' \
	    flow/rc.tcl > $(RC_FIT_DIR)/bad/rc.tcl
	$(call rc_data,$(CHECK_RC_FLOW),$(RC_FIT_DIR)/bad/rc.tcl,$(RC_FIT_DIR)/bad)
	@python3 flow/rc_fit.py check --data $(RC_FIT_DIR)/bad --flow $(CHECK_RC_FLOW) $(RC_FIT_LENGTH) $(RC_FIT_SHARE) \
	    > $(RC_FIT_DIR)/bad/check.log 2>&1 && status=0 || status=$$?; \
	    grep -E '^(PASS|FAIL|RC FIT)' $(RC_FIT_DIR)/bad/check.log; \
	    if [ $$status -ne 1 ]; then echo "check-rc-fit-bad: FAIL, the check gave status $$status, not a share failure"; exit 1; fi; \
	    grep -q '^FAIL  share ' $(RC_FIT_DIR)/bad/check.log || \
	        { echo "check-rc-fit-bad: FAIL, the share was not failed"; exit 1; }
	@echo "check-rc-fit-bad: PASS, the scaled table was caught"
