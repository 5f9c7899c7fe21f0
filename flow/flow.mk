# Layout flow

LAYOUT_DESIGN := fdeq_lane
LAYOUT_FLOW := flow
LAYOUT_SDC ?= constraints/$(LAYOUT_DESIGN).func.sdc
OPENROAD ?= openroad

# The router needs -exit to end with a failing status on a script error
LAYOUT_RUN = $(PNR) $(if $(filter -exit,$(PNR)),,-exit)
LAYOUT_ENV = FLOW_DIR=$(LAYOUT_FLOW) DESIGN=$(LAYOUT_DESIGN) NETLIST=$(NETLIST) \
  BUILD=$(BUILD) THREADS=$(THREADS) SDC=$(LAYOUT_SDC)

LAYOUT_COMMON := $(wildcard $(LAYOUT_FLOW)/lib/*.tcl) $(LAYOUT_FLOW)/$(LAYOUT_DESIGN)/setup.tcl
LAYOUT_FLOORPLAN := $(LAYOUT_FLOW)/stages/floorplan.tcl \
  $(LAYOUT_FLOW)/$(LAYOUT_DESIGN)/floorplan.tcl $(LAYOUT_FLOW)/$(LAYOUT_DESIGN)/pdn.tcl
LAYOUT_GLOBAL := $(LAYOUT_FLOW)/stages/global_place.tcl $(LAYOUT_FLOW)/$(LAYOUT_DESIGN)/global_place.tcl
LAYOUT_PLACE := $(LAYOUT_FLOW)/stages/place.tcl $(LAYOUT_FLOW)/$(LAYOUT_DESIGN)/place.tcl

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

$(BUILD)/1_floorplan.odb: $(NETLIST) $(LAYOUT_COMMON) $(LAYOUT_FLOORPLAN)
	$(call layout_step,1_floorplan,$(LAYOUT_ENV) $(LAYOUT_RUN) $(LAYOUT_FLOW)/stages/floorplan.tcl)

$(BUILD)/2_1_global.odb: $(BUILD)/1_floorplan.odb $(LAYOUT_SDC) $(LAYOUT_GLOBAL)
	$(call layout_step,2_1_global,$(LAYOUT_ENV) $(LAYOUT_RUN) $(LAYOUT_FLOW)/stages/global_place.tcl)

$(BUILD)/2_place.odb: $(BUILD)/2_1_global.odb $(LAYOUT_PLACE)
	$(call layout_step,2_place,$(LAYOUT_ENV) $(LAYOUT_RUN) $(LAYOUT_FLOW)/stages/place.tcl)

# CI stops after global placement and checks constraints, macros and supplies
place-ci: $(BUILD)/2_1_global.odb
	$(call layout_step,2_1_checks,$(LAYOUT_ENV) $(LAYOUT_RUN) $(LAYOUT_FLOW)/stages/ci_checks.tcl)

# Give the later checks the layout and netlist of global placement
PLACED_DEF := $(BUILD)/2_1_global.def
PLACED_NETLIST := $(BUILD)/2_1_global.v

$(BUILD)/2_1_global.def $(BUILD)/2_1_global.v: $(BUILD)/2_1_global.odb
	@test -f $@

# The floorplan check starts the router on itself with these
export LAYOUT_ROUTER = $(LAYOUT_RUN)
export LAYOUT_FLOW LAYOUT_DESIGN
export LAYOUT_PLACED_DEF = $(PLACED_DEF)

layout-picture: $(BUILD)/2_place.png

$(BUILD)/%.png: $(BUILD)/%.odb $(LAYOUT_FLOW)/picture.tcl
	$(call layout_step,$*_picture,QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) PICTURE_DEF=$(BUILD)/$*.def PICTURE_PNG=$@ $(OPENROAD) -exit -no_splash $(LAYOUT_FLOW)/picture.tcl)
