# ============================================================================
# verify.mk
# Verification checks beside the sign-off bench
# ============================================================================

include tools/four_state.mk
include tools/bench.mk

FOUR_STATE       ?= build/four_state
FOUR_STATE_SEED  ?= 1
FOUR_STATE_CASE  ?=
FOUR_STATE_BAD   := tests/cases/four_state/wcb_mc_arbiter.sv

# The top's RTL from design.json, with the sensor's bench model in place of
# its port view. A case file replaces the RTL unit of the same name.
DESIGN_RTL       := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FOUR_STATE_MODELS := models/tsense_env_pkg.sv models/thermal_sensor.sv \
                     models/fakeregfile_128x64.sv models/fakeram_32x46.sv

# $(call four_state_sources,CASE)
four_state_sources = $(filter-out rtl/thermal_sensor.sv $(if $(1),rtl/$(notdir $(1))),$(DESIGN_RTL)) \
                     $(1) $(FOUR_STATE_MODELS) scripts/four_state.sv

.PHONY: four-state four-state-bad-case

# ============================================================================
# Four-state check
# ============================================================================

four-state:
	mkdir -p $(FOUR_STATE)
	printf '%s\n' $(call four_state_sources,$(FOUR_STATE_CASE)) -f tb/kit.f > $(FOUR_STATE)/sources.f
	$(call run_four_state,wcb_four_state,$(FOUR_STATE)/sources.f,$(FOUR_STATE)/four_state.log,$(FOUR_STATE_SEED)) \
	  || { grep -m 20 'four_state' $(FOUR_STATE)/four_state.log; tail -5 $(FOUR_STATE)/four_state.log; exit 1; }
	grep -q '^FOUR-STATE PASS' $(FOUR_STATE)/four_state.log
	grep 'cycles checked' $(FOUR_STATE)/four_state.log

# A copy of the controller arbiter whose mc_req_valid has no reset must fail
four-state-bad-case:
	if $(MAKE) --no-print-directory four-state FOUR_STATE=$(FOUR_STATE)/bad_case \
	  FOUR_STATE_CASE=$(FOUR_STATE_BAD) > /dev/null 2>&1; then \
	  echo "four-state check passed $(FOUR_STATE_BAD)"; exit 1; fi
	grep -m 3 'unknown control output.* mc_req_valid' $(FOUR_STATE)/bad_case/four_state.log

# ============================================================================
# Bench bad case
# ============================================================================

BENCH_CASE     ?= build/bench_case
BENCH_CASE_RTL := tests/cases/victim_skip/wcb_evict.sv

.PHONY: bench-victim-case

# The bench built with a victim choice that passes over the third way of the
# pseudo-LRU order must fail its deadlock run. It is compiled without
# optimization, because its single run takes seconds while the optimized
# compile of the bench model took nine minutes.
bench-victim-case:
	mkdir -p $(BENCH_CASE)
	grep -v '^-v\|tb/wcb_tb_proofs.sv\|tb/wcb_tb_reset_bypass.sv' tb/bench.f | sed 's#^rtl/wcb_evict.sv$$#$(BENCH_CASE_RTL)#' > $(BENCH_CASE)/files.f
	grep -q '$(BENCH_CASE_RTL)' $(BENCH_CASE)/files.f
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir $(BENCH_CASE)/obj --binary --top-module wcb_tb -o bench \
	  --x-initial unique --x-assign unique -j $(TOOL_THREADS) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  -Irtl -Imodels -Itb -f $(BENCH_CASE)/files.f \
	  $$(sed 's/^-v /-v /' tb/kit.f | envsubst) > $(BENCH_CASE)/build.log 2>&1 \
	  || { tail -20 $(BENCH_CASE)/build.log; exit 1; }
	$(BENCH_CASE)/obj/bench +test=deadlock +period_ns=0.7407 > $(BENCH_CASE)/run.log 2>&1 || true
	@if grep -q 'BENCH PASS' $(BENCH_CASE)/run.log || ! grep -q 'BENCH FAIL' $(BENCH_CASE)/run.log; then \
	  echo "bench-victim-case: no failure on $(BENCH_CASE_RTL)"; tail -5 $(BENCH_CASE)/run.log; exit 1; \
	fi
	@grep -m 2 'eligible line\|fill reads' $(BENCH_CASE)/run.log
	@echo "bench-victim-case: rejected as expected"

# ============================================================================
# Test mode bench run
# ============================================================================

BENCH_TEST_MODE     ?= build/bench_test_mode
BENCH_TEST_MODE_RUN := +test=test_mode +period_ns=0.7407
BENCH_TEST_MODE_BAD := tests/cases/reset_bypass/wcb_reset_mux.sv

# Four bank resets and three spine resets carry the bypass assertions
RESET_BYPASS_CHECKS := 7

.PHONY: bench-test-mode bench-test-mode-case

# The bench with the reset bypass assertions bound in. Every bypassed reset
# must have been checked in some cycle of test mode.
bench-test-mode:
	mkdir -p $(BENCH_TEST_MODE)
	cat tb/bench.f tb/kit.f > $(BENCH_TEST_MODE)/files.f
	$(call run_bench,$(BENCH_TEST_MODE)/files.f,$(BENCH_TEST_MODE)/run.log,$(BENCH_TEST_MODE_RUN)) \
	  || { grep -m 10 'ERROR' $(BENCH_TEST_MODE)/run.log; tail -5 $(BENCH_TEST_MODE)/run.log; exit 1; }
	grep -q '^BENCH PASS' $(BENCH_TEST_MODE)/run.log
	test $$(grep -c 'wcb_tb_reset_bypass: .* checked in [1-9][0-9]* cycles of test mode' \
	  $(BENCH_TEST_MODE)/run.log) -eq $(RESET_BYPASS_CHECKS)
	grep 'test mode' $(BENCH_TEST_MODE)/run.log

# With the bypass select held on the synchronizers, the assertions must
# fire for the banks and for the spine's core reset.
bench-test-mode-case:
	mkdir -p $(BENCH_TEST_MODE)/bad_case
	sed 's#^rtl/wcb_reset_mux.sv$$#$(BENCH_TEST_MODE_BAD)#' tb/bench.f > $(BENCH_TEST_MODE)/bad_case/files.f
	grep -q '$(BENCH_TEST_MODE_BAD)' $(BENCH_TEST_MODE)/bad_case/files.f
	cat tb/kit.f >> $(BENCH_TEST_MODE)/bad_case/files.f
	@if $(call run_bench,$(BENCH_TEST_MODE)/bad_case/files.f,$(BENCH_TEST_MODE)/bad_case/run.log,$(BENCH_TEST_MODE_RUN)); then \
	  echo "bench-test-mode-case: no failure on $(BENCH_TEST_MODE_BAD)"; exit 1; \
	fi
	@for bank in 0 1 2 3; do \
	  grep -m 1 "reset bypass of .*u_bank$$bank.u_bank_reset_check" $(BENCH_TEST_MODE)/bad_case/run.log || exit 1; \
	done
	@grep -m 1 'reset bypass of .*u_core_reset_check' $(BENCH_TEST_MODE)/bad_case/run.log
	@echo "bench-test-mode-case: rejected as expected"

# ============================================================================
# Core reset as register port data
# ============================================================================

# The reg_clk flops whose data a fall of rst_n reaches in func mode, on the
# synthesized top. Only the core-alive synchronizer's second stage and the
# flop behind it may be listed.
RESET_DATA      ?= build/reset_data
RESET_DATA_BAD  := tests/cases/reset_data/wcb_reset.sv

.PHONY: reset-data reset-data-bad-case

# $(call run_reset_data,NETLIST,FOLDER)
define run_reset_data
mkdir -p $(2) && RESET_DATA_NETLIST=$(1) RESET_DATA_REPORT=$(2)/reset_data.rpt \
	  RESET_DATA_BANK_VIEW=$(TOP_BANK_VIEWS)/wcb_bank_slow.lib \
	  RESET_DATA_SENSOR_VIEW=$(TOP_SENSOR_VIEWS)/thermal_sensor_ss.lib \
	  sta -no_init -no_splash -threads 1 -exit scripts/reset_data.tcl > $(2)/session.log 2>&1
endef

reset-data: $(TOP)/synth.v
	$(call run_reset_data,$<,$(RESET_DATA)) || { cat $(RESET_DATA)/reset_data.rpt; exit 1; }
	cat $(RESET_DATA)/reset_data.rpt

# The top synthesized with the reset unit whose front end takes the
# synchronizer's output straight, which must fail on the front end flops.
reset-data-bad-case: private SYNTH_MACRO_LIBS := $(TOP_BANK_VIEWS)/wcb_bank_slow.lib \
                                                $(TOP_SENSOR_VIEWS)/thermal_sensor_ss.lib
reset-data-bad-case:
	$(call run_synthesis,wcb_top,$(patsubst rtl/wcb_reset.sv,$(RESET_DATA_BAD),$(TOP_RTL)),$(TOP_SDC),$(RESET_DATA)/bad_case,$(RESET_DATA)/bad_case/synth.log)
	@if $(call run_reset_data,$(RESET_DATA)/bad_case/synth.v,$(RESET_DATA)/bad_case); then \
	  echo "reset-data-bad-case: accepted $(RESET_DATA_BAD), expected a failure"; exit 1; \
	fi
	@grep -m 3 '^FAIL rst_n reaches the data input of u_reg_port\.' $(RESET_DATA)/bad_case/reset_data.rpt \
	  || { cat $(RESET_DATA)/bad_case/reset_data.rpt; exit 1; }
	@grep '^result' $(RESET_DATA)/bad_case/reset_data.rpt
	@echo "reset-data-bad-case: rejected as expected"

# ============================================================================
# Bank reset release bench
# ============================================================================

# The extra bench of the bank's sign-off, run alone on the RTL and on two
# bad inputs: a bank whose synchronizer has one stage, which must fail at
# the second edge, and a reset mux that never selects the bypass, which must
# fail in test mode.
BANK_RESET_BENCH ?= build/bank_reset_bench
.PHONY: bank-reset-bench bank-reset-bench-cases

$(BANK_RESET_BENCH)/files.f: designs/wcb_bank.json tb/kit.f
	mkdir -p $(BANK_RESET_BENCH)
	{ cat tb/kit.f; python3 -c 'import json; print("\n".join(json.load(open("designs/wcb_bank.json"))["files"]))'; \
	  echo models/fakeregfile_128x64.sv; echo models/fakeram_32x46.sv; echo tb/wcb_bank_reset_tb.sv; } > $@

bank-reset-bench: $(BANK_RESET_BENCH)/files.f
	for seed in 1 2 3; do \
	  $(SIM_TOOL) sim -f $< --top wcb_bank_reset_tb --seed $$seed --threads $(TOOL_THREADS) +seed=$$seed \
	    > $(BANK_RESET_BENCH)/seed$$seed.log 2>&1 || { grep -m 5 ERROR $(BANK_RESET_BENCH)/seed$$seed.log; exit 1; }; \
	  tail -1 $(BANK_RESET_BENCH)/seed$$seed.log | grep -qx 'BENCH PASS' || exit 1; \
	  grep 'releases checked' $(BANK_RESET_BENCH)/seed$$seed.log; \
	done

# $(call bank_reset_case,NAME,BAD_FILE,UNIT,EXPECTED)
define bank_reset_case
	mkdir -p $(BANK_RESET_BENCH)/$(1)
	sed 's#^$(3)$$#$(2)#' $< > $(BANK_RESET_BENCH)/$(1)/files.f
	grep -qx '$(2)' $(BANK_RESET_BENCH)/$(1)/files.f
	@if $(SIM_TOOL) sim -f $(BANK_RESET_BENCH)/$(1)/files.f --top wcb_bank_reset_tb --seed 1 --threads $(TOOL_THREADS) +seed=1 \
	     > $(BANK_RESET_BENCH)/$(1)/run.log 2>&1 && tail -1 $(BANK_RESET_BENCH)/$(1)/run.log | grep -qx 'BENCH PASS'; then \
	  echo "bank-reset-bench-cases: no failure with $(2)"; exit 1; \
	fi
	@grep -m 1 -F -- '$(4)' $(BANK_RESET_BENCH)/$(1)/run.log \
	  || { echo "bank-reset-bench-cases: $(2) failed without '$(4)'"; tail -3 $(BANK_RESET_BENCH)/$(1)/run.log; exit 1; }
endef

bank-reset-bench-cases: $(BANK_RESET_BENCH)/files.f
	$(call bank_reset_case,one_stage,tests/cases/mutants/bank_12/wcb_bank.sv,rtl/wcb_bank.sv,at edge 2 after the release)
	$(call bank_reset_case,no_bypass,$(BENCH_TEST_MODE_BAD),rtl/wcb_reset_mux.sv,test mode: rq_out_op)
	@echo "bank-reset-bench-cases: rejected as expected"

# ============================================================================
# Mutant proofs
# ============================================================================

# Each job is NAME:TEMPLATE:MUTANT, where the mutant file replaces the RTL
# unit of its name in a copy of the template. The bank's reset properties
# and the tracker's lookup links are proved first, because the tag and merge
# proofs assume them.
MUTANT_PROOFS    ?= build/mutant_proofs
MUTANT_FORMAL    := tests/cases/mutants/formal
MUTANT_PROOF_JOBS := top_23:sensor_if:tests/cases/mutants/top_23/wcb_clock_mux.sv \
                     top_101:tag:tests/cases/mutants/top_101/wcb_tag.sv
MUTANT_PROOF_SLOW := bank_107:merge:tests/cases/mutants/bank_107/wcb_merge.sv
MUTANT_PROOF_BAD  := clock_mux_lost:sensor_if:tests/cases/mutants/clock_mux_lost/wcb_clock_mux.sv \
                     bank_95:tag:tests/cases/mutants/bank_95/wcb_tag.sv
MERGE_PROOF_BAD   := tests/cases/mutants/merge_read_lost/wcb_merge.sv
TRACKER_LINKS_BAD := tests/cases/mutants/tracker_read_way/wcb_tracker.sv

.PHONY: mutant-proofs mutant-proofs-slow mutant-proofs-bad-case

# $(call run_mutant_proofs,JOBS)
define run_mutant_proofs
for job in $(1); do \
	  IFS=: read -r name template mutant <<< "$$job"; \
	  sed "s#@MUTANT@#$$mutant#" $(MUTANT_FORMAL)/$$template.sby > $(MUTANT_PROOFS)/$$name.sby; \
	  timeout 1200 sby -f -d $(MUTANT_PROOFS)/$$name $(MUTANT_PROOFS)/$$name.sby > $(MUTANT_PROOFS)/$$name.log 2>&1 \
	    || { tail -5 $(MUTANT_PROOFS)/$$name.log; exit 1; }; \
	  grep -q 'DONE (PASS' $(MUTANT_PROOFS)/$$name.log || exit 1; \
	  echo "$$name: proved"; \
	done
endef

# Only a proof counts: a counterexample, an error or a time-out fails.
mutant-proofs:
	mkdir -p $(MUTANT_PROOFS)
	sby -f -d $(MUTANT_PROOFS)/bank_reset $(MUTANT_FORMAL)/bank_reset.sby > $(MUTANT_PROOFS)/bank_reset.log 2>&1 \
	  || { tail -5 $(MUTANT_PROOFS)/bank_reset.log; exit 1; }
	grep -q 'DONE (PASS' $(MUTANT_PROOFS)/bank_reset.log
	@echo "bank_reset: proved"
	sby -f -d $(MUTANT_PROOFS)/tracker_links $(MUTANT_FORMAL)/tracker_links.sby > $(MUTANT_PROOFS)/tracker_links.log 2>&1 \
	  || { tail -5 $(MUTANT_PROOFS)/tracker_links.log; exit 1; }
	grep -q 'DONE (PASS' $(MUTANT_PROOFS)/tracker_links.log
	@echo "tracker_links: proved"
	@$(call run_mutant_proofs,$(MUTANT_PROOF_JOBS))

# The merge proof takes 8 to 12 minutes, so it stays out of the CI
# schedule. It assumes the tracker's lookup links of mutant-proofs.
mutant-proofs-slow:
	mkdir -p $(MUTANT_PROOFS)
	@$(call run_mutant_proofs,$(MUTANT_PROOF_SLOW))

# Mutants that do change an output must end in a counterexample, and so
# must the lookup links of a tracker whose read way is the free way. The
# merge miter with a lookup read that is never issued is run as a bounded
# check from reset, because its induction step alone would end undecided.
mutant-proofs-bad-case:
	mkdir -p $(MUTANT_PROOFS)
	sed 's#^rtl/wcb_tracker.sv$$#wcb_tracker.sv $(TRACKER_LINKS_BAD)#' $(MUTANT_FORMAL)/tracker_links.sby > $(MUTANT_PROOFS)/tracker_read_way.sby
	grep -q '$(TRACKER_LINKS_BAD)' $(MUTANT_PROOFS)/tracker_read_way.sby
	@if sby -f -d $(MUTANT_PROOFS)/tracker_read_way $(MUTANT_PROOFS)/tracker_read_way.sby > $(MUTANT_PROOFS)/tracker_read_way.log 2>&1; then \
	  echo "tracker_read_way: proved, expected a counterexample"; exit 1; \
	fi
	@grep -q 'DONE (FAIL' $(MUTANT_PROOFS)/tracker_read_way.log || { tail -5 $(MUTANT_PROOFS)/tracker_read_way.log; exit 1; }
	@grep -m 1 'failed assertion' $(MUTANT_PROOFS)/tracker_read_way.log
	@echo "tracker_read_way: counterexample as expected"
	sed -e 's#@MUTANT@#$(MERGE_PROOF_BAD)#' -e 's#^mode prove#mode bmc#' -e 's#^depth 2#depth 8#' \
	  $(MUTANT_FORMAL)/merge.sby > $(MUTANT_PROOFS)/merge_read_lost.sby
	grep -q '^mode bmc' $(MUTANT_PROOFS)/merge_read_lost.sby
	@if sby -f -d $(MUTANT_PROOFS)/merge_read_lost $(MUTANT_PROOFS)/merge_read_lost.sby > $(MUTANT_PROOFS)/merge_read_lost.log 2>&1; then \
	  echo "merge_read_lost: no counterexample in 8 steps"; exit 1; \
	fi
	@grep -q 'DONE (FAIL' $(MUTANT_PROOFS)/merge_read_lost.log || { tail -5 $(MUTANT_PROOFS)/merge_read_lost.log; exit 1; }
	@grep -m 1 'failed assertion' $(MUTANT_PROOFS)/merge_read_lost.log
	@echo "merge_read_lost: counterexample as expected"
	@for job in $(MUTANT_PROOF_BAD); do \
	  IFS=: read -r name template mutant <<< "$$job"; \
	  sed "s#@MUTANT@#$$mutant#" $(MUTANT_FORMAL)/$$template.sby > $(MUTANT_PROOFS)/$$name.sby; \
	  if timeout 1200 sby -f -d $(MUTANT_PROOFS)/$$name $(MUTANT_PROOFS)/$$name.sby > $(MUTANT_PROOFS)/$$name.log 2>&1; then \
	    echo "$$name: proved, expected a counterexample"; exit 1; \
	  fi; \
	  grep -q 'DONE (FAIL' $(MUTANT_PROOFS)/$$name.log || { tail -5 $(MUTANT_PROOFS)/$$name.log; exit 1; }; \
	  grep -m 1 'failed assertion' $(MUTANT_PROOFS)/$$name.log; \
	  echo "$$name: counterexample as expected"; \
	done

# ============================================================================
# Mutant port traces
# ============================================================================

# The bench runs of the sign-off, each with a copy of a mutant in place of
# its RTL unit, must give port traces equal to the RTL's. The copy replaces
# the unit in every bank. Jobs are NAME:MUTANT; the random start jobs run
# from a random state of each seed, against the RTL from the same state.
MUTANT_TRACES       ?= build/mutant_traces
MUTANT_TRACE_RUNS   := $(shell python3 -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
MUTANT_TRACE_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
MUTANT_TRACE_JOBS   := bank_0:tests/cases/mutants/bank_0/wcb_bank.sv \
                       bank_12:tests/cases/mutants/bank_12/wcb_bank.sv \
                       bank_107:tests/cases/mutants/bank_107/wcb_merge.sv
MUTANT_TRACE_RANDOM := top_90:tests/cases/mutants/top_90/wcb_tag.sv
MUTANT_TRACE_SEEDS  := 1 2 3
MUTANT_TRACE_BAD    := top_100:tests/cases/mutants/top_100/wcb_bank_chain.sv
MASKED_WRITE_BAD    := tests/cases/mutants/masked_write/wcb_merge.sv
READ_WRITE_CASE     := tests/cases/mutants/bank_107_checked/wcb_merge.sv

# $(call trace_files,FOLDER,MUTANT)
define trace_files
mkdir -p $(1); \
	  if test -n "$(2)"; then sed "s#^rtl/$$(basename $(2))\$$#$(2)#" tb/bench.f > $(1)/files.f; else cp tb/bench.f $(1)/files.f; fi; \
	  test -z "$(2)" || grep -q "^$(2)$$" $(1)/files.f; \
	  { echo tb/wcb_tb_trace.sv; cat tb/kit.f; } >> $(1)/files.f
endef

# $(call trace_run,FOLDER,RUN,SEED), SEED empty for the bench's own start
define trace_run
$(if $(3),$(call run_bench_random_start,$(1)/files.f,$(1)/$(2)$(3).log,+test=$(2) +period_ns=$(MUTANT_TRACE_PERIOD),$(3)),$(call run_bench,$(1)/files.f,$(1)/$(2).log,+test=$(2) +period_ns=$(MUTANT_TRACE_PERIOD))) \
	    || { grep -m 5 'ERROR\|BENCH' $(1)/$(2)$(3).log; exit 1; }; \
	  grep -q '^BENCH PASS' $(1)/$(2)$(3).log; \
	  grep '^TRACE' $(1)/$(2)$(3).log > $(1)/$(2)$(3).trace
endef

.PHONY: mutant-traces mutant-traces-case

mutant-traces:
	@$(call trace_files,$(MUTANT_TRACES)/rtl,)
	@for run in $(MUTANT_TRACE_RUNS); do \
	  $(call trace_run,$(MUTANT_TRACES)/rtl,$$run,); \
	  for seed in $(MUTANT_TRACE_SEEDS); do $(call trace_run,$(MUTANT_TRACES)/rtl,$$run,$$seed); done; \
	done
	@grep -h 'wcb_tb_masked_write' $(MUTANT_TRACES)/rtl/*.log | awk '{writes += $$4; stale += $$6; corrected += $$16} END {print "masked writes: " writes " checked, " stale " words without a valid nibble differ outside the mask, " corrected " unwritten words presented corrected"}'
	@for job in $(MUTANT_TRACE_JOBS); do \
	  IFS=: read -r name mutant <<< "$$job"; \
	  $(call trace_files,$(MUTANT_TRACES)/$$name,$$mutant); \
	  for run in $(MUTANT_TRACE_RUNS); do \
	    $(call trace_run,$(MUTANT_TRACES)/$$name,$$run,); \
	    cmp -s $(MUTANT_TRACES)/rtl/$$run.trace $(MUTANT_TRACES)/$$name/$$run.trace \
	      || { echo "$$name: port trace of $$run differs"; exit 1; }; \
	  done; \
	  echo "$$name: port traces of $(words $(MUTANT_TRACE_RUNS)) runs equal to the RTL's"; \
	done
	@for job in $(MUTANT_TRACE_RANDOM); do \
	  IFS=: read -r name mutant <<< "$$job"; \
	  $(call trace_files,$(MUTANT_TRACES)/$$name,$$mutant); \
	  for run in $(MUTANT_TRACE_RUNS); do for seed in $(MUTANT_TRACE_SEEDS); do \
	    $(call trace_run,$(MUTANT_TRACES)/$$name,$$run,$$seed); \
	    cmp -s $(MUTANT_TRACES)/rtl/$$run$$seed.trace $(MUTANT_TRACES)/$$name/$$run$$seed.trace \
	      || { echo "$$name: port trace of $$run from random state $$seed differs"; exit 1; }; \
	  done; done; \
	  echo "$$name: port traces of $(words $(MUTANT_TRACE_RUNS)) runs from $(words $(MUTANT_TRACE_SEEDS)) random states equal to the RTL's"; \
	done

# A mutant that moves controller requests must give another trace in at
# least one run, and a merge unit that inverts its write data outside the
# mask must fail the masked write check. Bank mutant 107 with the merge
# unit's own assertion kept must fail it, because it reads a line in the
# cycle that the line is written. It needs the RTL traces of mutant-traces.
mutant-traces-case:
	@IFS=: read -r name mutant <<< "$(MUTANT_TRACE_BAD)"; \
	$(call trace_files,$(MUTANT_TRACES)/$$name,$$mutant); \
	differ=0; \
	for run in $(MUTANT_TRACE_RUNS); do \
	  test -s $(MUTANT_TRACES)/rtl/$$run.trace || { echo "no RTL trace of $$run"; exit 1; }; \
	  $(call trace_run,$(MUTANT_TRACES)/$$name,$$run,); \
	  cmp -s $(MUTANT_TRACES)/rtl/$$run.trace $(MUTANT_TRACES)/$$name/$$run.trace || differ=$$((differ + 1)); \
	done; \
	test $$differ -gt 0 || { echo "mutant-traces-case: $$name gives the RTL's traces"; exit 1; }; \
	echo "mutant-traces-case: $$name differs in $$differ of $(words $(MUTANT_TRACE_RUNS)) runs, as expected"
	@$(call trace_files,$(MUTANT_TRACES)/masked_write,$(MASKED_WRITE_BAD))
	@if $(call run_bench,$(MUTANT_TRACES)/masked_write/files.f,$(MUTANT_TRACES)/masked_write/run.log,+test=workload +period_ns=$(MUTANT_TRACE_PERIOD)); then \
	  echo "mutant-traces-case: no failure on $(MASKED_WRITE_BAD)"; exit 1; \
	fi
	@grep -m 1 'masked write of' $(MUTANT_TRACES)/masked_write/run.log
	@echo "mutant-traces-case: masked write check failed as expected"
	@$(call trace_files,$(MUTANT_TRACES)/read_write,$(READ_WRITE_CASE))
	@if $(call run_bench,$(MUTANT_TRACES)/read_write/files.f,$(MUTANT_TRACES)/read_write/run.log,+test=workload +period_ns=$(MUTANT_TRACE_PERIOD)); then \
	  echo "mutant-traces-case: no failure on $(READ_WRITE_CASE)"; exit 1; \
	fi
	@grep -m 1 'wcb_merge.sv:[0-9]*: .*assertion failed' $(MUTANT_TRACES)/read_write/run.log
	@echo "mutant-traces-case: read of a line in its write cycle caught as expected"
