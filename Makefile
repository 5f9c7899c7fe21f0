# fdeq_lane build and checks

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

TOP := fdeq_lane
N ?= 64

# Level: 1125 builds fdeq_lane at 1.125 GHz, the default; 1250 builds fdeq_lane_1250 at 1.25 GHz;
# compact builds the derivative fdeq_lane_compact, the 1.4 lane at 1.125 GHz in a shorter outline;
# sixmacro builds the derivative fdeq_lane_sixmacro, with both coefficient pages of
# a bin half in one macro, in a shorter outline still
GRADE ?= 1125
GRADE_NAMES := 1125:fdeq_lane 1250:fdeq_lane_1250 compact:fdeq_lane_compact sixmacro:fdeq_lane_sixmacro
NAME := $(patsubst $(GRADE):%,%,$(filter $(GRADE):%,$(GRADE_NAMES)))
ifeq ($(NAME),)
$(error GRADE=$(GRADE) is not a level; the levels are 1125, 1250, compact and sixmacro)
endif
DESIGN_JSON := $(if $(filter fdeq_lane,$(NAME)),design.json,designs/$(NAME).json)
BUILD := build/$(NAME)

# Each level's settings folder, and its outline, floorplan utilization and spare
# grids (with the farthest move of a group off a keep-out) from the
# specification, which the floorplan, spare and view checks hold the layout to. Both grades share the base's outline: 6:1 around the netlist at
# 52%. The derivatives keep the base's height and take the length that 60%
# gives at that height: 4,876 sites of 0.054 um for the compact, and 4,580 for
# the six-macro lane, whose netlist has two coefficient macros fewer.
LEVEL_SETTINGS_fdeq_lane := flow/fdeq_lane
LEVEL_SETTINGS_fdeq_lane_1250 := flow/fdeq_lane
LEVEL_SETTINGS_fdeq_lane_compact := flow/fdeq_lane_compact
LEVEL_SETTINGS_fdeq_lane_sixmacro := flow/fdeq_lane_sixmacro
LEVEL_DIE_fdeq_lane := 306.18 51.03
LEVEL_DIE_fdeq_lane_1250 := 306.18 51.03
LEVEL_DIE_fdeq_lane_compact := 263.304 51.03
LEVEL_DIE_fdeq_lane_sixmacro := 247.32 51.03
LEVEL_UTILIZATION_PCT_fdeq_lane := 52
LEVEL_UTILIZATION_PCT_fdeq_lane_1250 := 52
LEVEL_UTILIZATION_PCT_fdeq_lane_compact := 60
LEVEL_UTILIZATION_PCT_fdeq_lane_sixmacro := 60
LEVEL_SPARE_GRID_fdeq_lane := logic=30x3 register=15x2 move=12
LEVEL_SPARE_GRID_fdeq_lane_1250 := logic=30x3 register=15x2 move=12
LEVEL_SPARE_GRID_fdeq_lane_compact := logic=26x3 register=13x2 move=13
LEVEL_SPARE_GRID_fdeq_lane_sixmacro := logic=24x3 register=12x2 move=13
LEVEL_MACROS_fdeq_lane := 8
LEVEL_MACROS_fdeq_lane_1250 := 8
LEVEL_MACROS_fdeq_lane_compact := 8
LEVEL_MACROS_fdeq_lane_sixmacro := 6
LEVEL_SUPPLY_fdeq_lane := signoff/fdeq_lane.supply.toml
LEVEL_SUPPLY_fdeq_lane_1250 := signoff/fdeq_lane.supply.toml
LEVEL_SUPPLY_fdeq_lane_compact := signoff/fdeq_lane_compact.supply.toml
LEVEL_SUPPLY_fdeq_lane_sixmacro := signoff/fdeq_lane_sixmacro.supply.toml

LAYOUT_SETTINGS := $(LEVEL_SETTINGS_$(NAME))
LEVEL_DIE_WIDTH := $(word 1,$(LEVEL_DIE_$(NAME)))
LEVEL_DIE_HEIGHT := $(word 2,$(LEVEL_DIE_$(NAME)))
export FLOORPLAN_DIE := $(LEVEL_DIE_WIDTH)x$(LEVEL_DIE_HEIGHT)
export FLOORPLAN_UTILIZATION_PCT := $(LEVEL_UTILIZATION_PCT_$(NAME))
export SPARE_GRID := $(LEVEL_SPARE_GRID_$(NAME))
LEVEL_MACROS := $(LEVEL_MACROS_$(NAME))

# The derivatives carry functional change 1 from the start, and have no change
# of their own: their matrix resets to zero, and their own checks hold their
# floorplans. COMPACT names the derivative whose RTL is that of change 1, and
# SIXMACRO the one with a coefficient store of its own.
COMPACT := $(filter fdeq_lane_compact,$(NAME))
SIXMACRO := $(filter fdeq_lane_sixmacro,$(NAME))
DERIVATIVE := $(COMPACT)$(SIXMACRO)
ifneq ($(DERIVATIVE),)
XPROP_MATRIX ?= zero
endif

# Read the sources and the grade's clock from the design description
design_value = $(shell python3 -c "import json; print(json.load(open('$(DESIGN_JSON)'))$(1))")
design_list = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))$(1)))")

# Give every SDC reader the grade's clk_core period in ps
export CORE_PERIOD_PS := $(shell python3 -c "import json; print(round(json.load(open('$(DESIGN_JSON)'))['clocks'][0]['period_ns'] * 1000, 3))")
RTL_FILES := $(call design_list,['files'])
BENCH_TOP := $(call design_value,['bench']['top'])
BENCH_FILES := $(call design_list,['bench']['files'])
BENCH_RUNS := tb/runs.txt

SDC_FUNC := constraints/$(TOP).func.sdc
SIGNOFF_CONFIG := signoff/$(NAME).toml

# Put trial sizes beside the main netlist, which the layout reads
SIZE_SUFFIX := $(if $(filter 64,$(N)),,/n$(N))
SYNTH_DIR := $(BUILD)/synth$(SIZE_SUFFIX)
NETLIST := $(SYNTH_DIR)/$(TOP).v
NETLIST_STAMP := $(SYNTH_DIR)/netlist.stamp
EQ_DIR := $(BUILD)/eq

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include eco/fix1.mk
include eco/fix1_proof.mk
include eco/fix1_picture.mk
include eco/fix1_sources.mk
include sixmacro/sixmacro.mk

FLOORPLAN_CHECK := scripts/check_floorplan.tcl

.PHONY: synth synth-trials eq eq-synth sim cases signoff early ci ci-signoff
.PHONY: check-floorplan check-floorplan-selftest FORCE

FORCE:

# Synthesize when the sources, constraints or settings change in content
synth: $(NETLIST) $(NETLIST_STAMP)

$(SYNTH_DIR)/inputs.stamp: FORCE
	@scripts/stamp.sh $@ $(RTL_FILES) $(SDC_FUNC) $(SYNTH_TOOL_FILES) \
	    --value "N=$(N)" --value "$(notdir $(KIT_LIB_SOURCES) $(MACRO_LIBS))" --value "CORE_PERIOD_PS=$(CORE_PERIOD_PS)"

$(NETLIST): $(SYNTH_DIR)/inputs.stamp | $(SYNTH_LIBS)
	@echo "synthesis: $(TOP) with N=$(N) into $(SYNTH_DIR)"
	$(SYNTH)

$(NETLIST_STAMP): $(NETLIST) FORCE
	@scripts/stamp.sh $@ $(NETLIST)

# Synthesize the trial sizes; the six-macro store holds N = 64 at most, so there
# the trial at N = 128 must stop at elaboration with the store's message
synth-trials:
	$(MAKE) --no-print-directory synth N=32
ifeq ($(SIXMACRO),)
	$(MAKE) --no-print-directory synth N=128
else
	@if $(MAKE) --no-print-directory synth N=128; then \
	    echo "synth-trials: FAIL: N=128 synthesized, though the six-macro store holds 64 words"; \
	    exit 1; \
	fi
	grep -q "the six-macro store holds 64" $(BUILD)/synth/n128/synth.log
	@echo "synth-trials: N=128 stopped at elaboration with the store's message, as it must"
endif

# Prove the synthesized netlist equal to the RTL
eq-synth: $(EQ_DIR)/synth$(SIZE_SUFFIX)/PASS

$(EQ_DIR)/synth$(SIZE_SUFFIX)/inputs.stamp: $(NETLIST) FORCE
	@scripts/stamp.sh $@ $(NETLIST) $(RTL_FILES) $(EQ_TOOL_FILES) --value "N=$(N)"

$(EQ_DIR)/synth$(SIZE_SUFFIX)/PASS: $(EQ_DIR)/synth$(SIZE_SUFFIX)/inputs.stamp
	$(EQ) --netlist $(NETLIST) --stages $(SYNTH_DIR)/stages --work $(@D)

# Prove the placed netlist, the last of the CI flow, equal to the RTL
eq: $(EQ_DIR)/placed/PASS

$(EQ_DIR)/placed/inputs.stamp: $(PLACED_NETLIST) FORCE
	@scripts/stamp.sh $@ $(PLACED_NETLIST) $(RTL_FILES) $(EQ_TOOL_FILES) --value "N=$(N)"

$(EQ_DIR)/placed/PASS: $(EQ_DIR)/placed/inputs.stamp
	$(EQ) --netlist $(PLACED_NETLIST) --stages $(SYNTH_DIR)/stages --work $(@D)

# Run the bench in the simulator
sim:
	$(SIM_BENCH)

# Regenerate the test cases from the model
cases:
	python3 model/gen_cases.py

# Hold the placed design's constraints and taps to the limits
early: $(PLACED_DEF) $(if $(DERIVATIVE),supply-sources-built)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# Check the placed design against the floorplan and scan targets, and the check against a bad input
check-floorplan: $(PLACED_DEF)
	$(FLOORPLAN_CHECK) $(PLACED_DEF)

check-floorplan-selftest:
	$(FLOORPLAN_CHECK) --self-test

# Build to GDS from a clean checkout and run every check, then sign off the
# rehearsal and, in the grades, functional change 1 on that base;
# SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff: final $(if $(DERIVATIVE),supply-sources-built)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory check-own
	$(MAKE) --no-print-directory signoff-metal
	$(if $(DERIVATIVE),,$(MAKE) --no-print-directory signoff-fix1)

# Sign-off supply feed points, one at the middle of each M9 strap of the level's
# floorplan: supply-sources writes the committed file, supply-sources-built the
# copy that sign-off compares with it, and supply-sources-check compares them here
SUPPLY_SOURCES := $(LEVEL_SUPPLY_$(NAME))
SUPPLY_STRAPS := $(BUILD)/reports/supply_straps.txt
SUPPLY_BUILT := $(BUILD)/reports/supply.toml

.PHONY: supply-sources supply-sources-built supply-sources-check supply-sources-selftest
$(SUPPLY_STRAPS): $(BUILD)/1_floorplan.odb
	@test -f $@

supply-sources: $(SUPPLY_STRAPS)
	python3 scripts/supply_sources.py $(SUPPLY_STRAPS) --level $(basename $(basename $(notdir $(SUPPLY_SOURCES)))) \
	  --out $(SUPPLY_SOURCES)

supply-sources-built: $(SUPPLY_STRAPS)
	python3 scripts/supply_sources.py $(SUPPLY_STRAPS) --level $(basename $(basename $(notdir $(SUPPLY_SOURCES)))) \
	  --out $(SUPPLY_BUILT)

supply-sources-check: supply-sources-built
	@if cmp -s $(SUPPLY_BUILT) $(SUPPLY_SOURCES); then \
	    echo "supply sources: $(SUPPLY_SOURCES) equals the feed points of the floorplan's straps"; \
	else \
	    diff $(SUPPLY_SOURCES) $(SUPPLY_BUILT) | head -20; \
	    echo "supply sources: $(SUPPLY_SOURCES) differs from the floorplan's straps; run make supply-sources"; exit 1; \
	fi

supply-sources-selftest:
	python3 scripts/supply_sources.py --self-test --work $(CHECKS_DIR)/selftest/supply_sources

# Search the level's path for another level's outline figures: its settings,
# the stage library and stages, its sign-off configurations and the checks that
# read the outline; the self-test finds each set of figures in its own level's settings
OUTLINE_PATH_FILES = $(sort $(realpath $(wildcard $(LAYOUT_SETTINGS)/*.tcl))) $(wildcard $(LAYOUT_FLOW)/lib/*.tcl) \
  $(wildcard $(LAYOUT_FLOW)/stages/*) $(LAYOUT_FLOW)/maps.tcl $(LAYOUT_FLOW)/picture.tcl $(LAYOUT_FLOW)/unit_picture.py \
  $(wildcard signoff/$(NAME).toml signoff/$(NAME)_metal.toml signoff/$(NAME).limits.toml signoff/$(NAME).retimed.toml) \
  signoff/fdeq_lane.common.toml $(SUPPLY_SOURCES) $(DESIGN_JSON) scripts/check_floorplan.tcl scripts/check_spares.tcl \
  scripts/view_summary.py scripts/supply_sources.py scripts/strap_currents.py scripts/map_summary.py

# The six-macro derivative's path must also hold none of the compact's figures
OUTLINE_FIGURES_fdeq_lane_sixmacro := base,compact
OUTLINE_FIGURES := $(or $(OUTLINE_FIGURES_$(NAME)),base)

.PHONY: outline-figures outline-figures-selftest
outline-figures:
	python3 scripts/outline_figures.py --figures $(OUTLINE_FIGURES) $(patsubst $(CURDIR)/%,%,$(OUTLINE_PATH_FILES))

outline-figures-selftest:
	python3 scripts/outline_figures.py --figures base --self-test flow/fdeq_lane/setup.tcl
	python3 scripts/outline_figures.py --figures compact --self-test flow/fdeq_lane_compact/setup.tcl

# Show that the maps' summary fails on a missing and on an unparsed table
.PHONY: map-summary-selftest
map-summary-selftest:
	python3 scripts/map_summary.py --self-test --work $(CHECKS_DIR)/selftest/maps

# Sign off the metal-only change on the base with its frozen check
METAL_SIGNOFF_CONFIG := signoff/$(NAME)_metal.toml

.PHONY: signoff-metal
signoff-metal: metal
	signoff run $(METAL_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)

# ECO slack map of both grades and both derivatives: each stage's and control
# group's worst slack on the final layout with the last sign-off run's
# parasitics, one corner a session, against the cost that each level's
# rehearsal measured
ECO_MAP := doc/eco_slack_map.rst
ECO_MAP_RUN ?= unnamed
ECO_MAP_SPEF_DIR = build/signoff/$(NAME)/parasitics

.PHONY: eco-map eco-map-tables eco-map-selftest
eco-map-tables: $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/reports
	scripts/eco_slack_map.tcl slow $(BUILD)/6_final.odb $(ECO_MAP_SPEF_DIR)/SS.spef $(LAYOUT_SDC) $(BUILD)/reports/eco_map_slow.tsv
	scripts/eco_slack_map.tcl fast $(BUILD)/6_final.odb $(ECO_MAP_SPEF_DIR)/FF.spef $(LAYOUT_SDC) $(BUILD)/reports/eco_map_fast.tsv

eco-map:
	$(MAKE) --no-print-directory eco-map-tables GRADE=1125
	$(MAKE) --no-print-directory eco-map-tables GRADE=1250
	$(MAKE) --no-print-directory eco-map-tables GRADE=compact
	$(MAKE) --no-print-directory eco-map-tables GRADE=sixmacro
	python3 scripts/eco_slack_map.py --run $(ECO_MAP_RUN) --out $(ECO_MAP) --summary build/eco_slack_map.txt \
	    $(foreach name,fdeq_lane fdeq_lane_1250 fdeq_lane_compact fdeq_lane_sixmacro,--grade $(name)=build/$(name)/reports/eco_map_slow.tsv,build/$(name)/reports/eco_map_fast.tsv \
	    --rehearsal $(name)=build/$(name)_metal/reports/metal_change.txt)

eco-map-selftest:
	python3 scripts/eco_slack_map.py --self-test --work $(CHECKS_DIR)/selftest/eco_map

# Split the last sign-off run's power by group of cells
POWER_TABLE := build/signoff/$(NAME)/power/instances.tsv

.PHONY: report-power
report-power:
	@mkdir -p $(BUILD)/reports
	python3 scripts/power_groups.py this=$(POWER_TABLE) --report $(BUILD)/reports/power_groups.txt

# Give the current at each M9 feed point from the last sign-off run's drop analysis
STRAP_REPORT := $(BUILD)/reports/strap_currents.txt

.PHONY: report-straps report-straps-selftest
report-straps:
	@mkdir -p $(BUILD)/reports
	python3 scripts/strap_currents.py $(SIGNOFF_CONFIG) build/signoff/$(NAME)/ir --report $(STRAP_REPORT)

report-straps-selftest:
	@mkdir -p $(CHECKS_DIR)/selftest
	python3 scripts/strap_currents.py $(SIGNOFF_CONFIG) build/signoff/$(NAME)/ir --self-test \
	    --report $(CHECKS_DIR)/selftest/strap_currents.txt

# Run the CI sequence; coverage joined the checks at RTL freeze
# Both grades run their early steps; STEP@1250 runs a step for the 1.25 GHz
# grade, whose RTL is the same, so its bench runs at its own period alone.
# The compact's RTL and bench are those of change 1, so CI only places it and
# checks its layout. The six-macro derivative has a coefficient store of its
# own, so CI runs its lock, design and bench checks too, then its placement,
# equivalence, early sign-off, floorplan, spare and pin checks, and the
# self-tests of the floorplan and pin checks. The pin check reads the compact's
# placement from the steps before it. The derivative's coverage, its mutants
# and the port comparison with the compact's RTL (check-rtl-compare) take too
# long for CI and run in make signoff GRADE=sixmacro.
CI_SIGNOFF_CHECKS_1125 := lock,design,bench,coverage,mutants
CI_SIGNOFF_CHECKS_1250 := lock,design,bench
CI_SIGNOFF_CHECKS_sixmacro := lock,design,bench
CI_SIGNOFF_CHECKS ?= $(CI_SIGNOFF_CHECKS_$(GRADE))
CI_AFTER_PLACE := eq early check-floorplan check-spares-placed
CI_FIX_STEPS := ci-signoff-fix1 fix1-scope
CI_SIXMACRO_STEPS := ci-signoff place-ci $(CI_AFTER_PLACE) check-pins check-floorplan-selftest check-pins-selftest
CI_STEPS := ci-signoff place-ci $(CI_AFTER_PLACE) check-floorplan-selftest \
  ci-signoff@1250 place-ci@1250 $(addsuffix @1250,$(CI_AFTER_PLACE)) \
  fix1-sources-check $(CI_FIX_STEPS) $(addsuffix @1250,$(CI_FIX_STEPS)) \
  place-ci@compact $(addsuffix @compact,$(CI_AFTER_PLACE)) \
  $(addsuffix @sixmacro,$(CI_SIXMACRO_STEPS))

# Steps that read their level's placement, and those that also read the compact's
CI_NEEDS_PLACE := $(CI_AFTER_PLACE) check-pins check-floorplan-selftest check-pins-selftest
CI_NEEDS_COMPACT := check-pins check-pins-selftest

# The compact's RTL and bench are functional change 1's, whose design and
# bench checks CI runs above (ci-signoff-fix1), so its placement first holds its
# design description to the same sources, bench and clocks
DESIGN_REUSE_FROM := designs/fdeq_lane_fix1.json

.PHONY: design-reuse-check design-reuse-selftest
design-reuse-check:
	python3 scripts/design_reuse.py $(DESIGN_JSON) --same-as $(DESIGN_REUSE_FROM)

design-reuse-selftest:
	python3 scripts/design_reuse.py $(DESIGN_JSON) --same-as $(DESIGN_REUSE_FROM) --self-test \
	  --work $(CHECKS_DIR)/selftest/design_reuse

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS)

ci:
	@passed=0; \
	failed=0; \
	unplaced=""; \
	for step in $(CI_STEPS); do \
	    target=$${step%@*}; \
	    grade=1125; \
	    if [[ $$step == *@* ]]; then grade=$${step#*@}; fi; \
	    if [[ " $$unplaced " == *" $$grade "* ]] && [[ " $(CI_NEEDS_PLACE) " == *" $$target "* ]]; then \
	        echo "ci: $$step FAILED, since the placement of grade $$grade failed"; \
	        failed=$$((failed + 1)); \
	        continue; \
	    fi; \
	    if [[ " $$unplaced " == *" compact "* ]] && [[ " $(CI_NEEDS_COMPACT) " == *" $$target "* ]]; then \
	        echo "ci: $$step FAILED, since the placement of grade compact failed"; \
	        failed=$$((failed + 1)); \
	        continue; \
	    fi; \
	    echo "ci: $$step"; \
	    if MAKE="$(MAKE)" scripts/ci_step.sh $$target $$grade; then \
	        echo "ci: $$step passed"; \
	        passed=$$((passed + 1)); \
	    else \
	        echo "ci: $$step FAILED"; \
	        failed=$$((failed + 1)); \
	        if [ $$target = place-ci ]; then unplaced="$$unplaced $$grade"; fi; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
