# Bench in the simulators

SIM_DIR := $(BUILD)/sim
BENCH_MODELS := models/fakeregfile_32x46.v models/fakeregfile_64x64.v models/ICGx1_ASAP7_75t_L.v
BENCH_PERIOD_NS := $(call design_value,['clocks'][0]['period_ns'])

# Simulator: poppy, in four states
SIM_BENCH = THREADS=$(THREADS) tools/run_bench.sh poppy $(SIM_DIR)/four_state $(BENCH_TOP) $(BENCH_RUNS) \
	$(BENCH_PERIOD_NS) $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES)

# Verilator, as sign-off builds the bench
VERILATOR_BENCH = THREADS=$(THREADS) tools/run_bench.sh verilator $(SIM_DIR)/two_state $(BENCH_TOP) $(BENCH_RUNS) \
	$(BENCH_PERIOD_NS) $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES)

.PHONY: sim-verilator
sim-verilator:
	$(VERILATOR_BENCH)
