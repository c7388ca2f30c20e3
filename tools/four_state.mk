# ============================================================================
# four_state.mk
# Simulator command of the four-state check
# ============================================================================

# $(call run_four_state,TOP,FILE_LIST,LOG,SEED)
# Registers and memories start unknown, which is the simulator's default.
define run_four_state
	mkdir -p $(dir $(3))
	$(SIM_TOOL) sim -f $(2) --top $(1) --seed $(4) --threads $(TOOL_THREADS) +seed=$(4) > $(3) 2>&1
endef
