# Register cloning and the project's own checks

CHECKS_DIR := $(BUILD)/checks
CHECK_MODELS := models/fakeregfile_32x46.v models/fakeregfile_64x64.v models/ICGx1_ASAP7_75t_L.v

# Limits of the specification
SLVT_LIMIT_PCT := 28
SLICE_STAGE_LIMIT := 9
LATENCY_LIMIT := 184

# Weighting slice from the reorder banks' read address to the inverse transform's input
SLICE_FIRST := ^u_bin_store\.(low_address|high_address|bank_read)\[
SLICE_LAST := ^u_bin_weight\.y_(lo|hi)\[

.PHONY: clone eq-clone eq-clone-selftest eq-final eq-final-selftest check-own check-own-selftest
.PHONY: check-scan check-xprop check-slvt check-stages check-slice check-latency
.PHONY: check-scan-selftest check-xprop-selftest check-slvt-selftest check-stages-selftest
.PHONY: check-slice-selftest check-latency-selftest

# Clone high-fanout control registers from placed timing
LAYOUT_CLONE := $(LAYOUT_FLOW)/stages/clone.tcl $(LAYOUT_SETTINGS)/clone.tcl
CLONED_NETLIST := $(BUILD)/2_2_clone.v

clone: $(BUILD)/2_2_clone.odb

$(STAMPS)/2_2_clone.stamp: $(STAMPS)/2_place.stamp FORCE
	@scripts/stamp.sh $@ $< $(LAYOUT_CLONE)

$(BUILD)/2_2_clone.odb: $(STAMPS)/2_2_clone.stamp $(BUILD)/2_place.odb
	$(call layout_step,2_2_clone,$(LAYOUT_ENV) $(LAYOUT_RUN) $(LAYOUT_FLOW)/stages/clone.tcl)

$(BUILD)/2_2_clone.def $(CLONED_NETLIST) $(BUILD)/reports/clones.txt: $(BUILD)/2_2_clone.odb
	@test -f $@

# Prove the cloned netlist equal to the uncloned one, which eq proves equal to the RTL
CLONE_EQ_DIR := $(CHECKS_DIR)/eq/clone

eq-clone: $(EQ_DIR)/placed/PASS $(CLONE_EQ_DIR)/PASS

$(CLONE_EQ_DIR)/inputs.stamp: $(PLACED_NETLIST) $(CLONED_NETLIST) FORCE
	@scripts/stamp.sh $@ $(PLACED_NETLIST) $(CLONED_NETLIST) $(CLONE_EQ_TOOL_FILES)

$(CLONE_EQ_DIR)/PASS: $(CLONE_EQ_DIR)/inputs.stamp
	$(CLONE_EQ) --uncloned $(PLACED_NETLIST) --cloned $(CLONED_NETLIST) --work $(@D)

# Move one copy's D pin to its scan input, which the proof must find
eq-clone-selftest: $(PLACED_NETLIST) $(CLONED_NETLIST)
	$(CLONE_EQ) --uncloned $(PLACED_NETLIST) --cloned $(CLONED_NETLIST) \
	  --work $(CHECKS_DIR)/selftest/eq-clone --self-test move

# Prove the final netlist equal to the cloned one, which closes the chain to the RTL
# The scan links are left out because the final layout re-stitches the chains, which check-scan covers.
FINAL_NETLIST := $(BUILD)/6_final.v
FINAL_EQ_DIR := $(CHECKS_DIR)/eq/final
FINAL_EQ_SELFTEST_DIR := $(CHECKS_DIR)/selftest/eq-final

eq-final: $(EQ_DIR)/placed/PASS $(CLONE_EQ_DIR)/PASS $(FINAL_EQ_DIR)/PASS

$(FINAL_EQ_DIR)/inputs.stamp: $(CLONED_NETLIST) $(FINAL_NETLIST) FORCE
	@scripts/stamp.sh $@ $(CLONED_NETLIST) $(FINAL_NETLIST) $(FINAL_EQ_TOOL_FILES)

$(FINAL_EQ_DIR)/PASS: $(FINAL_EQ_DIR)/inputs.stamp
	$(FINAL_EQ) --reference $(CLONED_NETLIST) --final $(FINAL_NETLIST) --work $(@D)

# Move a register's D pin and a hold buffer's input, which must fail, and reverse the scan order, which must pass
eq-final-selftest: $(CLONED_NETLIST) $(FINAL_NETLIST)
	$(FINAL_EQ) --reference $(CLONED_NETLIST) --final $(FINAL_NETLIST) \
	  --work $(FINAL_EQ_SELFTEST_DIR)/register --self-test register
	$(FINAL_EQ) --reference $(CLONED_NETLIST) --final $(FINAL_NETLIST) \
	  --work $(FINAL_EQ_SELFTEST_DIR)/hold --self-test hold
	$(FINAL_EQ) --reference $(CLONED_NETLIST) --final $(FINAL_NETLIST) \
	  --work $(FINAL_EQ_SELFTEST_DIR)/restitch --self-test restitch

# Check the final layout once it exists, else the cloned placement
CHECK_STAGE ?= $(if $(wildcard $(BUILD)/6_final.odb),6_final,2_2_clone)
CHECK_DATABASE := $(BUILD)/$(CHECK_STAGE).odb
CHECK_DEF := $(BUILD)/$(CHECK_STAGE).def
CHECK_NETLIST := $(BUILD)/$(CHECK_STAGE).v
# The clock tree stage stitches the chains again: the final netlist has its order
SCAN_CHAIN_REPORT := $(BUILD)/reports/$(if $(filter 6_final,$(CHECK_STAGE)),scan_chains_cts,scan_chains).txt

$(BUILD)/reports/scan_chains.txt: $(BUILD)/2_1_global.odb
	@test -f $@

$(BUILD)/reports/scan_chains_cts.txt: $(BUILD)/3_cts.odb
	@test -f $@

# Shift a pattern through every scan chain in the simulator
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_SELFTEST_DIR := $(CHECKS_DIR)/selftest/scan

check-scan: $(CHECK_NETLIST) $(SCAN_CHAIN_REPORT)
	python3 scripts/check_scan.py prepare --folder $(SCAN_DIR) --netlist $(CHECK_NETLIST) --chains $(SCAN_CHAIN_REPORT)
	$(SIM_BENCH)
	python3 scripts/check_scan.py verdict --folder $(SCAN_DIR)

check-scan-selftest: $(CHECK_NETLIST) $(SCAN_CHAIN_REPORT)
	python3 scripts/check_scan.py prepare --folder $(SCAN_SELFTEST_DIR) --netlist $(CHECK_NETLIST) \
	    --chains $(SCAN_CHAIN_REPORT) --break-chain
	$(SIM_BENCH) || echo "scan: the simulation of the broken chain failed, which the verdict judges"
	python3 scripts/check_scan.py verdict --folder $(SCAN_SELFTEST_DIR)

check-scan: private SIM_DIR = $(SCAN_DIR)
check-scan-selftest: private SIM_DIR = $(SCAN_SELFTEST_DIR)
check-scan check-scan-selftest: private BENCH_TOP = scan_shift_tb
check-scan check-scan-selftest: private BENCH_RUNS = $(SIM_DIR)/runs.txt
check-scan check-scan-selftest: private BENCH_PERIOD_NS = 10
check-scan check-scan-selftest: private RTL_FILES = $(SIM_DIR)/cells.v $(SIM_DIR)/netlist.v
check-scan check-scan-selftest: private BENCH_MODELS = $(CHECK_MODELS)
check-scan check-scan-selftest: private BENCH_FILES = $(SIM_DIR)/scan_shift_tb.sv

# Reset the netlist from an unknown state in the four-state simulator
XPROP_DIR := $(CHECKS_DIR)/xprop
XPROP_SELFTEST_DIR := $(CHECKS_DIR)/selftest/xprop

# The matrix holds the identity after a full reset in release 1.3, and zero after functional change 1
XPROP_MATRIX ?= identity

check-xprop: $(CHECK_NETLIST)
	python3 scripts/check_xprop.py prepare --folder $(XPROP_DIR) --netlist $(CHECK_NETLIST) --matrix $(XPROP_MATRIX)
	$(SIM_BENCH)
	python3 scripts/check_xprop.py verdict --folder $(XPROP_DIR)

check-xprop-selftest: $(CHECK_NETLIST)
	python3 scripts/check_xprop.py prepare --folder $(XPROP_SELFTEST_DIR) --netlist $(CHECK_NETLIST) --break-reset
	$(SIM_BENCH) || echo "xprop: the simulation without the reset failed, which the verdict judges"
	python3 scripts/check_xprop.py verdict --folder $(XPROP_SELFTEST_DIR)

check-xprop: private SIM_DIR = $(XPROP_DIR)
check-xprop-selftest: private SIM_DIR = $(XPROP_SELFTEST_DIR)
check-xprop check-xprop-selftest: private BENCH_TOP = reset_xprop_tb
check-xprop check-xprop-selftest: private BENCH_RUNS = $(SIM_DIR)/runs.txt
check-xprop check-xprop-selftest: private RTL_FILES = $(SIM_DIR)/cells.v $(SIM_DIR)/netlist.v
check-xprop check-xprop-selftest: private BENCH_MODELS = $(CHECK_MODELS)
check-xprop check-xprop-selftest: private BENCH_FILES = $(SIM_DIR)/reset_xprop_tb.sv

# Count the SLVT cells
check-slvt: $(CHECK_DEF)
	python3 scripts/check_slvt.py $(CHECK_DEF) --limit-pct $(SLVT_LIMIT_PCT)

check-slvt-selftest: $(CHECK_DEF)
	python3 scripts/check_slvt.py $(CHECK_DEF) --limit-pct $(SLVT_LIMIT_PCT) --self-test --work $(CHECKS_DIR)/selftest/slvt

# Table the worst path of each arithmetic stage at the slow corner
# The self-test moves a register, which only a placed layout's estimated wires follow.
STAGE_TABLE := $(BUILD)/reports/stage_balance.txt

check-stages: $(CHECK_DATABASE)
	scripts/check_stage_balance.tcl $(CHECK_DATABASE) $(LAYOUT_SDC) $(STAGE_TABLE)

check-stages-selftest: $(BUILD)/2_2_clone.odb
	@mkdir -p $(CHECKS_DIR)/selftest/stages
	scripts/check_stage_balance.tcl --self-test $(BUILD)/2_2_clone.odb $(LAYOUT_SDC) $(CHECKS_DIR)/selftest/stages/stage_balance.txt

# Count the register stages of the weighting slice
check-slice: $(CHECK_NETLIST)
	python3 scripts/check_slice_depth.py $(CHECK_NETLIST) --from '$(SLICE_FIRST)' --to '$(SLICE_LAST)' \
	    --limit $(SLICE_STAGE_LIMIT)

check-slice-selftest: $(CHECK_NETLIST)
	python3 scripts/check_slice_depth.py $(CHECK_NETLIST) --from '$(SLICE_FIRST)' --to '$(SLICE_LAST)' \
	    --limit $(SLICE_STAGE_LIMIT) --self-test --work $(CHECKS_DIR)/selftest/slice

# Measure the latency in every bench run, built as sign-off builds it
LATENCY_DIR := $(CHECKS_DIR)/latency

check-latency:
	rm -f $(LATENCY_DIR)/two_state/*.log
	$(VERILATOR_BENCH)
	python3 scripts/check_latency.py $(LATENCY_DIR)/two_state --limit $(LATENCY_LIMIT)

check-latency: private SIM_DIR = $(LATENCY_DIR)

check-latency-selftest:
	python3 scripts/check_latency.py --self-test $(CHECKS_DIR)/selftest/latency --limit $(LATENCY_LIMIT)

# Count the spare cells after the placement, clock tree, routing and final stages,
# and measure their reach on the final layout
SPARE_PLAN := $(BUILD)/reports/spares.tsv
SPARE_CHECK = scripts/check_spares.tcl $(1) $(BUILD)/$(2).odb $(SPARE_PLAN) $(BUILD)/reports/$(3) \
  $(CHECKS_DIR)/spares/$(2).txt
SPARE_SELFTEST = scripts/check_spares.tcl --self-test $(1) $(BUILD)/6_final.odb $(SPARE_PLAN) \
  $(BUILD)/reports/scan_chains_cts.txt $(CHECKS_DIR)/selftest/spares/$(1).txt

.PHONY: check-spares check-spares-placed check-spares-selftest

check-spares: $(BUILD)/6_final.odb
	@mkdir -p $(CHECKS_DIR)/spares
	$(call SPARE_CHECK,,2_place,scan_chains.txt)
	$(call SPARE_CHECK,,3_cts,scan_chains_cts.txt)
	$(call SPARE_CHECK,,4_route,scan_chains_cts.txt)
	$(call SPARE_CHECK,--reach,6_final,scan_chains_cts.txt)

check-spares-placed: $(BUILD)/2_1_global.odb
	@mkdir -p $(CHECKS_DIR)/spares
	$(call SPARE_CHECK,,2_1_global,scan_chains.txt)

check-spares-selftest: $(BUILD)/6_final.odb
	@mkdir -p $(CHECKS_DIR)/selftest/spares
	$(call SPARE_SELFTEST,remove)
	$(call SPARE_SELFTEST,move)
	$(call SPARE_SELFTEST,reach)

# Hold the six-macro derivative's signal pins to the compact's: its final layout
# once it exists, else its global placement, against the compact's floorplan,
# where the pins are placed and stay
PINS_REFERENCE := $(if $(SIXMACRO),build/fdeq_lane_compact/1_floorplan.def)
PINS_STAGE ?= $(if $(wildcard $(BUILD)/6_final.odb),6_final,2_1_global)

.PHONY: check-pins check-pins-selftest pins-reference

# Build the compact's floorplan, which is up to date where its layout exists
pins-reference:
	@test -n "$(PINS_REFERENCE)" || { echo "pins: FAIL: $(NAME) has no level whose pins it must keep"; exit 1; }
	$(MAKE) --no-print-directory floorplan GRADE=compact

check-pins: $(BUILD)/$(PINS_STAGE).def pins-reference
	python3 scripts/check_pins.py $(BUILD)/$(PINS_STAGE).def $(PINS_REFERENCE) --report $(CHECKS_DIR)/pins.txt

check-pins-selftest: $(BUILD)/$(PINS_STAGE).def pins-reference
	python3 scripts/check_pins.py $(BUILD)/$(PINS_STAGE).def $(PINS_REFERENCE) \
	    --self-test --work $(CHECKS_DIR)/selftest/pins

# Run every check, or every self-test, and count them
OWN_CHECKS := eq-clone eq-final check-scan check-xprop check-slvt check-stages check-slice check-latency check-spares \
  $(if $(DERIVATIVE),check-floorplan supply-sources-check) $(if $(SIXMACRO),check-pins check-rtl-compare check-coef-unit)
OWN_SELFTESTS := eq-clone-selftest eq-final-selftest $(addsuffix -selftest,$(filter check-%,$(OWN_CHECKS))) metal-selftest \
  eco-map-selftest $(if $(DERIVATIVE),supply-sources-selftest map-summary-selftest) $(if $(COMPACT),design-reuse-selftest)

check-own check-own-selftest:
	@passed=0; \
	failed=0; \
	for step in $(if $(filter check-own,$@),$(OWN_CHECKS),$(OWN_SELFTESTS)); do \
	    echo "$@: $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        echo "$@: $$step passed"; \
	        passed=$$((passed + 1)); \
	    else \
	        echo "$@: $$step FAILED"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$@: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# DRC on further windows of the die
# The deck checks a sample of the die's 10 um windows, and each seed draws another sample.
# Seeds run DRC_SEEDS_AT_ONCE at a time on DRC_SEED_CORES cores each, to keep to four threads.
# The seed named default runs without --seed, as the signoff target does.
DRC_SEEDS ?= default 1 2 3 4 5 6 7 8
DRC_SEEDS_AT_ONCE ?= 2
DRC_SEED_CORES ?= 2
DRC_SEEDS_DIR ?= $(BUILD)/checks/drc_seeds
DRC_SEEDS_REPORT ?= $(BUILD)/reports/drc_seeds.txt
DRC_SEED_FOLDERS = $(addprefix $(DRC_SEEDS_DIR)/seed,$(DRC_SEEDS))

.PHONY: drc-seeds drc-seeds-selftest

drc-seeds:
	@echo "drc-seeds: seeds $(DRC_SEEDS), $(DRC_SEEDS_AT_ONCE) at once"
	$(MAKE) --no-print-directory -j$(DRC_SEEDS_AT_ONCE) $(addsuffix /report.json,$(DRC_SEED_FOLDERS))
	@mkdir -p $(dir $(DRC_SEEDS_REPORT))
	python3 scripts/drc_seeds.py $(DRC_SEED_FOLDERS) --report $(DRC_SEEDS_REPORT)

# Stamp the layout as it stands, so that a seed reruns when it changes but nothing is rebuilt
$(DRC_SEEDS_DIR)/layout.stamp: FORCE
	@scripts/stamp.sh $@ $(SIGNOFF_CONFIG) $(BUILD)/6_final.gds $(BUILD)/6_final.def

# Run one seed, and go on past a failing verdict, which the report judges
$(DRC_SEEDS_DIR)/seed%/report.json: $(DRC_SEEDS_DIR)/layout.stamp
	@echo "drc-seeds: seed $* started"
	signoff run $(SIGNOFF_CONFIG) --only drc -j $(DRC_SEED_CORES) $(if $(filter default,$*),,--seed $*) \
	    --out $(@D) > $(@D).log 2>&1 || echo "drc-seeds: seed $* ended with exit status $$?"
	@echo "drc-seeds: seed $* done: $$(grep -m 1 -E '^[A-Z/]+ +drc ' $(@D).log || tail -n 1 $(@D).log)"

# Break copies of the first seed's results, each of which must fail
drc-seeds-selftest:
	python3 scripts/drc_seeds.py --self-test $(firstword $(DRC_SEED_FOLDERS)) --work $(CHECKS_DIR)/selftest/drc_seeds
