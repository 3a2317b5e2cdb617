# ROCKPOOL-NCIC build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN_TOP := ncic
THREADS ?= 8
BUILD := build
TECH_DIR := $(BUILD)/tech
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
STAMP_DIR := $(BUILD)/stamps
LOG_DIR := $(BUILD)/logs

RTL_FILES ?= $(shell jq -r '.files[]' design.json)
SDC_FILE ?= $(shell jq -r '.flow.sdc[0]' design.json)
MACROS ?= $(shell jq -r '.macros[]' design.json)
SDC_HELPER_DIR ?= /opt/signoff
CORE_CLOCK := clk
STAGE_NS := 6.3
NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

export DESIGN_TOP THREADS TECH_DIR SYNTH_DIR FLOW_DIR RTL_FILES SDC_FILE MACROS
export SDC_HELPER_DIR CORE_CLOCK STAGE_NS NETLIST

# Content stamps
# A stamp holds the hash of a stage's inputs and settings, and is rewritten
# only when that changes, so a stage reruns on new content, never on dates.
# stamp_rule,NAME,FILES,SETTINGS
define stamp_rule
$(STAMP_DIR)/$(1).sha: FORCE $(2)
	@mkdir -p $$(@D)
	@{ echo '$(3)'; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $(1) inputs changed"; fi
endef

include tools/tools.mk
CHECK_PLACED_DEF := $(FLOW_DIR)/5_scan_stitch.def
include $(sort $(wildcard checks/*.mk))
include $(sort $(wildcard flow/*.mk))

.DEFAULT_GOAL := all
.PHONY: all tech synth floorplan place cts global_route detailed_route final gds flow-ci picture ci signoff clean FORCE
all: gds picture

# Time a stage: timed,NAME,COMMAND
timed = @mkdir -p $(LOG_DIR) $(FLOW_DIR); start=$$(date +%s); echo "$(1): started"; \
    $(2); echo "$(1): done in $$(( $$(date +%s) - start )) s" | tee $(LOG_DIR)/$(1).time

# Technology set-up
KIT_FILES := $(PLATFORM_DIR)/config.mk $(PLATFORM_DIR)/make_tracks.tcl $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
$(eval $(call stamp_rule,tech,flow/tech.tcl $(KIT_FILES),$(FLOW_HOME) $(PDK_ROOT)))
$(TECH_DIR)/cells.tcl: $(STAMP_DIR)/tech.sha
	$(call timed,tech,tclsh flow/tech.tcl $(TECH_DIR))
tech: $(TECH_DIR)/cells.tcl

# Synthesis
$(eval $(call stamp_rule,synth,tools/synth.tcl $(RTL_FILES) $(SDC_FILE) $(TECH_DIR)/cells.tcl,$(MACROS) $(STAGE_NS) $(THREADS)))
$(NETLIST): $(STAMP_DIR)/synth.sha
	@rm -rf $(SYNTH_DIR)/stages
	$(call timed,synth,$(call run_synthesis,$(LOG_DIR)/synth.log))
synth: $(NETLIST)

# Spare cell reach
# The longest wire to a spare group that a three-spare detour can take
# within the clock tree checkpoint's setup margin.
$(eval $(call stamp_rule,spare_reach,flow/spare_reach.tcl flow/margins.csv $(TECH_DIR)/cells.tcl,$(THREADS)))
$(FLOW_DIR)/spare_reach.csv: $(STAMP_DIR)/spare_reach.sha
	$(call timed,spare_reach,$(call run_router,flow/spare_reach.tcl,$(LOG_DIR)/spare_reach.log))
SPARE_INPUTS := flow/spare_plan.py flow/spare_group.csv flow/clock_trace.tcl flow/tie_cells.tcl $(FLOW_DIR)/spare_reach.csv

# Layout stages: layout_stage,NAME,CHECKPOINT,INPUTS
define layout_stage
$(eval $(call stamp_rule,$(1),flow/$(1).tcl flow/common.tcl flow/rc.tcl $(SDC_FILE) $(TECH_DIR)/cells.tcl $(3),$(THREADS)))
$(FLOW_DIR)/$(2).odb: $(STAMP_DIR)/$(1).sha
	$$(call timed,$(1),$$(call run_router,flow/$(1).tcl,$(LOG_DIR)/$(1).log))
endef
$(eval $(call layout_stage,floorplan,1_floorplan,$(NETLIST) flow/pins.csv))
$(eval $(call layout_stage,scan_swap,2_scan_swap,$(FLOW_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,pdn,3_pdn,$(FLOW_DIR)/2_scan_swap.odb))
$(eval $(call layout_stage,place_global,4_place_global,$(FLOW_DIR)/3_pdn.odb))
$(eval $(call layout_stage,spares,4_spares,$(FLOW_DIR)/4_place_global.odb $(SPARE_INPUTS)))
$(eval $(call layout_stage,scan_stitch,5_scan_stitch,$(FLOW_DIR)/4_spares.odb flow/clock_trace.tcl))
$(eval $(call layout_stage,place_detail,6_place,$(FLOW_DIR)/5_scan_stitch.odb flow/fanout_tree.tcl flow/tie_cells.tcl))
$(eval $(call layout_stage,cts,7_cts,$(FLOW_DIR)/6_place.odb flow/corners.tcl))
$(eval $(call layout_stage,global_route,8_global_route,$(FLOW_DIR)/7_cts.odb flow/corners.tcl flow/tie_cells.tcl))
$(eval $(call layout_stage,detailed_route,9_route,$(FLOW_DIR)/8_global_route.odb flow/corners.tcl))
$(eval $(call layout_stage,finish,10_final,$(FLOW_DIR)/9_route.odb flow/corners.tcl))

floorplan: $(FLOW_DIR)/1_floorplan.odb
place: $(FLOW_DIR)/6_place.odb
cts: $(FLOW_DIR)/7_cts.odb
global_route: $(FLOW_DIR)/8_global_route.odb
detailed_route: $(FLOW_DIR)/9_route.odb
final: $(FLOW_DIR)/10_final.odb

# Layout stream
# The routed DEF is merged with the cells' and SRAMs' own layouts.
$(FLOW_DIR)/$(DESIGN_TOP).gds: $(FLOW_DIR)/10_final.odb flow/gds.py
	$(call timed,gds,klayout -zz -r flow/gds.py -rd def_file=$(FLOW_DIR)/10_final.def -rd output=$@ \
	    -rd platform=$(PLATFORM_DIR) -rd sram_dir=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram -rd macros="$(MACROS)" \
	    2>&1 | tee $(LOG_DIR)/gds.log)
gds: $(FLOW_DIR)/$(DESIGN_TOP).gds

# Flow in CI, through global placement with its checks
flow-ci: $(FLOW_DIR)/5_scan_stitch.odb
	$(call timed,flow_checks,$(call run_router,flow/flow_checks.tcl,$(LOG_DIR)/flow_checks.log))

# Layout pictures
# picture draws the placed layout, and the routed one too once it exists.
draw = $(call timed,picture,PICTURE_DEF=$(1) PICTURE_PNG=$(2) QT_QPA_PLATFORM=offscreen \
    openroad -no_init -exit flow/picture.tcl 2>&1 | tee $(LOG_DIR)/picture.log)
$(FLOW_DIR)/ncic_placed.png: $(FLOW_DIR)/6_place.odb flow/picture.tcl
	$(call draw,$(FLOW_DIR)/6_place.def,$@)
$(FLOW_DIR)/ncic_routed.png: $(FLOW_DIR)/10_final.odb flow/picture.tcl
	$(call draw,$(FLOW_DIR)/10_final.def,$@)
$(FLOW_DIR)/ncic_spares.png: $(FLOW_DIR)/$(DESIGN_TOP).gds flow/spare_picture.py
	$(call timed,spare_picture,klayout -zz -r flow/spare_picture.py -rd gds=$(FLOW_DIR)/$(DESIGN_TOP).gds \
	    -rd def_file=$(FLOW_DIR)/10_final.def -rd output=$@ 2>&1 | tee $(LOG_DIR)/spare_picture.log)
doc/%.png: $(FLOW_DIR)/%.png
	cp $< $@
picture: doc/ncic_placed.png $(if $(wildcard $(FLOW_DIR)/10_final.odb),doc/ncic_routed.png doc/ncic_spares.png)

# Continuous integration
# The patched copy of the ECO gets the lock, design and testbench checks and
# its unit testbenches; its layout is left to make signoff.
ci:
	signoff run signoff/ncic.toml --only lock,design,bench,coverage,mutants -j 8
	$(MAKE) flow-ci
	$(call run_equivalence,$(FLOW_DIR)/5_scan_stitch.v,$(SYNTH_DIR)/stages,$(BUILD)/equiv)
	signoff run signoff/ncic.toml --early $(FLOW_DIR)/5_scan_stitch.def
	$(MAKE) check-floorplan check-floorplan-bad check-floorplan-spares-bad
	$(MAKE) check-mutant-proofs check-mutant-proofs-bad unit-tests unit-tests-bad
	$(MAKE) check-reset-domains check-reset-domains-bad stream-bench stream-bench-bad hold-bench hold-bench-bad
	$(MAKE) eco-source
	signoff run signoff/ncic_$(ECO_NAME).toml --only lock,design,bench -j 8 --out $(BUILD)/signoff/ncic_$(ECO_NAME)_ci
	$(MAKE) eco-unit-tests eco-unit-tests-bad
	$(MAKE) stream-bench STREAM_BENCH_RTL="$(ECO_RTL_FILES)" STREAM_BENCH_DIR=$(ECO_DIR)/stream_bench \
	    STREAM_BENCH_FILES="$(addprefix $(ECO_SOURCE)/,$(STREAM_BENCH_FILES))"
	$(MAKE) hold-bench HOLD_BENCH_RTL="$(ECO_RTL_FILES)" HOLD_BENCH_DIR=$(ECO_DIR)/hold_bench \
	    HOLD_BENCH_FILES="$(addprefix $(ECO_SOURCE)/,$(HOLD_BENCH_FILES))"

# Whole sign-off from a clean checkout
# The layout of the base layers is rebuilt to GDS, the metal-only ECO of
# STATUS bit 12 is made on it, and the hand-off views of both are written
# first. Then, for
# each layout in turn, the project's own checks run and the sign-off command
# after them, and the checks that read the sign-off command's output
# (electromigration) follow it. The flow's own estimates (RC fit, margins)
# are judged on the base layout only, since the ECO reroutes 24 nets and
# nothing else. A failing check does not stop the others, but fails the
# target at the end. SIGNOFF_FLAGS=--record renews runs/signoff.csv, the
# ECO's row included. Release 1.1's ECO configuration is no longer run here:
# it starts from the 1.0 database, which this RTL no longer builds (README,
# Releases).
OWN_CHECKS := \
    "check-floorplan CHECK_PLACED_DEF=$(FLOW_DIR)/10_final.def" check-floorplan-bad check-floorplan-spares-bad \
    "check-clock-tree CHECK_CLOCK_DB=$(FLOW_DIR)/10_final.odb CHECK_CLOCK_PARASITICS=$(FLOW_DIR)/10_final.spef" \
    check-clock-tree-bad check-four-state check-four-state-bad check-scan-shift check-scan-shift-bad \
    check-rc-fit check-rc-fit-bad check-margins check-margins-bad \
    check-views check-views-timing check-views-timing-bad check-mutant-proofs check-mutant-proofs-bad \
    unit-tests unit-tests-bad check-reset-domains check-reset-domains-bad stream-bench stream-bench-bad \
    hold-bench hold-bench-bad
OWN_CHECKS_AFTER := check-em check-em-bad
ECO_SPARE_USED = $(shell grep -o 'spare_[a-z_]*_[0-9][0-9]_' $(ECO_CHANGES) | sed 's/_$$//' | sort -u)
ECO_OWN_CHECKS = \
    "check-floorplan CHECK_PLACED_DEF=$(ECO_FLOW_DIR)/10_final.def CHECK_DIR=$(ECO_DIR)/checks CHECK_SPARE_USED='$(ECO_SPARE_USED)'" \
    "check-floorplan-used-bad CHECK_PLACED_DEF=$(ECO_FLOW_DIR)/10_final.def CHECK_DIR=$(ECO_DIR)/checks \
        CHECK_SPARE_USED='$(ECO_SPARE_USED)'" \
    "check-clock-tree CHECK_CLOCK_DB=$(ECO_FLOW_DIR)/10_final.odb CHECK_CLOCK_PARASITICS=$(ECO_FLOW_DIR)/10_final.spef \
        CHECK_DIR=$(ECO_DIR)/checks" \
    "check-four-state FOUR_STATE_RTL=$(ECO_SOURCE)/rtl FOUR_STATE_DIR=$(ECO_DIR)/four_state" \
    "check-scan-shift SCAN_NETLIST=$(ECO_FLOW_DIR)/10_final.v SCAN_DIR=$(ECO_DIR)/scan_shift" \
    "check-views VIEWS_FLOW_DIR=$(ECO_FLOW_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR)" \
    "check-views-timing VIEWS_FLOW_DIR=$(ECO_FLOW_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR)" \
    check-masks check-masks-bad eco-unit-tests eco-unit-tests-bad eco-equiv \
    "check-reset-domains RESET_DOMAINS_RTL=$(ECO_SOURCE)/rtl RESET_DOMAINS_DIR=$(ECO_DIR)/reset_domains" \
    "stream-bench STREAM_BENCH_RTL='$(ECO_RTL_FILES)' STREAM_BENCH_DIR=$(ECO_DIR)/stream_bench \
        STREAM_BENCH_FILES='$(addprefix $(ECO_SOURCE)/,$(STREAM_BENCH_FILES))'" \
    "hold-bench HOLD_BENCH_RTL='$(ECO_RTL_FILES)' HOLD_BENCH_DIR=$(ECO_DIR)/hold_bench \
        HOLD_BENCH_FILES='$(addprefix $(ECO_SOURCE)/,$(HOLD_BENCH_FILES))'"
ECO_OWN_CHECKS_AFTER = \
    "check-em EM_IR_DIR=$(BUILD)/signoff/ncic_$(ECO_NAME)/ir EM_DEF=$(ECO_FLOW_DIR)/10_final.def EM_DIR=$(ECO_DIR)/em" \
    "eco-paths PATHS_SIGNOFF_DIR=$(BUILD)/signoff/NAME"
signoff: gds picture doc/ncic_routed.png doc/ncic_spares.png views eco eco-picture eco-source eco-synth
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $${check%% *}"; \
	done; \
	signoff run signoff/ncic.toml -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	for check in $(OWN_CHECKS_AFTER); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $${check%% *}"; \
	done; \
	for check in $(ECO_OWN_CHECKS); do \
	    eval $(MAKE) --no-print-directory $$check || failed="$$failed eco:$${check%% *}"; \
	done; \
	signoff run signoff/ncic_$(ECO_NAME).toml -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed eco:signoff"; \
	for check in $(ECO_OWN_CHECKS_AFTER); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed eco:$${check%% *}"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

clean:
	rm -rf $(TECH_DIR) $(SYNTH_DIR) $(FLOW_DIR) $(STAMP_DIR) $(LOG_DIR)
