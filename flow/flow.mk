# Layout flow

LAYOUT_DESIGN := fdeq_lane
LAYOUT_FLOW := flow
LAYOUT_SDC ?= constraints/$(LAYOUT_DESIGN).func.sdc
OPENROAD ?= openroad

# The router needs -exit to end with a failing status on a script error
LAYOUT_RUN = $(PNR) $(if $(filter -exit,$(PNR)),,-exit)
LAYOUT_ENV = FLOW_DIR=$(LAYOUT_FLOW) DESIGN=$(LAYOUT_DESIGN) SETTINGS_DIR=$(LAYOUT_SETTINGS) NETLIST=$(NETLIST) \
  BUILD=$(BUILD) THREADS=$(THREADS) SDC=$(LAYOUT_SDC) GRADE=$(GRADE) GRADE_NAME=$(NAME)

LAYOUT_COMMON := $(wildcard $(LAYOUT_FLOW)/lib/*.tcl) $(LAYOUT_SETTINGS)/setup.tcl
LAYOUT_FLOORPLAN := $(LAYOUT_FLOW)/stages/floorplan.tcl \
  $(LAYOUT_SETTINGS)/floorplan.tcl $(LAYOUT_SETTINGS)/pdn.tcl
LAYOUT_GLOBAL := $(LAYOUT_FLOW)/stages/global_place.tcl $(LAYOUT_SETTINGS)/global_place.tcl
LAYOUT_PLACE := $(LAYOUT_FLOW)/stages/place.tcl $(LAYOUT_SETTINGS)/place.tcl $(LAYOUT_SETTINGS)/place_estimates.tcl

# Run one step with its log in $(BUILD)/logs, and fail with it
define layout_step
	@mkdir -p $(BUILD)/logs
	@echo "layout: $(1), log in $(BUILD)/logs/$(1).log"
	@{ $(2) < /dev/null 2>&1; echo $$? > $(BUILD)/logs/$(1).status; } | tee $(BUILD)/logs/$(1).log
	@exit $$(cat $(BUILD)/logs/$(1).status)
endef

.PHONY: floorplan global place place-ci layout-picture

floorplan: $(BUILD)/1_floorplan.odb
global: $(BUILD)/2_1_global.odb
place: $(BUILD)/2_place.odb

# Redo a stage when the content of its inputs changes, not their dates: each
# stage's stamp covers its scripts and the stamp of the stage before it
STAMPS := $(BUILD)/stamps

$(STAMPS)/1_floorplan.stamp: $(NETLIST_STAMP) FORCE
	@scripts/stamp.sh $@ $(NETLIST_STAMP) $(LAYOUT_COMMON) $(LAYOUT_FLOORPLAN) \
	    --value "GRADE=$(GRADE) CORE_PERIOD_PS=$(CORE_PERIOD_PS)"

$(STAMPS)/2_1_global.stamp: $(STAMPS)/1_floorplan.stamp FORCE
	@scripts/stamp.sh $@ $< $(LAYOUT_SDC) $(LAYOUT_GLOBAL)

$(STAMPS)/2_place.stamp: $(STAMPS)/2_1_global.stamp FORCE
	@scripts/stamp.sh $@ $< $(LAYOUT_PLACE)

$(BUILD)/1_floorplan.odb: $(STAMPS)/1_floorplan.stamp
	$(call layout_step,1_floorplan,$(LAYOUT_ENV) $(LAYOUT_RUN) $(LAYOUT_FLOW)/stages/floorplan.tcl)

$(BUILD)/2_1_global.odb: $(STAMPS)/2_1_global.stamp $(BUILD)/1_floorplan.odb
	$(call layout_step,2_1_global,$(LAYOUT_ENV) $(LAYOUT_RUN) $(LAYOUT_FLOW)/stages/global_place.tcl)

$(BUILD)/2_place.odb: $(STAMPS)/2_place.stamp $(BUILD)/2_1_global.odb
	$(call layout_step,2_place,$(LAYOUT_ENV) $(LAYOUT_RUN) $(LAYOUT_FLOW)/stages/place.tcl)

# CI stops after global placement and checks constraints, macros and supplies;
# the derivative first holds its design description to the one CI checked
place-ci: $(if $(COMPACT),design-reuse-check) $(BUILD)/2_1_global.odb
	$(call layout_step,2_1_checks,$(LAYOUT_ENV) $(LAYOUT_RUN) $(LAYOUT_FLOW)/stages/ci_checks.tcl)

# Give the later checks the layout and netlist of global placement
PLACED_DEF := $(BUILD)/2_1_global.def
PLACED_NETLIST := $(BUILD)/2_1_global.v

$(BUILD)/2_1_global.def $(BUILD)/2_1_global.v: $(BUILD)/2_1_global.odb
	@test -f $@

# The floorplan check starts the router on itself with these
export LAYOUT_ROUTER = $(LAYOUT_RUN)
export LAYOUT_FLOW LAYOUT_DESIGN LAYOUT_SETTINGS
export LAYOUT_PLACED_DEF = $(PLACED_DEF)

layout-picture: $(BUILD)/2_place.png

# Maps of a placed stage for judging a floorplan before routing: placement
# density, global route congestion and the static drop estimate, with a summary
MAP_STAGE ?= 2_place
MAP_PREFIX := $(BUILD)/maps/$(MAP_STAGE)

.PHONY: maps
maps: $(MAP_PREFIX)_summary.txt

$(MAP_PREFIX)_summary.txt: $(BUILD)/$(MAP_STAGE).odb $(LAYOUT_FLOW)/maps.tcl scripts/map_summary.py
	$(call layout_step,$(MAP_STAGE)_maps,QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) MAP_DEF=$(BUILD)/$(MAP_STAGE).def \
	  MAP_PREFIX=$(MAP_PREFIX) $(OPENROAD) -exit -no_splash $(LAYOUT_FLOW)/maps.tcl)
	python3 scripts/map_summary.py $(MAP_PREFIX) --def $(BUILD)/$(MAP_STAGE).def --macros $(LEVEL_MACROS) --report $@

$(BUILD)/%.png: $(BUILD)/%.odb
	$(call layout_step,$*_picture,QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) PICTURE_DEF=$(BUILD)/$*.def PICTURE_PNG=$@ $(OPENROAD) -exit -no_splash $(LAYOUT_FLOW)/picture.tcl)

# Clock tree, routing, ECO and final stages

# The clock tree reads the last placement step, the register clones
PRE_CTS_STAGE ?= 2_2_clone
BACKEND_ENV = $(LAYOUT_ENV) PRE_CTS_STAGE=$(PRE_CTS_STAGE)
BACKEND_LIBRARY := $(LAYOUT_FLOW)/lib/kit.tcl $(LAYOUT_FLOW)/lib/stage.tcl $(LAYOUT_FLOW)/lib/corners.tcl \
  $(LAYOUT_SETTINGS)/setup.tcl
LAYOUT_CTS := $(LAYOUT_FLOW)/stages/cts.tcl $(LAYOUT_SETTINGS)/cts.tcl $(LAYOUT_FLOW)/lib/clock_tree.tcl \
  $(LAYOUT_FLOW)/lib/ports.tcl
LAYOUT_ROUTE := $(LAYOUT_FLOW)/stages/route.tcl $(LAYOUT_SETTINGS)/route.tcl $(LAYOUT_FLOW)/lib/clock_tree.tcl
LAYOUT_ECO := $(LAYOUT_FLOW)/stages/eco.tcl $(LAYOUT_SETTINGS)/eco.tcl
LAYOUT_FINAL := $(LAYOUT_FLOW)/stages/final.tcl $(LAYOUT_SETTINGS)/final.tcl \
  $(LAYOUT_FLOW)/lib/clock_tree.tcl

.PHONY: cts route eco final handoff

cts: $(BUILD)/3_cts.odb
route: $(BUILD)/4_route.odb
eco: $(BUILD)/5_eco.odb
final: $(BUILD)/6_final.odb $(BUILD)/6_final.gds $(BUILD)/6_final.png $(BUILD)/6_final_small.png \
  $(BUILD)/6_final_units.png

$(STAMPS)/3_cts.stamp: $(STAMPS)/$(PRE_CTS_STAGE).stamp FORCE
	@scripts/stamp.sh $@ $< $(LAYOUT_SDC) $(BACKEND_LIBRARY) $(LAYOUT_CTS) --value "PRE_CTS_STAGE=$(PRE_CTS_STAGE)"

$(STAMPS)/4_route.stamp: $(STAMPS)/3_cts.stamp FORCE
	@scripts/stamp.sh $@ $< $(LAYOUT_ROUTE)

$(STAMPS)/5_eco.stamp: $(STAMPS)/4_route.stamp FORCE
	@scripts/stamp.sh $@ $< $(LAYOUT_ECO)

$(STAMPS)/6_final.stamp: $(STAMPS)/5_eco.stamp FORCE
	@scripts/stamp.sh $@ $< $(LAYOUT_FINAL) $(LAYOUT_FLOW)/stages/gds.py $(LAYOUT_FLOW)/picture.tcl \
  $(LAYOUT_FLOW)/unit_picture.py

$(BUILD)/3_cts.odb: $(STAMPS)/3_cts.stamp $(BUILD)/$(PRE_CTS_STAGE).odb
	$(call layout_step,3_cts,$(BACKEND_ENV) $(LAYOUT_RUN) $(LAYOUT_FLOW)/stages/cts.tcl)

$(BUILD)/4_route.odb: $(STAMPS)/4_route.stamp $(BUILD)/3_cts.odb
	$(call layout_step,4_route,$(BACKEND_ENV) $(LAYOUT_RUN) $(LAYOUT_FLOW)/stages/route.tcl)

$(BUILD)/5_eco.odb: $(STAMPS)/5_eco.stamp $(BUILD)/4_route.odb
	$(call layout_step,5_eco,$(BACKEND_ENV) $(LAYOUT_RUN) $(LAYOUT_FLOW)/stages/eco.tcl)

$(BUILD)/6_final.odb: $(STAMPS)/6_final.stamp $(BUILD)/5_eco.odb
	$(call layout_step,6_final,$(BACKEND_ENV) $(LAYOUT_RUN) $(LAYOUT_FLOW)/stages/final.tcl)

$(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef: $(BUILD)/6_final.odb
	@test -f $@

# Merge the kit's cell layouts into the routed design; the register files have
# no layout and stay empty cells of their own name
KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_TECHNOLOGY := $(KIT_PLATFORM)/KLayout/asap7.lyt
KIT_LEFS := $(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef $(KIT_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_PLATFORM)/lef/fakeregfile_32x46.lef \
  $(KIT_PLATFORM)/lef/fakeregfile_64x64.lef
KIT_CELL_GDS := $(KIT_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_EMPTY_CELLS := fakeregfile_.*

$(BUILD)/6_final.gds: $(BUILD)/6_final.def
	$(call layout_step,6_final_gds,klayout -zz -r $(LAYOUT_FLOW)/stages/gds.py -rd def_file=$(BUILD)/6_final.def \
	  -rd gds_file=$@ -rd top=$(LAYOUT_DESIGN) -rd technology=$(KIT_TECHNOLOGY) -rd "lef_files=$(KIT_LEFS)" \
	  -rd "cell_gds_files=$(KIT_CELL_GDS)" -rd "allow_empty=$(GDS_EMPTY_CELLS)")

# Draw a small picture of the final layout for the README
$(BUILD)/6_final_small.png: $(BUILD)/6_final.odb
	$(call layout_step,6_final_small_picture,QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) PICTURE_DEF=$(BUILD)/6_final.def \
	  PICTURE_PNG=$@ PICTURE_WIDTH=800 $(OPENROAD) -exit -no_splash $(LAYOUT_FLOW)/picture.tcl)

# Draw the final layout with its macros named and its cells coloured by unit
$(BUILD)/6_final_units.png: $(BUILD)/6_final.odb $(BUILD)/6_final.def
	$(call layout_step,6_final_units_picture,klayout -zz -r $(LAYOUT_FLOW)/unit_picture.py \
	  -rd def_file=$(BUILD)/6_final.def -rd png_file=$@ -rd "lef_files=$(KIT_LEFS)" -rd width=1600 -rd macros=$(LEVEL_MACROS))

# Crossing paths between the two clocks, each corner in a session of its own
.PHONY: report-crossings
report-crossings: $(BUILD)/6_final.odb $(BUILD)/6_final.spef
	$(call layout_step,crossings_slow,$(LAYOUT_ENV) CROSSING_CORNER=slow $(LAYOUT_RUN) $(LAYOUT_FLOW)/stages/crossings.tcl)
	$(call layout_step,crossings_fast,$(LAYOUT_ENV) CROSSING_CORNER=fast $(LAYOUT_RUN) $(LAYOUT_FLOW)/stages/crossings.tcl)

# Hold buffers of the final layout by stage and endpoint class
.PHONY: report-hold
report-hold: $(BUILD)/6_final.odb $(BUILD)/6_final.spef
	$(call layout_step,hold_buffers,$(LAYOUT_ENV) $(LAYOUT_RUN) $(LAYOUT_FLOW)/stages/hold_buffers.tcl)

# Hand-off views: each Liberty model comes from a session with its corner
# alone, and from the SDC without set_driving_cell, which names the slow library.
# HANDOFF_BUILD names the layout that leaves the project, and HANDOFF_STAMP its stage stamp.
HANDOFF_BUILD ?= $(BUILD)
HANDOFF_STAMP ?= $(STAMPS)/6_final.stamp
HANDOFF := $(HANDOFF_BUILD)/handoff
HANDOFF_SDC := $(HANDOFF_BUILD)/views.sdc
LAYOUT_VIEWS := $(LAYOUT_FLOW)/stages/views.tcl

# The clock arrival at each port's own registers, per corner, for the summary
PORT_CLOCKS := $(HANDOFF_BUILD)/reports/port_clocks

# Run one view step with its log beside the layout it reads
define view_step
	@mkdir -p $(HANDOFF_BUILD)/logs
	@echo "layout: $(1), log in $(HANDOFF_BUILD)/logs/$(1).log"
	@{ $(2) < /dev/null 2>&1; echo $$? > $(HANDOFF_BUILD)/logs/$(1).status; } | tee $(HANDOFF_BUILD)/logs/$(1).log
	@exit $$(cat $(HANDOFF_BUILD)/logs/$(1).status)
endef

.PHONY: handoff-views
handoff-views: $(HANDOFF)/$(LAYOUT_DESIGN).gds $(HANDOFF)/$(LAYOUT_DESIGN).lef $(HANDOFF)/$(LAYOUT_DESIGN)_ss.lib \
  $(HANDOFF)/$(LAYOUT_DESIGN)_ff.lib $(HANDOFF)/$(LAYOUT_DESIGN).spef $(HANDOFF)/$(LAYOUT_DESIGN).v \
  $(HANDOFF)/$(LAYOUT_DESIGN).func.sdc $(HANDOFF)/$(LAYOUT_DESIGN).shift.sdc $(PORT_CLOCKS)_ss.tsv $(PORT_CLOCKS)_ff.tsv
	@ls -l $(HANDOFF)
	python3 scripts/view_summary.py $(VIEW_SUMMARY_ARGS) $(VIEW_PORT_ARGS) --lef $(HANDOFF)/$(LAYOUT_DESIGN).lef \
	  --report $(HANDOFF_BUILD)/reports/views.txt

# Read the LEF and Liberty as the top will, with the level's outline and period
VIEW_SUMMARY_ARGS = --lib SS=$(HANDOFF)/$(LAYOUT_DESIGN)_ss.lib --lib FF=$(HANDOFF)/$(LAYOUT_DESIGN)_ff.lib \
  --core-period-ps $(CORE_PERIOD_PS) --width $(LEVEL_DIE_WIDTH) --height $(LEVEL_DIE_HEIGHT) $(VIEW_CONDITIONS)

# Read each arc at the top's conditions: the specification's 4 fF on every port, the
# 60 ps slew limit at ASAP7 clock pins, and the input slew of a BUFx2_ASAP7_75t_L driver.
# That slew is the kit's rise transition into 5 fF (4 fF and the port pin) from a 40 ps input.
VIEW_CONDITIONS = --load-ff 4 --clock-transition-ps 60 --input-transition-ps SS=34 --input-transition-ps FF=17
VIEW_PORT_ARGS = --ports SS=$(PORT_CLOCKS)_ss.tsv --ports FF=$(PORT_CLOCKS)_ff.tsv
VIEW_SELFTEST := $(BUILD)/checks/selftest/views

# Show that the view summary fails on an outline that is not the frozen one, and on a
# table that gives the output registers their clock one clk_core period early. A clock
# at the clock port alone is no test, since at 888.89 ps the outputs meet their budget
# even from there.
.PHONY: check-views-selftest
check-views-selftest: handoff-views
	@mkdir -p $(VIEW_SELFTEST)
	sed 's/SIZE $(LEVEL_DIE_WIDTH) BY $(LEVEL_DIE_HEIGHT)/SIZE $(LEVEL_DIE_WIDTH) BY 52.02/' $(HANDOFF)/$(LAYOUT_DESIGN).lef \
	  > $(VIEW_SELFTEST)/wrong_outline.lef
	@if cmp -s $(HANDOFF)/$(LAYOUT_DESIGN).lef $(VIEW_SELFTEST)/wrong_outline.lef; then \
	    echo "views: the LEF does not give the outline $(LEVEL_DIE_WIDTH) by $(LEVEL_DIE_HEIGHT) um to break"; exit 1; \
	fi
	@if python3 scripts/view_summary.py $(VIEW_SUMMARY_ARGS) $(VIEW_PORT_ARGS) --lef $(VIEW_SELFTEST)/wrong_outline.lef \
	  --report $(VIEW_SELFTEST)/views.txt; then \
	    echo "views: the summary passed a LEF with the wrong outline"; exit 1; \
	else \
	    echo "views: the summary failed on the wrong outline, as it must"; \
	fi
	awk -F '\t' -v OFS='\t' -v period=$(CORE_PERIOD_PS) '/^out_/ {$$4 -= period; $$5 -= period; $$6 -= period} {print}' \
	  $(PORT_CLOCKS)_ss.tsv > $(VIEW_SELFTEST)/port_clocks_early_ss.tsv
	@if python3 scripts/view_summary.py $(VIEW_SUMMARY_ARGS) --ports SS=$(VIEW_SELFTEST)/port_clocks_early_ss.tsv \
	  --ports FF=$(PORT_CLOCKS)_ff.tsv --lef $(HANDOFF)/$(LAYOUT_DESIGN).lef --report $(VIEW_SELFTEST)/port_clocks.txt; then \
	    echo "views: the summary passed output registers clocked a period early"; exit 1; \
	elif ! grep -q "^PROBLEM SS: clock to output .* at out_.* from the clock at its own port registers exceeds" \
	  $(VIEW_SELFTEST)/port_clocks.txt; then \
	    echo "views: the summary failed on the doctored table, but not on the clock to output of out_*"; exit 1; \
	else \
	    echo "views: the summary failed on output registers clocked a period early, as it must"; \
	fi

$(HANDOFF)/$(LAYOUT_DESIGN).gds: $(HANDOFF_BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(LAYOUT_DESIGN).spef: $(HANDOFF_BUILD)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(LAYOUT_DESIGN).v: $(HANDOFF_BUILD)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

# Write the grade's period into the SDC that leaves the project
GRADE_SDC = sed 's/^set core_period 888.89$$/set core_period $(CORE_PERIOD_PS)/'

$(HANDOFF)/$(LAYOUT_DESIGN).%.sdc: constraints/$(LAYOUT_DESIGN).%.sdc FORCE
	@mkdir -p $(@D)
	$(GRADE_SDC) $< > $@.part
	cmp -s $@.part $@ && rm $@.part || mv $@.part $@

$(HANDOFF_SDC): $(LAYOUT_SDC) FORCE
	grep -v set_driving_cell $< | $(GRADE_SDC) > $@.part
	cmp -s $@.part $@ && rm $@.part || mv $@.part $@

$(HANDOFF_BUILD)/stamps/views.stamp: $(HANDOFF_STAMP) FORCE
	@scripts/stamp.sh $@ $< $(LAYOUT_VIEWS) $(LAYOUT_SDC)

$(HANDOFF)/$(LAYOUT_DESIGN).lef: $(HANDOFF_BUILD)/stamps/views.stamp $(HANDOFF_BUILD)/6_final.odb
	@mkdir -p $(@D)
	$(call view_step,views_lef,$(LAYOUT_ENV) BUILD=$(HANDOFF_BUILD) VIEW=lef VIEW_FILE=$@ $(LAYOUT_RUN) $(LAYOUT_VIEWS))

$(HANDOFF)/$(LAYOUT_DESIGN)_ss.lib: $(HANDOFF_BUILD)/stamps/views.stamp $(HANDOFF_BUILD)/6_final.odb $(HANDOFF_BUILD)/6_final.spef $(HANDOFF_SDC)
	@mkdir -p $(@D)
	$(call view_step,views_ss,$(LAYOUT_ENV) BUILD=$(HANDOFF_BUILD) SDC=$(HANDOFF_SDC) VIEW=liberty VIEW_CORNER=slow VIEW_FILE=$@ \
	  $(LAYOUT_RUN) $(LAYOUT_VIEWS))

$(HANDOFF)/$(LAYOUT_DESIGN)_ff.lib: $(HANDOFF_BUILD)/stamps/views.stamp $(HANDOFF_BUILD)/6_final.odb $(HANDOFF_BUILD)/6_final.spef $(HANDOFF_SDC)
	@mkdir -p $(@D)
	$(call view_step,views_ff,$(LAYOUT_ENV) BUILD=$(HANDOFF_BUILD) SDC=$(HANDOFF_SDC) VIEW=liberty VIEW_CORNER=fast VIEW_FILE=$@ \
	  $(LAYOUT_RUN) $(LAYOUT_VIEWS))

# Tabulate the clock at each port's own registers, each corner alone as its Liberty model is
$(PORT_CLOCKS)_ss.tsv: $(HANDOFF_BUILD)/stamps/views.stamp $(HANDOFF_BUILD)/6_final.odb $(HANDOFF_BUILD)/6_final.spef $(HANDOFF_SDC)
	@mkdir -p $(@D)
	$(call view_step,views_ports_ss,$(LAYOUT_ENV) BUILD=$(HANDOFF_BUILD) SDC=$(HANDOFF_SDC) VIEW=ports VIEW_CORNER=slow VIEW_FILE=$@ \
	  $(LAYOUT_RUN) $(LAYOUT_VIEWS))

$(PORT_CLOCKS)_ff.tsv: $(HANDOFF_BUILD)/stamps/views.stamp $(HANDOFF_BUILD)/6_final.odb $(HANDOFF_BUILD)/6_final.spef $(HANDOFF_SDC)
	@mkdir -p $(@D)
	$(call view_step,views_ports_ff,$(LAYOUT_ENV) BUILD=$(HANDOFF_BUILD) SDC=$(HANDOFF_SDC) VIEW=ports VIEW_CORNER=fast VIEW_FILE=$@ \
	  $(LAYOUT_RUN) $(LAYOUT_VIEWS))

# Readings of the final layout: scan links, each repair stage's hold estimate
# against sign-off's, and the east band's units; they read the fast corner's
# parasitics of the last sign-off run, so run them after `make signoff`
READING_SPEF ?= build/signoff/$(NAME)/parasitics/FF.spef
READING_RUN = $(LAYOUT_ENV) READING_SPEF=$(READING_SPEF) $(LAYOUT_RUN) $(LAYOUT_FLOW)/stages/readings.tcl

.PHONY: readings
readings: $(BUILD)/6_final.odb
	@test -f $(READING_SPEF) || { echo "readings: no sign-off parasitics in $(READING_SPEF); run make signoff first"; exit 1; }
	$(call layout_step,readings_scan,READING=scan $(READING_RUN))
	$(call layout_step,readings_correlation,READING=correlation $(READING_RUN))
	$(call layout_step,readings_units,READING=units $(READING_RUN))

# Setup readings of a layout at the grade's period: READING_STAGE names the
# database, READING_SPEF_DIR optionally a sign-off run's parasitics folder, and
# READING_REPAIR=1 adds the trials of LVT sizing and SLVT moves
READING_STAGE ?= 2_1_global
READING_LABEL ?= $(READING_STAGE)
READING_SPEF_DIR ?=
READING_REPAIR ?= 0
GRADE_READING_RUN = $(LAYOUT_ENV) READING_STAGE=$(READING_STAGE) READING_LABEL=$(READING_LABEL) \
  READING_SPEF_DIR=$(READING_SPEF_DIR) READING_REPAIR=$(READING_REPAIR) $(LAYOUT_RUN) $(LAYOUT_FLOW)/stages/grade_readings.tcl

.PHONY: grade-readings
grade-readings:
	@test -f $(BUILD)/$(READING_STAGE).odb || { echo "readings: $(BUILD)/$(READING_STAGE).odb is missing"; exit 1; }
	$(call layout_step,grade_readings_$(READING_LABEL),$(GRADE_READING_RUN))

# Metal-only change: a change list in eco/ applied to the grade's routed final
# database, in a build folder of its own, with the base left as it is
CHANGE_LIST ?= eco/$(NAME).rehearsal.changes
METAL_BUILD := build/$(NAME)_metal
METAL_ENV = $(LAYOUT_ENV) BUILD=$(METAL_BUILD) BASE_BUILD=$(BUILD) CHANGE_LIST=$(CHANGE_LIST)
LAYOUT_METAL := $(LAYOUT_FLOW)/stages/metal_change.tcl $(CHANGE_LIST)

.PHONY: metal
metal: $(METAL_BUILD)/6_final.odb $(METAL_BUILD)/6_final.gds $(METAL_BUILD)/reports/route_changes.txt

$(METAL_BUILD)/stamps/6_final.stamp: $(STAMPS)/6_final.stamp FORCE
	@scripts/stamp.sh $@ $< $(LAYOUT_SDC) $(BACKEND_LIBRARY) $(LAYOUT_METAL) --value "CHANGE_LIST=$(CHANGE_LIST)"

# Run one step of the change with its log in $(METAL_BUILD)/logs
define metal_step
	@mkdir -p $(METAL_BUILD)/logs
	@echo "layout: $(1), log in $(METAL_BUILD)/logs/$(1).log"
	@{ $(2) < /dev/null 2>&1; echo $$? > $(METAL_BUILD)/logs/$(1).status; } | tee $(METAL_BUILD)/logs/$(1).log
	@exit $$(cat $(METAL_BUILD)/logs/$(1).status)
endef

$(METAL_BUILD)/6_final.odb: $(METAL_BUILD)/stamps/6_final.stamp $(BUILD)/6_final.odb $(BUILD)/6_final.spef
	$(call metal_step,6_metal_change,$(METAL_ENV) $(LAYOUT_RUN) $(LAYOUT_FLOW)/stages/metal_change.tcl)

$(METAL_BUILD)/6_final.def $(METAL_BUILD)/6_final.v: $(METAL_BUILD)/6_final.odb
	@test -f $@

$(METAL_BUILD)/6_final.gds: $(METAL_BUILD)/6_final.def
	$(call metal_step,6_metal_gds,klayout -zz -r $(LAYOUT_FLOW)/stages/gds.py -rd def_file=$(METAL_BUILD)/6_final.def \
	  -rd gds_file=$@ -rd top=$(LAYOUT_DESIGN) -rd technology=$(KIT_TECHNOLOGY) -rd "lef_files=$(KIT_LEFS)" \
	  -rd "cell_gds_files=$(KIT_CELL_GDS)" -rd "allow_empty=$(GDS_EMPTY_CELLS)")

# List the nets whose wires the change moved, and the layers of those wires
$(METAL_BUILD)/reports/route_changes.txt: $(BUILD)/6_final.def $(METAL_BUILD)/6_final.def scripts/route_changes.py
	python3 scripts/route_changes.py $(BUILD)/6_final.def $(METAL_BUILD)/6_final.def --changes $(CHANGE_LIST) --report $@

# Show that the change stage refuses a cell that is no spare, a missing name and
# a spare that no line takes, and that the route comparison fails on a changed supply
METAL_SELFTEST = $(CHECKS_DIR)/selftest/metal
METAL_BAD_LISTS := $(wildcard eco/selftest/*.changes)

.PHONY: metal-selftest
metal-selftest: $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(METAL_BUILD)/6_final.def
	@mkdir -p $(METAL_SELFTEST)
	@for list in $(METAL_BAD_LISTS); do \
	    case=$$(basename $$list .changes); \
	    echo "metal self-test: $$case"; \
	    if $(LAYOUT_ENV) BUILD=$(METAL_SELFTEST)/$$case BASE_BUILD=$(BUILD) CHANGE_LIST=$$list $(LAYOUT_RUN) \
	      $(LAYOUT_FLOW)/stages/metal_change.tcl > $(METAL_SELFTEST)/$$case.log 2>&1; then \
	        echo "metal self-test: $$case was taken, which the stage must refuse"; exit 1; \
	    fi; \
	    grep -m 1 "metal: " $(METAL_SELFTEST)/$$case.log | tail -n 1; \
	    grep -m 1 -E "^(Error|\[ERROR)" $(METAL_SELFTEST)/$$case.log; \
	done
	python3 scripts/route_changes.py $(BUILD)/6_final.def $(METAL_BUILD)/6_final.def --changes $(CHANGE_LIST) \
	  --report $(METAL_SELFTEST)/route_changes.txt --self-test
