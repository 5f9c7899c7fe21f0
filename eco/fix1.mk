# Functional change 1: the matrix resets to zero, made in metal on the release 1.3 base layers

FIX_NAME := $(NAME)_fix1
FIX_BUILD := build/$(FIX_NAME)
FIX_DESIGN_JSON := designs/$(FIX_NAME).json
# The derivative has no functional change of its own, and so no description of one
FIX_RTL_FILES := $(if $(wildcard $(FIX_DESIGN_JSON)),$(shell python3 -c "import json; print(' '.join(json.load(open('$(FIX_DESIGN_JSON)'))['files']))"))
FIX_SYNTH_DIR := $(FIX_BUILD)/synth
FIX_NETLIST := $(FIX_SYNTH_DIR)/$(TOP).v

.PHONY: fix1-synth

# Synthesize the fixed RTL with the grade's own script and settings
fix1-synth: $(FIX_NETLIST)

$(FIX_SYNTH_DIR)/inputs.stamp: FORCE
	@scripts/stamp.sh $@ $(FIX_RTL_FILES) $(SDC_FUNC) $(SYNTH_TOOL_FILES) \
	    --value "N=$(N)" --value "$(notdir $(KIT_LIB_SOURCES) $(MACRO_LIBS))" --value "CORE_PERIOD_PS=$(CORE_PERIOD_PS)"

$(FIX_NETLIST): $(FIX_SYNTH_DIR)/inputs.stamp | $(SYNTH_LIBS)
	@echo "synthesis: fixed $(TOP) into $(FIX_SYNTH_DIR)"
	$(SYNTH)

$(FIX_NETLIST): private SYNTH_DIR = $(FIX_SYNTH_DIR)
$(FIX_NETLIST): private RTL_FILES = $(FIX_RTL_FILES)

# Build the change on the grade's 1.3 final database with the metal-only stage
FIX_CHANGE_LIST := eco/$(NAME).fix1.changes
FIX_REGISTERS := staged_m00 staged_m11 m00 m11
FIX_D_PINS := $(foreach register,$(FIX_REGISTERS),'u_cfg_core.$(register)\[10\]$$_DFF_P_/D')

.PHONY: fix1 fix1-slack signoff-fix1

fix1:
	$(MAKE) --no-print-directory metal METAL_BUILD=$(FIX_BUILD) CHANGE_LIST=$(FIX_CHANGE_LIST)

# Read the setup slack at SS and the hold slack at FF of the four D pins
# before and after the change, each corner in a session of its own, on the
# layouts' own extraction or, with FIX_SLACK_SOURCE=signoff, on the last
# sign-off runs' parasitics
FIX_SLACK_SOURCE ?= flow
FIX_SLACK_DIR := $(FIX_BUILD)/reports/slack_$(FIX_SLACK_SOURCE)
FIX_SLACK_SPEF = $(if $(filter signoff,$(FIX_SLACK_SOURCE)),build/signoff/$(1)/parasitics/$(2).spef,build/$(1)/6_final.spef)
FIX_PIN_SLACK = scripts/pin_slack.tcl $(1) $(2)/6_final.odb $(call FIX_SLACK_SPEF,$(notdir $(2)),$(3)) $(LAYOUT_SDC) \
  $(FIX_SLACK_DIR)/$(4)/slack.tsv $(FIX_D_PINS)

fix1-slack: $(FIX_BUILD)/6_final.odb
	@mkdir -p $(FIX_SLACK_DIR)
	$(call FIX_PIN_SLACK,slow,$(BUILD),SS,base_slow)
	$(call FIX_PIN_SLACK,fast,$(BUILD),FF,base_fast)
	$(call FIX_PIN_SLACK,slow,$(FIX_BUILD),SS,fix_slow)
	$(call FIX_PIN_SLACK,fast,$(FIX_BUILD),FF,fix_fast)
	python3 scripts/fix_slack_table.py $(FIX_SLACK_DIR) --report $(FIX_BUILD)/reports/fix1_slack_$(FIX_SLACK_SOURCE).txt

# Sign off the change, then run the own checks on the changed layout
FIX_SIGNOFF_CONFIG := signoff/$(FIX_NAME).toml

signoff-fix1: fix1 $(FIX_NETLIST)
	signoff run $(FIX_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory fix1-slack FIX_SLACK_SOURCE=signoff
	$(MAKE) --no-print-directory check-own-fix1

# Own checks of the changed layout, each on its final database or netlist
FIX_CHECKS_DIR := $(FIX_BUILD)/checks
FIX_FINAL_NETLIST := $(FIX_BUILD)/6_final.v
FIX_BASE_CHAINS := $(BUILD)/reports/scan_chains_cts.txt

.PHONY: fix1-xprop fix1-scan fix1-slvt fix1-stages fix1-slice fix1-latency fix1-spares fix1-routes

fix1-xprop: $(FIX_BUILD)/6_final.odb
	$(MAKE) --no-print-directory check-xprop CHECK_NETLIST=$(FIX_FINAL_NETLIST) XPROP_DIR=$(FIX_CHECKS_DIR)/xprop \
	  XPROP_MATRIX=zero

fix1-scan: $(FIX_BUILD)/6_final.odb
	$(MAKE) --no-print-directory check-scan CHECK_NETLIST=$(FIX_FINAL_NETLIST) SCAN_CHAIN_REPORT=$(FIX_BASE_CHAINS) \
	  SCAN_DIR=$(FIX_CHECKS_DIR)/scan

fix1-slvt: $(FIX_BUILD)/6_final.odb
	$(MAKE) --no-print-directory check-slvt CHECK_DEF=$(FIX_BUILD)/6_final.def

fix1-stages: $(FIX_BUILD)/6_final.odb
	$(MAKE) --no-print-directory check-stages CHECK_DATABASE=$(FIX_BUILD)/6_final.odb \
	  STAGE_TABLE=$(FIX_BUILD)/reports/stage_balance.txt

fix1-slice: $(FIX_BUILD)/6_final.odb
	$(MAKE) --no-print-directory check-slice CHECK_NETLIST=$(FIX_FINAL_NETLIST)

# Measure the latency with the fixed RTL and bench
fix1-latency:
	$(MAKE) --no-print-directory check-latency DESIGN_JSON=$(FIX_DESIGN_JSON) LATENCY_DIR=$(FIX_CHECKS_DIR)/latency

# Count the spares with the taken ones marked used, and the free ones by kind
fix1-spares: $(FIX_BUILD)/6_final.odb
	@mkdir -p $(FIX_CHECKS_DIR)/spares
	scripts/check_spares.tcl --reach --taken $(FIX_CHANGE_LIST) $(FIX_BUILD)/6_final.odb $(SPARE_PLAN) $(FIX_BASE_CHAINS) \
	  $(FIX_CHECKS_DIR)/spares/6_final.txt

# List the nets whose wires moved, the layers they touch, and the supply unchanged
fix1-routes: $(FIX_BUILD)/6_final.odb
	python3 scripts/route_changes.py $(BUILD)/6_final.def $(FIX_BUILD)/6_final.def --changes $(FIX_CHANGE_LIST) \
	  --report $(FIX_BUILD)/reports/route_changes.txt

# Run every own check of the change, or every self-test, and count them
FIX_OWN_CHECKS := fix1-final-scope fix1-xprop fix1-scan fix1-slvt fix1-stages fix1-slice fix1-latency fix1-spares fix1-routes
FIX_OWN_SELFTESTS := fix1-scope-selftest fix1-fifth-register fix1-xprop-selftest fix1-spares-selftest fix1-bench-demos

.PHONY: check-own-fix1 check-own-fix1-selftest

check-own-fix1 check-own-fix1-selftest:
	@passed=0; \
	failed=0; \
	for step in $(if $(filter check-own-fix1,$@),$(FIX_OWN_CHECKS),$(FIX_OWN_SELFTESTS)); do \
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

# Show that the reset check fails on the changed netlist held to the identity,
# and that the spare count fails where the list names spares the change did not use
FIX_SELFTEST_DIR := $(FIX_CHECKS_DIR)/selftest

.PHONY: fix1-xprop-selftest fix1-spares-selftest fix1-fifth-register

fix1-xprop-selftest: $(FIX_BUILD)/6_final.odb
	@mkdir -p $(FIX_SELFTEST_DIR)
	@if $(MAKE) --no-print-directory check-xprop CHECK_NETLIST=$(FIX_FINAL_NETLIST) \
	  XPROP_DIR=$(FIX_SELFTEST_DIR)/xprop_identity XPROP_MATRIX=identity > $(FIX_SELFTEST_DIR)/xprop_identity.log 2>&1; then \
	    echo "fix1: the reset check passed the changed netlist against the identity"; exit 1; \
	fi; \
	grep "xprop: matrix register .* expected" $(FIX_SELFTEST_DIR)/xprop_identity/four_state/test=reset_xprop.log; \
	echo "fix1: the reset check failed the changed netlist against the identity, as it must"

fix1-spares-selftest: $(FIX_BUILD)/6_final.odb
	@mkdir -p $(FIX_SELFTEST_DIR)
	@if scripts/check_spares.tcl --taken eco/$(NAME).rehearsal.changes $(FIX_BUILD)/6_final.odb $(SPARE_PLAN) \
	  $(FIX_BASE_CHAINS) $(FIX_SELFTEST_DIR)/spares_rehearsal.txt > $(FIX_SELFTEST_DIR)/spares_rehearsal.log 2>&1; then \
	    echo "fix1: the spare count passed a list of spares that the change did not use"; exit 1; \
	fi; \
	grep "FAIL" $(FIX_SELFTEST_DIR)/spares_rehearsal.txt | head -n 4; \
	echo "fix1: the spare count failed on the rehearsal's spares, as it must"

# Build the change with a fifth register rewired, which the final scope proof must fail
FIX_FIFTH_BUILD := $(FIX_SELFTEST_DIR)/fifth_register
FIX_FIFTH_LIST := $(FIX_FIFTH_BUILD)/changes

fix1-fifth-register: $(BUILD)/6_final.odb $(BUILD)/6_final.spef
	@mkdir -p $(FIX_FIFTH_BUILD)
	cat $(FIX_CHANGE_LIST) eco/selftest/fix1/$(NAME).fifth_register.changes > $(FIX_FIFTH_LIST)
	$(LAYOUT_ENV) BUILD=$(FIX_FIFTH_BUILD) BASE_BUILD=$(BUILD) CHANGE_LIST=$(FIX_FIFTH_LIST) $(LAYOUT_RUN) \
	  $(LAYOUT_FLOW)/stages/metal_change.tcl > $(FIX_FIFTH_BUILD)/stage.log 2>&1
	@if $(MAKE) --no-print-directory fix1-final-scope FIX_SCOPE_FINAL=$(FIX_FIFTH_BUILD)/6_final.v \
	  FIX_SCOPE_FINAL_DIR=$(FIX_FIFTH_BUILD)/scope > $(FIX_FIFTH_BUILD)/scope.log 2>&1; then \
	    echo "fix1: the final scope proof passed a change of five registers"; exit 1; \
	fi; \
	tail -n 5 $(FIX_FIFTH_BUILD)/scope.log; \
	echo "fix1: the final scope proof failed on a change of five registers, as it must"

# Hand off release 1.4: the changed layout's views, with the base they sit on;
# handoff-base gives the views of the release 1.3 base. The derivative, which
# carries the change from its RTL on, hands off its own layout's views.
.PHONY: handoff handoff-base

ifneq ($(DERIVATIVE),)
handoff: final
	$(MAKE) --no-print-directory handoff-views
else
handoff: fix1
	$(MAKE) --no-print-directory handoff-views HANDOFF_BUILD=$(FIX_BUILD) HANDOFF_STAMP=$(FIX_BUILD)/stamps/6_final.stamp
	@{ echo "$(FIX_NAME): functional change 1 ($(FIX_CHANGE_LIST)) in metal and vias on the base layers of release 1.3"; \
	  echo "base DEF $(BUILD)/6_final.def sha256 $$(sha256sum < $(BUILD)/6_final.def | cut -d ' ' -f 1)"; \
	  echo "base GDS $(BUILD)/6_final.gds sha256 $$(sha256sum < $(BUILD)/6_final.gds | cut -d ' ' -f 1)"; \
	  echo "base GDS without time stamps $$(python3 scripts/gds_checksum.py $(BUILD)/6_final.gds | cut -d ' ' -f 1)"; \
	  echo "changed GDS $(FIX_BUILD)/6_final.gds sha256 $$(sha256sum < $(FIX_BUILD)/6_final.gds | cut -d ' ' -f 1)"; \
	} > $(FIX_BUILD)/handoff/base.txt
	cat $(FIX_BUILD)/handoff/base.txt
endif

handoff-base: final
	$(MAKE) --no-print-directory handoff-views

# Check the fixed design and its bench in CI; the 1.25 GHz grade runs its bench at its own period
CI_FIX_SIGNOFF_CHECKS_1125 := design,bench
CI_FIX_SIGNOFF_CHECKS_1250 := design,bench

.PHONY: ci-signoff-fix1
ci-signoff-fix1:
	signoff run $(FIX_SIGNOFF_CONFIG) --only $(CI_FIX_SIGNOFF_CHECKS_$(GRADE))

# Checksums of the base, rehearsal and change layouts: the DEF whole, and the
# GDS without the time stamps that each write puts in its headers
.PHONY: checksums
checksums:
	@mkdir -p $(FIX_BUILD)/reports
	{ sha256sum $(BUILD)/6_final.def build/$(NAME)_metal/6_final.def $(FIX_BUILD)/6_final.def; \
	  python3 scripts/gds_checksum.py $(BUILD)/6_final.gds build/$(NAME)_metal/6_final.gds $(FIX_BUILD)/6_final.gds; \
	} | tee $(FIX_BUILD)/reports/checksums.txt

# List the DRC windows that hold a changed net or a taken spare, and fail
# while one of them is drawn by neither the sign-off run nor a further seed
FIX_DRC_SEEDS_DIR := $(FIX_BUILD)/checks/drc_seeds

.PHONY: fix1-drc-windows
fix1-drc-windows: $(FIX_BUILD)/reports/route_changes.txt
	python3 scripts/change_windows.py --base $(BUILD)/6_final.def --changed $(FIX_BUILD)/6_final.def \
	  --changes $(FIX_CHANGE_LIST) --routes $(FIX_BUILD)/reports/route_changes.txt \
	  $(addprefix --drawn ,$(wildcard build/signoff/$(FIX_NAME)) $(wildcard $(FIX_DRC_SEEDS_DIR)/seed*/)) \
	  --report $(FIX_BUILD)/reports/drc_windows.txt
