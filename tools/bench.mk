# ============================================================================
# bench.mk
# Simulator command of the bench runs
# ============================================================================

# $(call run_bench,FILE_LIST,LOG,PLUSARGS)
run_bench = $(SIM_TOOL) sim -f $(1) --top wcb_tb --seed 1 --threads $(TOOL_THREADS) $(3) > $(2) 2>&1

# The same from a random state of the design, seeded by the fourth argument
# $(call run_bench_random_start,FILE_LIST,LOG,PLUSARGS,SEED)
run_bench_random_start = $(SIM_TOOL) sim -f $(1) --top wcb_tb --seed 1 --threads $(TOOL_THREADS) \
                         --two-state=random:$(4) --two-state-module wcb_top $(3) > $(2) 2>&1
