# Stream break testbench
# The bench is built on the working copy's RTL with the kit's SRAM and cell
# models, and each run that signoff/ncic.toml lists for it is started in
# turn. A run passes when its last verdict line is BENCH PASS and no line
# reports BENCH FAIL or an error.

STREAM_BENCH_TOP := ncic_stream_tb
STREAM_BENCH_FILES ?= model/ncic_model.sv tb/ncic_tb_pkg.sv tb/ncic_stream_tb.sv
STREAM_BENCH_DIR ?= $(BUILD)/stream_bench
STREAM_BENCH_RTL ?= $(RTL_FILES)
STREAM_BENCH_PERIOD = $(shell jq -r '.clocks[0].period_ns' design.json)
STREAM_BENCH_RUNS = $(shell python3 -c 'import tomllib; \
    config = tomllib.load(open("signoff/ncic.toml", "rb")); \
    print(";".join(run for bench in config.get("extra_bench", []) if bench["top"] == "$(STREAM_BENCH_TOP)" \
                   for run in bench["plusargs"]))')

.PHONY: stream-bench
stream-bench:
	@test -n "$(STREAM_BENCH_RUNS)" || { echo "stream-bench: signoff/ncic.toml lists no run of $(STREAM_BENCH_TOP)"; exit 1; }
	@rm -rf $(STREAM_BENCH_DIR) && mkdir -p $(STREAM_BENCH_DIR)
	@echo "stream-bench: building $(STREAM_BENCH_TOP)"
	@$(call run_unit_build,$(STREAM_BENCH_TOP),$(STREAM_BENCH_DIR)/obj,$(STREAM_BENCH_RTL) $(UNIT_MODELS) $(STREAM_BENCH_FILES)) \
	    > $(STREAM_BENCH_DIR)/build.log 2>&1 || { echo "stream-bench: build failed, see $(STREAM_BENCH_DIR)/build.log"; exit 1; }
	@failed=""; IFS=';' read -ra runs <<< "$(STREAM_BENCH_RUNS)"; \
	for run in "$${runs[@]}"; do \
	    name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); log=$(STREAM_BENCH_DIR)/run.$$name.log; \
	    echo "stream-bench: run $$name"; \
	    start=$$(date +%s); \
	    $(STREAM_BENCH_DIR)/obj/V$(STREAM_BENCH_TOP) $$run +period_ns=$(STREAM_BENCH_PERIOD) > $$log 2>&1 || true; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	    if [ "$$verdict" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	        echo "PASS  $$name ($$(( $$(date +%s) - start )) s)"; \
	    else \
	        echo "FAIL  $$name: $${verdict:-no verdict}, first error: $$(grep -m 1 ' ERROR ' $$log || echo none)"; \
	        failed="$$failed $$name"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "stream-bench: FAIL:$$failed"; exit 1; fi; echo "stream-bench: PASS"

# Bad cases: each run on a copy of the RTL with its mutant must fail.
# patch:run, the run named as in signoff/ncic.toml without its plus signs
STREAM_BENCH_BAD_CASES := \
    tests/cases/mutant_sequencer_abort_returns.patch:test=abort,seed=1 \
    tests/cases/unmended_window_life_cycle.patch:test=late_marker,seed=1 \
    tests/cases/unmended_window_life_cycle.patch:test=early_marker,seed=1 \
    tests/cases/unmended_window_life_cycle.patch:test=reset_in_window,seed=1 \
    tests/cases/unmended_window_life_cycle.patch:test=reset_between_windows,neighbors=2,seed=1 \
    tests/cases/unmended_window_life_cycle.patch:test=reset_between_windows,neighbors=0,seed=1 \
    tests/cases/unmended_abandoned_buffer_reuse.patch:test=double_abandon,seed=1 \
    tests/cases/unmended_empty_abandon_orphan.patch:test=empty_abandon_marker,m=1,q=40,seed=1 \
    tests/cases/unmended_empty_abandon_orphan.patch:test=empty_abandon_reset,m=2,q=200,seed=1 \
    tests/cases/unmended_empty_abandon_orphan.patch:test=empty_abandon_marker,m=4,q=120,seed=1
STREAM_BENCH_BAD_DIR := $(BUILD)/stream_bench_bad

.PHONY: stream-bench-bad
stream-bench-bad:
	@rm -rf $(STREAM_BENCH_BAD_DIR) && mkdir -p $(STREAM_BENCH_BAD_DIR); failed=""; \
	for case in $(STREAM_BENCH_BAD_CASES); do \
	    patch=$${case%%:*}; name=$${case#*:}; work=$(STREAM_BENCH_BAD_DIR)/$$(basename $$patch .patch); \
	    if [ ! -d $$work ]; then \
	        mkdir -p $$work && cp -r rtl $$work/rtl; \
	        (cd $$work && patch -p1 -s < $(CURDIR)/$$patch) || { echo "stream-bench-bad: $$patch does not apply"; failed="$$failed $$patch"; continue; }; \
	        $(call run_unit_build,$(STREAM_BENCH_TOP),$$work/obj,$(addprefix $$work/,$(RTL_FILES)) $(UNIT_MODELS) $(STREAM_BENCH_FILES)) \
	            > $$work/build.log 2>&1 || { echo "stream-bench-bad: build failed on $$patch"; failed="$$failed $$patch"; continue; }; \
	    fi; \
	    [ -x $$work/obj/V$(STREAM_BENCH_TOP) ] || { echo "stream-bench-bad: $$name on $$patch did not run"; failed="$$failed $$patch"; continue; }; \
	    run=$$(echo "+$$name" | sed 's/,/ +/g'); log=$$work/run.$$name.log; \
	    $$work/obj/V$(STREAM_BENCH_TOP) $$run +period_ns=$(STREAM_BENCH_PERIOD) > $$log 2>&1 || true; \
	    if grep -qE '^BENCH PASS' $$log && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	        echo "stream-bench-bad: $$name on $$patch passed: missed"; failed="$$failed $$patch"; \
	    else \
	        echo "stream-bench-bad: $$name on $$patch: caught, first error: $$(grep -m 1 ' ERROR ' $$log || echo none)"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "stream-bench-bad: FAIL, a run passed or did not run:$$failed"; exit 1; fi; \
	echo "stream-bench-bad: PASS, every run failed on its mutant"
