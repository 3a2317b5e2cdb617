# Hand-off views

VIEWS_FLOW_DIR ?= $(FLOW_DIR)
VIEWS_DIR ?= $(BUILD)/views
VIEWS_CORNERS := slow fast
VIEWS_MODES := func shift
VIEWS_LOG_DIR = $(VIEWS_DIR)/logs
VIEWS_CHECK_DIR = $(VIEWS_DIR)/check
VIEWS_ENV = VIEWS_FLOW_DIR=$(VIEWS_FLOW_DIR) VIEWS_DIR=$(VIEWS_DIR)
VIEWS_LAYOUT := $(VIEWS_FLOW_DIR)/10_final.odb $(TECH_DIR)/cells.tcl flow/views_corner.tcl

VIEWS_FILES := $(VIEWS_DIR)/$(DESIGN_TOP).gds $(VIEWS_DIR)/$(DESIGN_TOP).lef \
    $(VIEWS_DIR)/$(DESIGN_TOP).v $(VIEWS_DIR)/$(DESIGN_TOP)_pg.v \
    $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).spef $(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).lib) \
    $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(DESIGN_TOP)_$(mode).sdc)

.PHONY: views check-views check-views-timing check-views-timing-bad update-views
views: $(VIEWS_FILES)
	@$(foreach file,$(VIEWS_FILES),echo "views: $(file)";)

# Layout stream
$(VIEWS_DIR)/$(DESIGN_TOP).gds: $(VIEWS_FLOW_DIR)/$(DESIGN_TOP).gds
	@mkdir -p $(@D)
	cp $< $@

# Parasitics, abstract and netlists
$(VIEWS_DIR)/$(DESIGN_TOP)_slow.spef $(VIEWS_DIR)/$(DESIGN_TOP)_fast.spef $(VIEWS_DIR)/$(DESIGN_TOP).lef \
$(VIEWS_DIR)/$(DESIGN_TOP).v $(VIEWS_DIR)/$(DESIGN_TOP)_pg.v &: $(VIEWS_LAYOUT) flow/views.tcl
	@mkdir -p $(VIEWS_DIR) $(VIEWS_LOG_DIR)
	$(VIEWS_ENV) $(call run_router,flow/views.tcl,$(VIEWS_LOG_DIR)/views.log)

# Model constraints
# The models are written from the functional constraints with no driving
# cell on the clock ports, which would otherwise count into every arc.
$(VIEWS_DIR)/model/ncic_func.sdc: constraints/ncic_func.sdc constraints/ncic_common.sdc
	@mkdir -p $(@D)
	cp constraints/ncic_func.sdc $@
	sed -e '/^set_driving_cell/s/\[all_inputs\]/[all_inputs -no_clocks]/' constraints/ncic_common.sdc > $(@D)/ncic_common.sdc
	grep -q '^set_driving_cell.*\[all_inputs -no_clocks\]' $(@D)/ncic_common.sdc
	! grep '^set_driving_cell' $(@D)/ncic_common.sdc | grep -v -- '-no_clocks'

# Liberty models, one corner a session
# The router times the model with the settings that tools.mk names in
# ROUTER_SIGNOFF_TIMING, so that each cell arc is timed as the sign-off timer
# times it. By default the router times two inputs of a gate that carry one
# signal as switching together, which made an early delay 29 ps shorter.
$(VIEWS_DIR)/$(DESIGN_TOP)_%.lib: $(VIEWS_DIR)/$(DESIGN_TOP)_%.spef $(VIEWS_DIR)/model/ncic_func.sdc flow/views_model.tcl \
    $(ROUTER_SIGNOFF_TIMING)
	@test -n "$(ROUTER_SIGNOFF_TIMING)" || { echo "views: tools.mk names no ROUTER_SIGNOFF_TIMING"; exit 1; }
	@mkdir -p $(VIEWS_LOG_DIR)
	$(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_TIMER_SETTINGS=$(ROUTER_SIGNOFF_TIMING) \
	    $(call run_router,flow/views_model.tcl,$(VIEWS_LOG_DIR)/views_model_$*.log)

# Mode constraints
$(VIEWS_DIR)/$(DESIGN_TOP)_%.sdc: constraints/ncic_%.sdc constraints/ncic_common.sdc \
    $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).spef) flow/views_sdc.tcl
	@mkdir -p $(VIEWS_LOG_DIR)
	$(VIEWS_ENV) VIEWS_MODE=$* $(call run_router,flow/views_sdc.tcl,$(VIEWS_LOG_DIR)/views_sdc_$*.log)

# Model wrapper
$(VIEWS_CHECK_DIR)/ncic_wrapper.v: $(VIEWS_DIR)/$(DESIGN_TOP).v flow/views_wrapper.tcl
	@mkdir -p $(@D)
	tclsh flow/views_wrapper.tcl $< $@

# Read-back
# The abstract, netlist, parasitics and constraints are read in OpenROAD,
# the netlist with supplies in netgen, the models in OpenSTA and in
# synthesis, and the stream in KLayout.
VIEWS_READ_ENV = $(VIEWS_ENV) TECH_DIR=$(TECH_DIR) MACROS="$(MACROS)"
check-views: views $(VIEWS_CHECK_DIR)/ncic_wrapper.v
	@mkdir -p $(VIEWS_LOG_DIR)
	@failed=""; \
	for mode in $(VIEWS_MODES); do \
	    echo "check-views: netlist, parasitics and $$mode constraints in OpenROAD"; \
	    $(VIEWS_READ_ENV) VIEWS_NETLIST=$(DESIGN_TOP).v VIEWS_MODE=$$mode openroad -no_init -no_splash -exit -threads $(THREADS) \
	        flow/views_read.tcl > $(VIEWS_LOG_DIR)/read_$$mode.log 2>&1 || failed="$$failed read_$$mode"; \
	    grep -E '^(views_read|FAIL)' $(VIEWS_LOG_DIR)/read_$$mode.log || failed="$$failed read_$$mode"; \
	done; \
	echo "check-views: netlist with supplies in netgen"; \
	VIEWS_DIR=$(VIEWS_DIR) netgen -batch source flow/views_supply.tcl > $(VIEWS_LOG_DIR)/read_supply.log 2>&1 || failed="$$failed supply"; \
	grep -q "^Cell $(DESIGN_TOP) contains 142 ports" $(VIEWS_LOG_DIR)/read_supply.log && grep -qx VDD $(VIEWS_LOG_DIR)/read_supply.log \
	    && grep -qx VSS $(VIEWS_LOG_DIR)/read_supply.log || failed="$$failed supply"; \
	grep -E '^Cell |^(VDD|VSS)$$' $(VIEWS_LOG_DIR)/read_supply.log; \
	for corner in $(VIEWS_CORNERS); do \
	    echo "check-views: $(DESIGN_TOP)_$$corner.lib in OpenSTA and in synthesis"; \
	    $(VIEWS_READ_ENV) VIEWS_CORNER=$$corner sta -no_init -no_splash -exit flow/views_liberty.tcl \
	        > $(VIEWS_LOG_DIR)/liberty_$$corner.log 2>&1 || failed="$$failed liberty_$$corner"; \
	    grep -E '^(views_liberty|FAIL)|rror' $(VIEWS_LOG_DIR)/liberty_$$corner.log; \
	    $(call run_liberty_read,$(VIEWS_DIR)/$(DESIGN_TOP)_$$corner.lib,$(VIEWS_CHECK_DIR)/ncic_wrapper.v,ncic_wrapper) \
	        > $(VIEWS_LOG_DIR)/synthesis_$$corner.log 2>&1 || failed="$$failed synthesis_$$corner"; \
	done; \
	echo "check-views: stream in KLayout"; \
	klayout -b -r flow/views_gds.py -rd gds=$(VIEWS_DIR)/$(DESIGN_TOP).gds -rd lef=$(VIEWS_DIR)/$(DESIGN_TOP).lef \
	    > $(VIEWS_LOG_DIR)/gds.log 2>&1 || failed="$$failed gds"; \
	grep -E '^(views_gds|FAIL)' $(VIEWS_LOG_DIR)/gds.log; \
	if [ -n "$$failed" ]; then echo "check-views: FAIL:$$failed (logs in $(VIEWS_LOG_DIR))"; exit 1; fi; \
	echo "check-views: PASS"

# Model timing against the routed block
# Each port's worst setup and hold slack, and each output's worst late and
# early slack, are compared at each corner. The raw resets are left out:
# they are bounded by set_max_delay -ignore_clock_latency, which a model arc
# cannot hold.
VIEWS_TOLERANCE_PS := 20
VIEWS_SKIPPED_PORTS := rst_n fe_rst_n ring_rst_n
VIEWS_TIMING_ENV = $(VIEWS_READ_ENV) THREADS=$(THREADS)
views_compare = python3 flow/views_compare.py $(1) $(2) --corner $(3) --tolerance-ps $(VIEWS_TOLERANCE_PS) --skip "$(VIEWS_SKIPPED_PORTS)"

$(VIEWS_CHECK_DIR)/block_%.tsv: $(VIEWS_DIR)/$(DESIGN_TOP).v $(VIEWS_DIR)/$(DESIGN_TOP)_%.spef \
    $(VIEWS_DIR)/model/ncic_func.sdc flow/views_timing.tcl
	@mkdir -p $(@D)
	$(VIEWS_TIMING_ENV) VIEWS_CORNER=$* VIEWS_SIDE=block VIEWS_SLACKS=$@ \
	    sta -no_init -no_splash -exit flow/views_timing.tcl > $(VIEWS_LOG_DIR)/timing_block_$*.log 2>&1
	@grep '^views_timing' $(VIEWS_LOG_DIR)/timing_block_$*.log

# Time a model in the wrapper: model_timing,NAME,CORNER,LIBERTY
define model_timing
$(VIEWS_CHECK_DIR)/$(1).tsv: $(3) $(VIEWS_CHECK_DIR)/ncic_wrapper.v $(VIEWS_DIR)/model/ncic_func.sdc flow/views_timing.tcl
	@mkdir -p $$(@D) $(VIEWS_LOG_DIR)
	$(VIEWS_TIMING_ENV) VIEWS_CORNER=$(2) VIEWS_SIDE=model VIEWS_MODEL=$(3) VIEWS_SLACKS=$$@ \
	    sta -no_init -no_splash -exit flow/views_timing.tcl > $(VIEWS_LOG_DIR)/timing_$(1).log 2>&1
	@grep '^views_timing' $(VIEWS_LOG_DIR)/timing_$(1).log
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call model_timing,model_$(corner),$(corner),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).lib)))

check-views-timing: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK_DIR)/block_$(corner).tsv $(VIEWS_CHECK_DIR)/model_$(corner).tsv)
	@failed=""; \
	for corner in $(VIEWS_CORNERS); do \
	    $(call views_compare,$(VIEWS_CHECK_DIR)/block_$$corner.tsv,$(VIEWS_CHECK_DIR)/model_$$corner.tsv,$$corner) \
	        | tee $(VIEWS_CHECK_DIR)/compare_$$corner.txt || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-views-timing: FAIL at$$failed"; exit 1; fi; \
	echo "check-views-timing: PASS, every port arc within $(VIEWS_TOLERANCE_PS) ps at $(VIEWS_CORNERS)"

# Bad cases
# The fast model is compared with the block at the slow corner, and a copy
# of the slow model with the setup arc of taps_valid 50 ps later with the
# block at the slow corner. The target passes only when both comparisons
# fail, and the edited arc is the one failure that the unedited slow model
# does not already have.
VIEWS_EDITED_LIB := $(VIEWS_CHECK_DIR)/ncic_slow_edited.lib
$(VIEWS_EDITED_LIB): $(VIEWS_DIR)/$(DESIGN_TOP)_slow.lib flow/views_edit_arc.py
	@mkdir -p $(@D)
	python3 flow/views_edit_arc.py $< $@ --pin taps_valid --timing-type setup_rising --add-ns 0.05
$(eval $(call model_timing,bad_fast_at_slow,slow,$(VIEWS_DIR)/$(DESIGN_TOP)_fast.lib))
$(eval $(call model_timing,bad_edited,slow,$(VIEWS_EDITED_LIB)))

check-views-timing-bad: $(VIEWS_CHECK_DIR)/block_slow.tsv $(VIEWS_CHECK_DIR)/model_slow.tsv $(VIEWS_CHECK_DIR)/bad_fast_at_slow.tsv \
    $(VIEWS_CHECK_DIR)/bad_edited.tsv
	@echo "check-views-timing-bad: expecting the fast model and an edited arc to fail at the slow corner"
	@$(call views_compare,$(VIEWS_CHECK_DIR)/block_slow.tsv,$(VIEWS_CHECK_DIR)/bad_fast_at_slow.tsv,slow) \
	    > $(VIEWS_CHECK_DIR)/bad_fast_at_slow.txt && status=0 || status=$$?; \
	    grep -v '^FAIL  ' $(VIEWS_CHECK_DIR)/bad_fast_at_slow.txt; \
	    if [ $$status -ne 1 ] || ! grep -q '^views_compare: FAIL' $(VIEWS_CHECK_DIR)/bad_fast_at_slow.txt; then \
	        echo "check-views-timing-bad: FAIL, the fast model passed at the slow corner"; exit 1; fi
	@$(call views_compare,$(VIEWS_CHECK_DIR)/block_slow.tsv,$(VIEWS_CHECK_DIR)/model_slow.tsv,slow) \
	    > $(VIEWS_CHECK_DIR)/bad_unedited.txt || true
	@$(call views_compare,$(VIEWS_CHECK_DIR)/block_slow.tsv,$(VIEWS_CHECK_DIR)/bad_edited.tsv,slow) \
	    > $(VIEWS_CHECK_DIR)/bad_edited.txt && status=0 || status=$$?; \
	    cat $(VIEWS_CHECK_DIR)/bad_edited.txt; \
	    added=$$(diff <(grep '^FAIL  ' $(VIEWS_CHECK_DIR)/bad_unedited.txt | cut -d: -f1 | sort) \
	        <(grep '^FAIL  ' $(VIEWS_CHECK_DIR)/bad_edited.txt | cut -d: -f1 | sort) | grep -c '^[<>]' || true); \
	    if [ $$status -ne 1 ] || [ "$$added" -ne 1 ] || \
	        ! grep -q '^FAIL  taps_valid setup: ' $(VIEWS_CHECK_DIR)/bad_edited.txt || \
	        grep -q '^FAIL  taps_valid setup: ' $(VIEWS_CHECK_DIR)/bad_unedited.txt; then \
	        echo "check-views-timing-bad: FAIL, the edited setup arc of taps_valid was not the one new failure"; exit 1; fi
	@echo "check-views-timing-bad: PASS, the wrong corner and the edited arc were caught"

# Refresh the committed abstract and models from build/views
update-views: views
	cp $(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_DIR)/$(DESIGN_TOP)_slow.lib $(VIEWS_DIR)/$(DESIGN_TOP)_fast.lib views/

# Pin table of the floorplan from an abstract:
# make pin-table PIN_LEF=FILE PIN_SOURCE="where FILE comes from"
.PHONY: pin-table
pin-table:
	@test -n "$(PIN_LEF)" || { echo "pin-table: give PIN_LEF"; exit 1; }
	python3 flow/pin_table.py $(PIN_LEF) --output flow/pins.csv --source "$(PIN_SOURCE)"
