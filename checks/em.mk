# DC electromigration check of the power grid

EM_IR_DIR ?= build/signoff/ncic/ir
EM_DEF ?= build/flow/10_final.def
EM_DIR ?= build/em
EM_BAD_SCALE := 20
EM_LEFS = --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    --sram-lef-dir $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

# Check a current folder against a DEF: em_check,IR_DIR,DEF,OUT_DIR
em_check = python3 checks/em.py --ir $(1) --def $(2) $(EM_LEFS) --out $(3)

.PHONY: check-em check-em-bad

check-em:
	@mkdir -p $(EM_DIR)/check
	$(call em_check,$(EM_IR_DIR),$(EM_DEF),$(EM_DIR)/check) | tee $(EM_DIR)/check/em.log

# Run the check twice on faulty copies: every current times EM_BAD_SCALE, and
# the first 1.2 um Metal5 strap of VDD drawn 0.6 um wide, so that the solver's
# segments along it leave the metal. It passes only when both are caught.
check-em-bad:
	@mkdir -p $(EM_DIR)/bad_current $(EM_DIR)/bad_strap
	@echo "check-em-bad: expecting limit failures with every current times $(EM_BAD_SCALE)"
	for net in VDD VSS; do \
	    awk -F, -v OFS=, -v scale=$(EM_BAD_SCALE) 'NR == 1 { print; next } { $$7 = sprintf("%.3e", $$7 * scale); print }' \
	        $(EM_IR_DIR)/$$net.current.csv > $(EM_DIR)/bad_current/$$net.current.csv; \
	done
	@$(call em_check,$(EM_DIR)/bad_current,$(EM_DEF),$(EM_DIR)/bad_current) > $(EM_DIR)/bad_current/em.log 2>&1 \
	    && status=0 || status=$$?; \
	    grep -m 3 '^FAIL' $(EM_DIR)/bad_current/em.log; grep '^EM ' $(EM_DIR)/bad_current/em.log; \
	    if [ $$status -ne 1 ]; then echo "check-em-bad: FAIL, the check gave status $$status, not a limit failure"; exit 1; fi; \
	    grep -q '^FAIL  limit ' $(EM_DIR)/bad_current/em.log || \
	        { echo "check-em-bad: FAIL, no segment was over the limit"; exit 1; }
	@echo "check-em-bad: expecting unmatched segments with one VDD Metal5 strap narrowed to 0.6 um"
	awk '/^    - VDD / { net = 1 } /^    - VSS / { net = 0 } \
	    net && !done && /NEW Metal5 1200 \+ SHAPE STRIPE/ { sub(/Metal5 1200/, "Metal5 600"); done = 1 } { print } \
	    END { if (!done) { print "no 1.2 um Metal5 strap of VDD to narrow" > "/dev/stderr"; exit 1 } }' \
	    $(EM_DEF) > $(EM_DIR)/bad_strap/narrowed.def
	@$(call em_check,$(EM_IR_DIR),$(EM_DIR)/bad_strap/narrowed.def,$(EM_DIR)/bad_strap) > $(EM_DIR)/bad_strap/em.log 2>&1 \
	    && status=0 || status=$$?; \
	    grep -m 3 '^FAIL' $(EM_DIR)/bad_strap/em.log; grep '^EM ' $(EM_DIR)/bad_strap/em.log; \
	    if [ $$status -ne 1 ]; then echo "check-em-bad: FAIL, the check gave status $$status, not a match failure"; exit 1; fi; \
	    grep -q '^FAIL  unmatched  VDD .*Metal5 segment' $(EM_DIR)/bad_strap/em.log || \
	        { echo "check-em-bad: FAIL, the narrowed strap was not caught"; exit 1; }
	@echo "check-em-bad: PASS, the scaled currents and the narrowed strap were caught"
