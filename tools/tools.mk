# Tool commands

THREADS ?= 8

# Slow-corner LVT libraries, unpacked into the build folder, and the macros' typical views
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LIB_GROUPS := INVBUF AO OA SEQ SIMPLE
KIT_LIB_SOURCES := $(foreach group,$(KIT_LIB_GROUPS),$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_LVT_SS_nldm_*.lib*))
SYNTH_LIB_DIR := $(BUILD)/synth/lib
SYNTH_LIBS := $(addprefix $(SYNTH_LIB_DIR)/,$(notdir $(KIT_LIB_SOURCES:.gz=)))
MACRO_LIBS := $(KIT_LIB_DIR)/fakeregfile_32x46.lib $(KIT_LIB_DIR)/fakeregfile_64x64.lib

$(SYNTH_LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.part
	mv $@.part $@

$(SYNTH_LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# Synthesis: gatesyn with the project's script; a failed SDC command is only a warning there, so the log is searched
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_TOOL_FILES := $(SYNTH_SCRIPT) tools/tools.mk
SYNTH = rm -rf $(SYNTH_DIR)/stages && \
	gatesyn $(SYNTH_SCRIPT) top $(TOP) out $(SYNTH_DIR) n $(N) threads $(THREADS) \
	libs "$(SYNTH_LIBS)" macro_libs "$(MACRO_LIBS)" rtl "$(RTL_FILES)" sdc $(SDC_FUNC) \
	2>&1 | tee $(SYNTH_DIR)/synth.log && \
	! grep -n "SDC-002" $(SYNTH_DIR)/synth.log

# Equivalence: eqcheck on a copy of the netlist, against a reference that gatesyn writes from the RTL
EQ_TOOL_FILES := tools/equivalence.py tools/tools.mk
EQ = python3 tools/equivalence.py --top $(TOP) --parameter N=$(N) --rtl $(RTL_FILES) \
	$(addprefix --macro-lib ,$(MACRO_LIBS)) --clock clk_core --clock clk_cfg \
	--hold scan_en=0 --remove-port scan_out --threads $(THREADS) --wall $(EQ_WALL)
EQ_WALL ?= 1800

# Cloned against uncloned netlist: Yosys and ABC, since eqcheck gave no answer on this step
CLONE_EQ_TOOL_FILES := tools/clone_equivalence.py tools/equivalence.py tools/tools.mk models/ICGx1_ASAP7_75t_L.v
CLONE_EQ = python3 tools/clone_equivalence.py --top $(TOP) $(addprefix --macro-lib ,$(MACRO_LIBS)) \
	--model models/ICGx1_ASAP7_75t_L.v --threads 4 --limit $(CLONE_EQ_WALL)
CLONE_EQ_WALL ?= 1200

# Final against cloned netlist: eqcheck register by register, with the scan links left out
FINAL_EQ_TOOL_FILES := tools/final_equivalence.py tools/clone_equivalence.py tools/equivalence.py tools/tools.mk
FINAL_EQ = python3 tools/final_equivalence.py --top $(TOP) $(addprefix --macro-lib ,$(MACRO_LIBS)) \
	--clock clk_core --clock clk_cfg --hold scan_en=0 --remove-port scan_out --threads 4 --wall $(FINAL_EQ_WALL)
FINAL_EQ_WALL ?= 1200

# Scope of a functional change: eqcheck sweeps every point of two netlists, then proves all but the expected registers
CHANGE_EQ_TOOL_FILES := tools/change_equivalence.py tools/final_equivalence.py tools/clone_equivalence.py \
	tools/equivalence.py tools/tools.mk
CHANGE_EQ = python3 tools/change_equivalence.py --top $(TOP) $(addprefix --macro-lib ,$(MACRO_LIBS)) \
	--clock clk_core --clock clk_cfg --threads 4 --wall $(CHANGE_EQ_WALL)
CHANGE_EQ_WALL ?= 600
# Final netlists only: scan links left out, as in the final check
CHANGE_EQ_SCAN := --hold scan_en=0 --remove-port scan_out

# Router: laypnr takes OpenROAD's command line and Tcl
PNR := laypnr -no_init -no_splash -threads $(THREADS) -exit

include tools/sim.mk

# Print each tool's version, and fail where one is missing
.PHONY: tools-check
tools-check:
	gatesyn --version
	laypnr --version
	poppy --version
	eqcheck --version
	verilator --version
	openroad -version
	yosys -V
	yosys-abc -q version
	signoff help > /dev/null
