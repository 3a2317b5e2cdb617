# Functional ECO on the routed database
# Release 1.1 (eco1) was made with these rules at its own commit, and its
# change is now part of the RTL. A further change goes into
# eco/ncic_ECO_NAME.patch and runs on the routed database of the mainline.

ECO_NAME ?= eco2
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

# Kind of change
# A functional ECO (release 1.1) adds and removes cells; a metal-only ECO
# (STATUS bit 12) connects the base layers' spare cells and moves nothing.
ECO_KIND ?= metal
ECO_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
ECO_CHANGES := $(ECO_FLOW_DIR)/eco_changes.tcl
ECO_ENV = ECO_NAME=$(ECO_NAME) FLOW_DIR=$(ECO_FLOW_DIR) ECO_START_DB=$(FLOW_DIR)/10_final.odb ECO_CHANGES=$(ECO_CHANGES)

ifeq ($(ECO_KIND),functional)
# Change list
# The new netlist is compared with the routed 1.0 netlist, and the changed
# cones, the gates left without loads and the scan chain order are written.
ECO_CHAINS := $(ECO_FLOW_DIR)/eco.chains
$(eval $(call stamp_rule,eco_patch,flow/eco_patch.py $(ECO_NETLIST) $(NETLIST) $(FLOW_DIR)/10_final.v \
    $(FLOW_DIR)/10_final.def $(FLOW_DIR)/5_scan_stitch.chains,$(ECO_LIBERTY)))
$(ECO_CHANGES) $(ECO_CHAINS) &: $(STAMP_DIR)/eco_patch.sha
	@mkdir -p $(ECO_FLOW_DIR)
	$(call timed,eco_patch,python3 flow/eco_patch.py $(addprefix --liberty ,$(ECO_LIBERTY)) \
	    --old-netlist $(NETLIST) --new-netlist $(ECO_NETLIST) \
	    --layout-netlist $(FLOW_DIR)/10_final.v --layout-def $(FLOW_DIR)/10_final.def \
	    --chains $(FLOW_DIR)/5_scan_stitch.chains --scan-port 'scan_out*' --prefix $(ECO_NAME) \
	    --output $(ECO_CHANGES) --chains-output $(ECO_CHAINS) --report $(ECO_FLOW_DIR)/eco_changes.rpt \
	    2>&1 | tee $(LOG_DIR)/eco_patch.log)

# Layout stages of the ECO: eco_stage,NAME,CHECKPOINT,INPUTS
define eco_stage
$(eval $(call stamp_rule,$(1),flow/$(1).tcl flow/common.tcl flow/corners.tcl flow/rc.tcl $(SDC_FILE) $(TECH_DIR)/cells.tcl $(3),$(THREADS)))
$(ECO_FLOW_DIR)/$(2).odb: $(STAMP_DIR)/$(1).sha
	$$(call timed,$(1),$(ECO_ENV) $$(call run_router,flow/$(1).tcl,$(LOG_DIR)/$(1).log))
endef
$(eval $(call eco_stage,eco_edit,$(ECO_NAME)_2_repair,$(FLOW_DIR)/10_final.odb $(ECO_CHANGES)))
$(eval $(call eco_stage,eco_route,$(ECO_NAME)_3_route,$(ECO_FLOW_DIR)/$(ECO_NAME)_2_repair.odb))
$(eval $(call eco_stage,eco_finish,10_final,$(ECO_FLOW_DIR)/$(ECO_NAME)_3_route.odb))

else
# Spare mapping
# Every net that the change joins is found by its function in the routed
# netlist, and the nearest unused spare groups take the logic.
$(eval $(call stamp_rule,eco_spares_map,flow/eco_spares.py flow/eco_patch.py $(FLOW_DIR)/10_final.v \
    $(FLOW_DIR)/10_final.def $(FLOW_DIR)/spare_plan.csv $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef,$(ECO_LIBERTY)))
$(ECO_CHANGES): $(STAMP_DIR)/eco_spares_map.sha
	@mkdir -p $(ECO_FLOW_DIR)
	$(call timed,eco_spares_map,python3 flow/eco_spares.py $(addprefix --liberty ,$(ECO_LIBERTY)) \
	    --layout-netlist $(FLOW_DIR)/10_final.v --layout-def $(FLOW_DIR)/10_final.def \
	    --spare-plan $(FLOW_DIR)/spare_plan.csv --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    --output $@ --report $(ECO_FLOW_DIR)/eco_changes.rpt \
	    2>&1 | tee $(LOG_DIR)/eco_spares_map.log)
.PHONY: eco-spares
eco-spares: $(ECO_CHANGES)

# Layout stages of the metal-only ECO
# The spares are connected on the routed database, the changed nets are
# routed in a scratch session that holds every other wire, and their new
# wiring is spliced into the edited DEF.
$(eval $(call stamp_rule,eco_spares,flow/eco_spares.tcl flow/common.tcl $(TECH_DIR)/cells.tcl $(FLOW_DIR)/10_final.odb \
    $(ECO_CHANGES),$(THREADS)))
$(ECO_FLOW_DIR)/$(ECO_NAME)_1_spares.def: $(STAMP_DIR)/eco_spares.sha
	$(call timed,eco_spares,$(ECO_ENV) $(call run_router,flow/eco_spares.tcl,$(LOG_DIR)/eco_spares.log))

$(eval $(call stamp_rule,eco_hold_route,flow/eco_hold_route.tcl flow/common.tcl $(TECH_DIR)/cells.tcl \
    $(ECO_FLOW_DIR)/$(ECO_NAME)_1_spares.def,$(THREADS)))
$(ECO_FLOW_DIR)/$(ECO_NAME)_2_route_scratch.def: $(STAMP_DIR)/eco_hold_route.sha
	$(call timed,eco_hold_route,$(ECO_ENV) $(call run_router,flow/eco_hold_route.tcl,$(LOG_DIR)/eco_hold_route.log))

$(ECO_FLOW_DIR)/$(ECO_NAME)_2_route.def: $(ECO_FLOW_DIR)/$(ECO_NAME)_2_route_scratch.def $(ECO_FLOW_DIR)/$(ECO_NAME)_1_spares.def \
    flow/eco_splice.py
	$(call timed,eco_splice,python3 flow/eco_splice.py --edited $(ECO_FLOW_DIR)/$(ECO_NAME)_1_spares.def \
	    --routed $< --changes $(ECO_CHANGES) --output $@ 2>&1 | tee $(LOG_DIR)/eco_splice.log)

$(eval $(call stamp_rule,eco_spares_finish,flow/eco_spares_finish.tcl flow/common.tcl flow/corners.tcl flow/rc.tcl \
    $(SDC_FILE) $(TECH_DIR)/cells.tcl $(ECO_FLOW_DIR)/$(ECO_NAME)_2_route.def,$(THREADS)))
$(ECO_FLOW_DIR)/10_final.odb: $(STAMP_DIR)/eco_spares_finish.sha
	$(call timed,eco_spares_finish,$(ECO_ENV) $(call run_router,flow/eco_spares_finish.tcl,$(LOG_DIR)/eco_spares_finish.log))
endif

# Layout stream of the ECO
$(ECO_FLOW_DIR)/$(DESIGN_TOP).gds: $(ECO_FLOW_DIR)/10_final.odb flow/gds.py
	$(call timed,eco_gds,klayout -zz -r flow/gds.py -rd def_file=$(ECO_FLOW_DIR)/10_final.def -rd output=$@ \
	    -rd platform=$(PLATFORM_DIR) -rd sram_dir=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram -rd macros="$(MACROS)" \
	    2>&1 | tee $(LOG_DIR)/eco_gds.log)

# Views of the ECO layout
ECO_VIEWS_DIR := $(ECO_DIR)/views
eco: $(ECO_FLOW_DIR)/$(DESIGN_TOP).gds
	$(MAKE) --no-print-directory views VIEWS_FLOW_DIR=$(ECO_FLOW_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR)

# Equivalence of the ECO's synthesized netlist with the patched RTL
.PHONY: eco-equiv
eco-equiv: $(ECO_NETLIST)
	DESIGN_JSON=$(ECO_SOURCE)/design.json $(call run_equivalence,$(ECO_NETLIST),$(ECO_SYNTH_DIR)/stages,$(ECO_DIR)/equiv)

# Refresh the committed models of the ECO's release
# The abstract must hold the base layers' pins and obstructions. The ECO's
# database is read back from DEF, which puts the supply pins first, so the
# two are compared up to the order of the pins.
.PHONY: eco-update-views
eco-update-views: eco
	cp $(ECO_VIEWS_DIR)/$(DESIGN_TOP)_slow.lib views/$(DESIGN_TOP)_$(ECO_NAME)_slow.lib
	cp $(ECO_VIEWS_DIR)/$(DESIGN_TOP)_fast.lib views/$(DESIGN_TOP)_$(ECO_NAME)_fast.lib
	cp $(ECO_VIEWS_DIR)/$(DESIGN_TOP).lef views/$(DESIGN_TOP)_$(ECO_NAME).lef
	python3 flow/abstract_compare.py $(ECO_VIEWS_DIR)/$(DESIGN_TOP).lef views/$(DESIGN_TOP).lef

# Picture of the ECO layout, with the added or connected cells in red
ECO_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
$(ECO_FLOW_DIR)/ncic_$(ECO_NAME)_routed.png: $(ECO_FLOW_DIR)/10_final.odb flow/eco_picture.py
	$(call timed,eco_picture,$(PYTHON_EXE) flow/eco_picture.py --def $(ECO_FLOW_DIR)/10_final.def \
	    --start-def $(FLOW_DIR)/10_final.def $(addprefix --lef ,$(ECO_LEFS)) \
	    $(if $(filter metal,$(ECO_KIND)),--changes $(ECO_CHANGES)) --output $@)
.PHONY: eco-picture
eco-picture: doc/ncic_$(ECO_NAME)_routed.png
doc/ncic_$(ECO_NAME)_routed.png: $(ECO_FLOW_DIR)/ncic_$(ECO_NAME)_routed.png
	cp $< $@

# Bad case of the patched unit benches: ECO_UNIT_BAD_PATCH on the patched
# RTL must fail ECO_UNIT_BAD_BENCH.
ECO_UNIT_BAD_BENCH ?= ncic_registers_tb
ECO_UNIT_BAD_PATCH ?= tests/cases/mutant_$(ECO_NAME)_clear_wins.patch
.PHONY: eco-unit-tests-bad
eco-unit-tests-bad: $(ECO_SOURCE)/design.json
	@test -n "$(ECO_UNIT_BAD_PATCH)" || { echo "eco-unit-tests-bad: no ECO_UNIT_BAD_PATCH given"; exit 1; }
	@rm -rf $(ECO_DIR)/unit_bad && mkdir -p $(ECO_DIR)/unit_bad && cp -r $(ECO_SOURCE)/rtl $(ECO_DIR)/unit_bad/rtl
	@cd $(ECO_DIR)/unit_bad && patch -p1 -s < $(CURDIR)/$(ECO_UNIT_BAD_PATCH)
	@$(call run_unit_build,$(ECO_UNIT_BAD_BENCH),$(ECO_DIR)/unit_bad/obj,$(addprefix $(ECO_DIR)/unit_bad/,$(RTL_FILES)) \
	    $(UNIT_MODELS) $(ECO_SOURCE)/tests/unit/$(ECO_UNIT_BAD_BENCH).sv) > $(ECO_DIR)/unit_bad/build.log 2>&1
	@$(ECO_DIR)/unit_bad/obj/V$(ECO_UNIT_BAD_BENCH) > $(ECO_DIR)/unit_bad/run.log 2>&1 && status=0 || status=$$?; \
	result=$$(grep -E '^[0-9]+ passed, [0-9]+ failed' $(ECO_DIR)/unit_bad/run.log | tail -1); \
	echo "eco-unit-tests-bad: $(ECO_UNIT_BAD_BENCH) on $(ECO_UNIT_BAD_PATCH): exit $$status, $${result:-no result line}"; \
	if [ $$status -ne 0 ] || { [ -n "$$result" ] && ! echo "$$result" | grep -q ', 0 failed$$'; }; then \
	    echo "eco-unit-tests-bad: PASS, the bench failed"; else echo "eco-unit-tests-bad: FAIL, the bench passed"; exit 1; fi

# Timing of the changed paths, on the ECO layout and on its start
# With PATHS_SIGNOFF_DIR set to the sign-off command's output folder of each
# level (NAME stands for ncic or ncic_ECO_NAME), the paths are timed on the
# sign-off's own extraction of each corner instead of the flow's.
PATHS_SIGNOFF_DIR ?=
paths_spef = $(if $(PATHS_SIGNOFF_DIR),PATHS_SPEF_SLOW=$(subst NAME,$(1),$(PATHS_SIGNOFF_DIR))/parasitics/slow_1p08V_125C.spef \
    PATHS_SPEF_FAST=$(subst NAME,$(1),$(PATHS_SIGNOFF_DIR))/parasitics/fast_1p32V_m40C.spef)
.PHONY: eco-paths
eco-paths: $(ECO_FLOW_DIR)/10_final.odb
	$(call timed,eco_paths,$(ECO_ENV) PATHS_DB=$(ECO_FLOW_DIR)/10_final.odb PATHS_SPEF=$(ECO_FLOW_DIR)/10_final.spef \
	    $(call paths_spef,ncic_$(ECO_NAME)) PATHS_REPORT=$(ECO_FLOW_DIR)/eco_paths.csv \
	    $(call run_router,flow/eco_paths.tcl,$(LOG_DIR)/eco_paths.log))
	$(call timed,eco_paths_start,$(ECO_ENV) PATHS_DB=$(FLOW_DIR)/10_final.odb PATHS_SPEF=$(FLOW_DIR)/10_final.spef \
	    $(call paths_spef,ncic) PATHS_REPORT=$(ECO_FLOW_DIR)/eco_paths_start.csv \
	    $(call run_router,flow/eco_paths.tcl,$(LOG_DIR)/eco_paths_start.log))
