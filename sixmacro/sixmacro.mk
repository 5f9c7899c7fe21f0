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

# Unit testbench of the coefficient store
# The bench checks the stage 3 words against its own model, each macro's read enable against
# the read window, and that stage 3 holds while no word is in stage 2. The self-test runs it on
# copies of the store, each broken by one sed edit, and passes only where the named check fires.
.PHONY: check-coef-unit check-coef-unit-selftest

COEF_UNIT_DIR := build/fdeq_lane_sixmacro/checks/coef_unit
COEF_UNIT_SELFTEST_DIR := build/fdeq_lane_sixmacro/checks/coef_unit_selftest
COEF_UNIT_STORE := sixmacro/rtl/coef_store.v
COEF_UNIT_RTL := rtl/lane_clock_gate.v rtl/sram_64x64_1r1w.v
COEF_UNIT_MODELS := models/fakeregfile_64x64.v models/ICGx1_ASAP7_75t_L.v
COEF_UNIT_BENCH := sixmacro/tb/coef_store_tb.sv
COEF_UNIT_SEEDS ?= 1 2 3
COEF_UNIT_FAULTS ?= ren-high read-loaded-reset

# Faults: the edit of the store and the check that must fire
COEF_UNIT_EDIT_ren-high := /u_coef_hi (/,/);/s/\.ren(read_active)/.ren(1'b1)/
COEF_UNIT_FIRES_ren-high := read_enable_hi
COEF_UNIT_EDIT_read-loaded-reset := s/read_loaded <= 1'b0;/read_loaded <= read_active;/
COEF_UNIT_FIRES_read-loaded-reset := stage3_hold
COEF_UNIT_EDIT_read-page := s/({5'd0, read_page} << SLOT_BITS)/({5'd0, block_page} << SLOT_BITS)/
COEF_UNIT_FIRES_read-page := stage3_data

check-coef-unit:
	$(if $(SIXMACRO),,$(error $@ tests the six-macro derivative's store: run it with GRADE=sixmacro))
	@mkdir -p $(COEF_UNIT_DIR)
	@rm -f $(COEF_UNIT_DIR)/four_state/*.log $(COEF_UNIT_DIR)/verdict.txt
	@printf '+seed=%s\n' $(COEF_UNIT_SEEDS) > $(COEF_UNIT_DIR)/runs.txt
	$(SIM_BENCH) || echo "coef unit: the bench failed, which the verdict reports"
	@for seed in $(COEF_UNIT_SEEDS); do \
	    log=$(COEF_UNIT_DIR)/four_state/seed=$$seed.log; \
	    if [ ! -f $$log ]; then \
	        echo "coef unit: seed $$seed: FAIL: $$log is missing"; \
	    elif [ "$$(grep -v '^\s*$$' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	        echo "coef unit: seed $$seed: pass, $$(grep -m 1 'cycles, .* blocks' $$log | cut -d' ' -f2-)"; \
	    elif grep -q '^ERROR: ' $$log; then \
	        echo "coef unit: seed $$seed: FAIL on $$(grep -o '^ERROR: [a-z0-9_]*' $$log | cut -c8- | sort -u | paste -sd ' '), see $$log"; \
	    else \
	        echo "coef unit: seed $$seed: FAIL: the run did not end in BENCH PASS, its last line is '$$(tail -1 $$log)'"; \
	    fi; \
	done | tee $(COEF_UNIT_DIR)/verdict.txt; \
	if grep -q FAIL $(COEF_UNIT_DIR)/verdict.txt || [ ! -s $(COEF_UNIT_DIR)/verdict.txt ]; then \
	    echo "coef unit: FAIL"; \
	    exit 1; \
	fi; \
	echo "coef unit: PASS, $(words $(COEF_UNIT_SEEDS)) seeds"

# Run the first seed on copies of the store, each with one fault that the bench must catch
check-coef-unit-selftest:
	$(if $(SIXMACRO),,$(error $@ tests the six-macro derivative's store: run it with GRADE=sixmacro))
	@rm -f $(COEF_UNIT_SELFTEST_DIR)/verdict.txt
	$(MAKE) --no-print-directory $(foreach fault,$(COEF_UNIT_FAULTS),$(COEF_UNIT_SELFTEST_DIR)/$(fault)/bench.txt)
	@mkdir -p $(COEF_UNIT_SELFTEST_DIR)
	@for pair in $(foreach fault,$(COEF_UNIT_FAULTS),$(fault):$(COEF_UNIT_FIRES_$(fault))); do \
	    fault=$${pair%%:*}; \
	    check=$${pair#*:}; \
	    log=$(COEF_UNIT_SELFTEST_DIR)/$$fault/four_state/seed=$(firstword $(COEF_UNIT_SEEDS)).log; \
	    count=$$(grep -c "^ERROR: $$check at " $$log 2>/dev/null || true); \
	    if [ ! -f $$log ]; then \
	        echo "coef unit self-test: $$fault: FAIL: $$log is missing"; \
	    elif grep -qx "BENCH PASS" $$log; then \
	        echo "coef unit self-test: $$fault: FAIL: the bench passed the broken store"; \
	    elif ! grep -q "BENCH FAIL" $$log; then \
	        echo "coef unit self-test: $$fault: FAIL: the run ended without a verdict, its last line is '$$(tail -1 $$log)'"; \
	    elif [ -z "$$check" ] || [ "$$count" = 0 ]; then \
	        echo "coef unit self-test: $$fault: FAIL: the bench failed, but $${check:-no named check} did not fire, see $$log"; \
	    else \
	        echo "coef unit self-test: $$fault: the bench failed on $$check ($$(grep -o "^coef_store_tb: $$check: .*" $$log | cut -d' ' -f3-)), as it must"; \
	    fi; \
	done | tee $(COEF_UNIT_SELFTEST_DIR)/verdict.txt; \
	if grep -q FAIL $(COEF_UNIT_SELFTEST_DIR)/verdict.txt || [ ! -s $(COEF_UNIT_SELFTEST_DIR)/verdict.txt ]; then \
	    echo "coef unit self-test: FAIL"; \
	    exit 1; \
	fi; \
	echo "coef unit self-test: PASS, the bench caught all $(words $(COEF_UNIT_FAULTS)) broken stores"

# Copy the store with one fault, and fail where the edit finds nothing to change
.PRECIOUS: $(COEF_UNIT_SELFTEST_DIR)/%/coef_store.v

$(COEF_UNIT_SELFTEST_DIR)/%/coef_store.v: $(COEF_UNIT_STORE) FORCE
	@mkdir -p $(@D)
	sed -e "$(COEF_UNIT_EDIT_$*)" $< > $@
	@if cmp -s $< $@; then echo "coef unit self-test: FAIL: the edit for $* left the store unchanged"; exit 1; fi

# Run the bench on one broken copy, and go on past its failure, which the verdict judges
$(COEF_UNIT_SELFTEST_DIR)/%/bench.txt: $(COEF_UNIT_SELFTEST_DIR)/%/coef_store.v FORCE
	@rm -f $(@D)/four_state/*.log
	@printf '+seed=%s\n' $(firstword $(COEF_UNIT_SEEDS)) > $(@D)/runs.txt
	@echo "coef unit self-test: $* started"
	( $(SIM_BENCH) || echo "bench: exit status $$?" ) 2>&1 | tee $@

check-coef-unit: private SIM_DIR = $(COEF_UNIT_DIR)
check-coef-unit: private BENCH_TOP = coef_store_tb
check-coef-unit: private BENCH_RUNS = $(COEF_UNIT_DIR)/runs.txt
check-coef-unit: private RTL_FILES = $(COEF_UNIT_RTL) $(COEF_UNIT_STORE)
check-coef-unit: private BENCH_MODELS = $(COEF_UNIT_MODELS)
check-coef-unit: private BENCH_FILES = $(COEF_UNIT_BENCH)
$(COEF_UNIT_SELFTEST_DIR)/%/bench.txt: private SIM_DIR = $(@D)
$(COEF_UNIT_SELFTEST_DIR)/%/bench.txt: private BENCH_TOP = coef_store_tb
$(COEF_UNIT_SELFTEST_DIR)/%/bench.txt: private BENCH_RUNS = $(@D)/runs.txt
$(COEF_UNIT_SELFTEST_DIR)/%/bench.txt: private RTL_FILES = $(COEF_UNIT_RTL) $(@D)/coef_store.v
$(COEF_UNIT_SELFTEST_DIR)/%/bench.txt: private BENCH_MODELS = $(COEF_UNIT_MODELS)
$(COEF_UNIT_SELFTEST_DIR)/%/bench.txt: private BENCH_FILES = $(COEF_UNIT_BENCH)
