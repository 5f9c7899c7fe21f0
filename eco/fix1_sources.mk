# Sources of functional change 1

FIX1_RTL_PATCH := eco/fix1/cfg_core.patch
FIX1_BENCH_PATCH := eco/fix1/fdeq_lane_tb.patch
FIX1_RTL := eco/fix1/rtl/cfg_core.v
FIX1_BENCH := eco/fix1/tb/fdeq_lane_tb.sv
FIX1_SOURCES_CHECK_DIR := $(CHECKS_DIR)/fix1_sources
FIX1_DEMO_DIR := $(CHECKS_DIR)/fix1_demos
FIX1_DEMOS := fix1-demo-released-bench fix1-demo-fixed-bench

.PHONY: fix1-sources fix1-sources-check fix1-bench-demos $(FIX1_DEMOS)

# Regenerate the fixed RTL and bench from their patches
fix1-sources:
	scripts/apply_fix.sh rtl/cfg_core.v $(FIX1_RTL_PATCH) $(FIX1_RTL)
	scripts/apply_fix.sh tb/fdeq_lane_tb.sv $(FIX1_BENCH_PATCH) $(FIX1_BENCH)

# Regenerate both into a scratch folder and fail where a committed copy differs
fix1-sources-check:
	@rm -rf $(FIX1_SOURCES_CHECK_DIR)
	scripts/apply_fix.sh rtl/cfg_core.v $(FIX1_RTL_PATCH) $(FIX1_SOURCES_CHECK_DIR)/$(FIX1_RTL)
	scripts/apply_fix.sh tb/fdeq_lane_tb.sv $(FIX1_BENCH_PATCH) $(FIX1_SOURCES_CHECK_DIR)/$(FIX1_BENCH)
	@differ=0; \
	for file in $(FIX1_RTL) $(FIX1_BENCH); do \
	    if cmp -s $$file $(FIX1_SOURCES_CHECK_DIR)/$$file; then \
	        echo "fix: $$file matches its patch"; \
	    else \
	        echo "fix: FAIL: $$file differs from its patch (make fix1-sources writes it)"; \
	        diff -u $$file $(FIX1_SOURCES_CHECK_DIR)/$$file | head -20 || true; \
	        differ=1; \
	    fi; \
	done; \
	exit $$differ

# Show that each bench fails on the other RTL: every run of the list must fail,
# and must report the MATRIX0 read that follows the full reset
fix1-bench-demos: $(FIX1_DEMOS)
	@echo "fix: both benches fail as expected, logs in $(FIX1_DEMO_DIR)"

fix1-demo-released-bench: private RTL_FILES = $(FIX_RTL_FILES)
fix1-demo-released-bench: private BENCH_FILES = tb/fdeq_lane_tb.sv
fix1-demo-released-bench: private SIM_DIR = $(FIX1_DEMO_DIR)/released_bench_fixed_rtl
fix1-demo-released-bench: private FIX1_EXPECTED_READ = read of 010: got 00000000, expected 00000400

fix1-demo-fixed-bench: private BENCH_FILES = $(FIX1_BENCH)
fix1-demo-fixed-bench: private SIM_DIR = $(FIX1_DEMO_DIR)/fixed_bench_base_rtl
fix1-demo-fixed-bench: private FIX1_EXPECTED_READ = read of 010: got 00000400, expected 00000000

$(FIX1_DEMOS):
	@rm -rf $(SIM_DIR)
	@mkdir -p $(SIM_DIR)
	@echo "fix: $@: bench $(BENCH_FILES) on $(filter %cfg_core.v,$(RTL_FILES)), log $(SIM_DIR)/bench.log"
	@if $(VERILATOR_BENCH) > $(SIM_DIR)/bench.log 2>&1; then \
	    echo "fix: FAIL: $@: every run passed"; \
	    exit 1; \
	fi
	@expected=$$(grep -c '^+' $(BENCH_RUNS)); \
	failed=0; \
	for log in $(SIM_DIR)/two_state/test=*.log; do \
	    [ -f "$$log" ] || continue; \
	    echo "fix: $@: $$(basename $$log .log): $$(grep -m1 '^ERROR' $$log || echo 'no error')"; \
	    if grep -q 'BENCH FAIL' $$log && grep -q '$(FIX1_EXPECTED_READ)' $$log; then \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	if [ $$failed -ne $$expected ]; then \
	    echo "fix: FAIL: $@: $$failed of $$expected runs failed on the MATRIX0 reset value, see $(SIM_DIR)/bench.log"; \
	    exit 1; \
	fi; \
	echo "fix: $@: all $$expected runs failed on the MATRIX0 reset value"
