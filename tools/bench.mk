# ============================================================================
# bench.mk
# Simulator command of the bench runs
# ============================================================================

# $(call run_bench,FILE_LIST,LOG,PLUSARGS)
run_bench = $(SIM_TOOL) sim -f $(1) --top wcb_tb --seed 1 --threads $(TOOL_THREADS) $(3) > $(2) 2>&1
