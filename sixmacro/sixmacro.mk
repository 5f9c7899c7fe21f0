# Six-macro derivative: checks of its own coefficient store

.PHONY: check-rtl-compare check-rtl-compare-selftest

# Port comparison with the compact's RTL
# Every run of the bench goes through the derivative's RTL and the compact's,
# and a tracer bound into the bench writes every output port in every clk_core
# cycle. The runs are dealt to two groups per level, so four simulations run at once.
RTL_COMPARE_DIR := build/fdeq_lane_sixmacro/checks/rtl_compare
RTL_COMPARE_SELFTEST_DIR := build/fdeq_lane_sixmacro/checks/rtl_compare_selftest
RTL_COMPARE_REFERENCE := designs/fdeq_lane_compact.json
RTL_COMPARE_STORE := sixmacro/rtl/coef_store.v
RTL_COMPARE_SCRIPT := python3 sixmacro/check/rtl_compare.py
RTL_COMPARE_LEVELS := sixmacro compact
RTL_COMPARE_GROUPS := group1 group2
RTL_COMPARE_JOBS ?= 4
RTL_COMPARE_FAULT ?= read-page
# SIM_BENCH runs in four states; VERILATOR_BENCH builds the bench as sign-off does
RTL_COMPARE_BENCH ?= SIM_BENCH

description_list = $(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))$(2)))")
rtl_compare_groups = $(foreach level,$(RTL_COMPARE_LEVELS),$(foreach group,$(RTL_COMPARE_GROUPS),$(1)/$(level)/$(group)/bench.txt))
rtl_compare_prepare = $(RTL_COMPARE_SCRIPT) prepare --folder $(1) --design sixmacro=$(DESIGN_JSON) \
  --reference compact=$(RTL_COMPARE_REFERENCE) --groups $(words $(RTL_COMPARE_GROUPS))

check-rtl-compare:
	$(if $(SIXMACRO),,$(error $@ compares the six-macro derivative: run it with GRADE=sixmacro))
	$(call rtl_compare_prepare,$(RTL_COMPARE_DIR))
	$(MAKE) --no-print-directory -j$(RTL_COMPARE_JOBS) $(call rtl_compare_groups,$(RTL_COMPARE_DIR))
	$(RTL_COMPARE_SCRIPT) verdict --folder $(RTL_COMPARE_DIR)

# Break an address in a copy of the store, by default the read page, which the comparison must find
check-rtl-compare-selftest:
	$(if $(SIXMACRO),,$(error $@ compares the six-macro derivative: run it with GRADE=sixmacro))
	$(call rtl_compare_prepare,$(RTL_COMPARE_SELFTEST_DIR)) --store $(RTL_COMPARE_STORE) --fault $(RTL_COMPARE_FAULT)
	$(MAKE) --no-print-directory -j$(RTL_COMPARE_JOBS) $(call rtl_compare_groups,$(RTL_COMPARE_SELFTEST_DIR))
	$(RTL_COMPARE_SCRIPT) verdict --folder $(RTL_COMPARE_SELFTEST_DIR) --expect-difference

# Run one group of one level, and go on past a failing run, which the verdict reports
define rtl_compare_group
	@echo "rtl compare: $* started"
	( $($(RTL_COMPARE_BENCH)) || echo "bench: exit status $$?" ) 2>&1 | tee $@.part | sed -u 's|^|$*: |'
	@mv $@.part $@
endef

$(RTL_COMPARE_DIR)/%/bench.txt:
	$(rtl_compare_group)

$(RTL_COMPARE_SELFTEST_DIR)/%/bench.txt:
	$(rtl_compare_group)

$(RTL_COMPARE_DIR)/%/bench.txt $(RTL_COMPARE_SELFTEST_DIR)/%/bench.txt: private SIM_DIR = $(@D)
$(RTL_COMPARE_DIR)/%/bench.txt $(RTL_COMPARE_SELFTEST_DIR)/%/bench.txt: private BENCH_RUNS = $(@D)/runs.txt
$(RTL_COMPARE_DIR)/%/bench.txt $(RTL_COMPARE_SELFTEST_DIR)/%/bench.txt: override private THREADS = 1
$(RTL_COMPARE_DIR)/%/bench.txt $(RTL_COMPARE_SELFTEST_DIR)/%/bench.txt: private BENCH_FILES = \
  $(call description_list,$(DESIGN_JSON),['bench']['files']) sixmacro/tb/rtl_compare_trace.sv $(@D)/trace_bind.sv
$(RTL_COMPARE_DIR)/%/bench.txt: private RTL_FILES = \
  $(call description_list,$(if $(filter sixmacro/%,$*),$(DESIGN_JSON),$(RTL_COMPARE_REFERENCE)),['files'])
$(RTL_COMPARE_SELFTEST_DIR)/%/bench.txt: private RTL_FILES = $(if $(filter sixmacro/%,$*), \
  $(patsubst $(RTL_COMPARE_STORE),$(RTL_COMPARE_SELFTEST_DIR)/coef_store.v,$(call description_list,$(DESIGN_JSON),['files'])), \
  $(call description_list,$(RTL_COMPARE_REFERENCE),['files']))
