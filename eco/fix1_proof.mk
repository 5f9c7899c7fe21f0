# Scope of functional change 1

# Registers whose next state the change alters, and the expectation that the proofs are given
FIX_SCOPE_REGISTERS := $(foreach register,$(FIX_REGISTERS),u_cfg_core.$(register)[10])
FIX_SCOPE_EXPECT := $(foreach register,$(FIX_SCOPE_REGISTERS),--expect '$(register)')

# Self-test faults: a matrix bit that the change leaves alone, and one of the four
FIX_SCOPE_EXTRA := u_cfg_core.m01[10]
FIX_SCOPE_MISSING := $(lastword $(FIX_SCOPE_REGISTERS))

FIX_SCOPE_DIR ?= $(FIX_CHECKS_DIR)/scope/synth
FIX_SCOPE_FINAL ?= $(FIX_FINAL_NETLIST)
FIX_SCOPE_FINAL_DIR ?= $(FIX_CHECKS_DIR)/scope/final
FIX_SCOPE_SELFTEST_DIR ?= $(FIX_CHECKS_DIR)/selftest/scope

.PHONY: fix1-scope fix1-final-scope fix1-scope-selftest

# Prove that the base and fixed synthesis netlists differ at the four registers alone
fix1-scope: $(FIX_SCOPE_DIR)/PASS

$(FIX_SCOPE_DIR)/inputs.stamp: $(NETLIST) $(FIX_NETLIST) FORCE
	@scripts/stamp.sh $@ $(NETLIST) $(FIX_NETLIST) $(CHANGE_EQ_TOOL_FILES) eco/fix1_proof.mk

$(FIX_SCOPE_DIR)/PASS: $(FIX_SCOPE_DIR)/inputs.stamp
	$(CHANGE_EQ) --reference $(NETLIST) --changed $(FIX_NETLIST) --work $(@D) $(FIX_SCOPE_EXPECT)

# Prove the same of the changed final netlist against the base final netlist
# The scan links are left out, as in eq-final, because the change leaves the chains alone and check-scan covers them.
fix1-final-scope: $(FIX_SCOPE_FINAL_DIR)/PASS

$(FIX_SCOPE_FINAL_DIR)/inputs.stamp: $(FINAL_NETLIST) $(FIX_SCOPE_FINAL) FORCE
	@scripts/stamp.sh $@ $(FINAL_NETLIST) $(FIX_SCOPE_FINAL) $(CHANGE_EQ_TOOL_FILES) eco/fix1_proof.mk

$(FIX_SCOPE_FINAL_DIR)/PASS: $(FIX_SCOPE_FINAL_DIR)/inputs.stamp
	$(CHANGE_EQ) $(CHANGE_EQ_SCAN) --reference $(FINAL_NETLIST) --changed $(FIX_SCOPE_FINAL) --work $(@D) \
	  $(FIX_SCOPE_EXPECT)

# Change a fifth register and restore one of the four in copies of the fixed netlist, which must each fail
fix1-scope-selftest: $(NETLIST) $(FIX_NETLIST)
	$(CHANGE_EQ) --reference $(NETLIST) --changed $(FIX_NETLIST) --work $(FIX_SCOPE_SELFTEST_DIR)/extra \
	  $(FIX_SCOPE_EXPECT) --self-test extra --fault-register '$(FIX_SCOPE_EXTRA)'
	$(CHANGE_EQ) --reference $(NETLIST) --changed $(FIX_NETLIST) --work $(FIX_SCOPE_SELFTEST_DIR)/missing \
	  $(FIX_SCOPE_EXPECT) --self-test missing --fault-register '$(FIX_SCOPE_MISSING)'
