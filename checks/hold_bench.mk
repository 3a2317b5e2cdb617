# Neighbor hold testbench
# The recipes of the stream break testbench serve this bench too: its run
# list is taken from signoff/ncic.toml by top, and the bad cases are run on
# patched copies of the RTL in the same way.

HOLD_BENCH_TOP := ncic_hold_tb
HOLD_BENCH_FILES ?= model/ncic_model.sv tb/ncic_tb_pkg.sv tb/ncic_hold_tb.sv
HOLD_BENCH_DIR ?= $(BUILD)/hold_bench
HOLD_BENCH_RTL ?= $(RTL_FILES)

.PHONY: hold-bench
hold-bench:
	@echo "hold-bench: runs of $(HOLD_BENCH_TOP)"
	@$(MAKE) --no-print-directory stream-bench STREAM_BENCH_TOP=$(HOLD_BENCH_TOP) \
	    STREAM_BENCH_FILES="$(HOLD_BENCH_FILES)" STREAM_BENCH_DIR=$(HOLD_BENCH_DIR) STREAM_BENCH_RTL="$(HOLD_BENCH_RTL)"

# Bad cases: each run on a copy of the RTL with its patch must fail.
# patch:run, the run named as in signoff/ncic.toml without its plus signs
HOLD_BENCH_BAD_CASES := \
    tests/cases/unmended_stale_commit_hold.patch:test=stale_commit,seed=1 \
    tests/cases/unmended_stale_commit_hold.patch:test=fresh_commit,seed=1 \
    tests/cases/unmended_stale_commit_hold.patch:test=ignored_commit,seed=1 \
    tests/cases/unmended_stale_commit_hold.patch:test=merged_resets,seed=1

.PHONY: hold-bench-bad
hold-bench-bad:
	@echo "hold-bench-bad: runs of $(HOLD_BENCH_TOP) on their bad cases"
	@$(MAKE) --no-print-directory stream-bench-bad STREAM_BENCH_TOP=$(HOLD_BENCH_TOP) \
	    STREAM_BENCH_FILES="$(HOLD_BENCH_FILES)" STREAM_BENCH_BAD_DIR=$(BUILD)/hold_bench_bad \
	    STREAM_BENCH_BAD_CASES="$(HOLD_BENCH_BAD_CASES)"
