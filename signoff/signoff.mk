# ============================================================================
# signoff.mk
# Bench, sign-off and continuous integration targets
# ============================================================================

LEVELS         := wcb_bank wcb_top
CI_OUT         := build/ci
CI_RESULTS     := $(CI_OUT)/results.txt

# Checks that need only the sources
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: bench bench-bank bench-top early-bank early-top signoff signoff-bank signoff-top \
        release release-bank release-top \
        ci ci-summary layout-result-cases top-bump-check top-bump-check-case

# ============================================================================
# Bench on RTL
# ============================================================================

bench: bench-top bench-bank

bench-top:
	signoff run signoff/wcb_top.toml --only lock,design,bench --out build/signoff_bench_top

bench-bank:
	signoff run signoff/wcb_bank.toml --only lock,design,bench --out build/signoff_bench_bank

# ============================================================================
# Early checks on the placed layouts
# ============================================================================

early-bank: bank-place
	signoff run signoff/wcb_bank.toml --early $(BANK)/place.def --out build/signoff_early_bank

early-top: top-place
	signoff run signoff/wcb_top.toml --early $(TOP)/place.def --out build/signoff_early_top

# ============================================================================
# Whole sign-off, one level at a time
# ============================================================================

# Each level is built from its sources to GDS, judged by the sign-off
# command, and then by the project's own checks of the routed layout. The
# verdict of the sign-off command does not stop the project's checks, but
# the target fails if either failed.
SIGNOFF_OUT    := build/signoff

signoff: signoff-bank signoff-top

signoff-bank: bank
	status=0; \
	signoff run signoff/wcb_bank.toml -D bank=$(BANK) --out $(SIGNOFF_OUT)/wcb_bank || status=1; \
	$(MAKE) --no-print-directory bank-scan-shift bank-clock-report CLOCK_TREE_STAGE=final || status=1; \
	exit $$status

signoff-top: signoff-bank top-gds
	status=0; \
	signoff run signoff/wcb_top.toml -D top=$(TOP) -D bank=$(TOP_BANK_VIEWS) --out $(SIGNOFF_OUT)/wcb_top || status=1; \
	$(MAKE) --no-print-directory top-halo-check top-bump-check top-clock-report CLOCK_TREE_STAGE=final || status=1; \
	$(MAKE) --no-print-directory reset-data reset-data-bad-case || status=1; \
	$(MAKE) --no-print-directory top-ir-check top-ir-check-case || status=1; \
	$(MAKE) --no-print-directory top-drc-pins top-drc-pins-case || status=1; \
	$(MAKE) --no-print-directory sensor-timing sensor-timing-case || status=1; \
	$(MAKE) --no-print-directory -j4 flat-timing || status=1; \
	$(MAKE) --no-print-directory top-scan-shift || status=1; \
	$(MAKE) --no-print-directory -j2 handoff handoff-check || status=1; \
	$(MAKE) --no-print-directory handoff-check-cases || status=1; \
	exit $$status

# The release bars at each level, on the layouts that signoff built. An item
# still open fails here, even where signoff/pending lists it.
RELEASE_OUT    := build/release

release: release-bank release-top

release-bank: bank
	signoff run signoff/wcb_bank.toml --release -D bank=$(BANK) --out $(RELEASE_OUT)/wcb_bank

release-top: top-gds
	signoff run signoff/wcb_top.toml --release -D top=$(TOP) -D bank=$(TOP_BANK_VIEWS) --out $(RELEASE_OUT)/wcb_top

# ============================================================================
# Continuous integration
# ============================================================================

# The steps run in three lanes of 8, 3 and 4 threads, 15 in all. A lane is
# a chain of steps in a fixed order, and a step also waits for the layout
# stages that it reads. The check and function lanes run one step at a
# time. The layout lane runs the flow on 4 threads with one step of up to 4
# beside it, and the top's routing on 8 waits until that step is done. The
# layout stages keep the flow's own thread counts, so their results do not
# depend on this schedule. Make runs at most one recipe per lane and the
# step beside the flow, four in all.
CI_JOBS             := 4
CI_BESIDE_THREADS   := 4
CI_CHECK_THREADS    := 3
CI_FUNCTION_THREADS := 4
CI_TIMES            := $(CI_OUT)/times.txt

# Checks read the layouts as the flow left them. Their sub-makes take these
# files as built (make -o), so that no check starts a stage or rewrites a
# stamp while a flow step works on the same level.
CI_BUILT       := $(BANK)/place.odb $(BANK)/final.odb $(TOP_BANK_LIBS) \
                  $(TOP)/floorplan.odb $(TOP)/place.odb $(TOP)/final.odb
CI_FLOW        := $(MAKE) --no-print-directory -j1
CI_TOP_FLOW    := $(CI_FLOW) $(addprefix -o ,$(TOP_BANK_LIBS))
CI_CHECK       := $(CI_FLOW) $(addprefix -o ,$(CI_BUILT))

# The check lane's steps run their simulators, builds and proofs on the
# lane's threads. None of their verdicts depends on the count.
CI_CHECK_LANE  := $(CI_CHECK) TOOL_THREADS=$(CI_CHECK_THREADS) SCAN_THREADS=$(CI_CHECK_THREADS)

# Each step records its verdict and its times, and the summary fails if any
# step failed or left no verdict.
# $(call ci_step,NAME,COMMAND)
define ci_step
	@mkdir -p $(CI_OUT); start=$$(date +%s); echo "ci: $(1) started $$(date +%T)"; \
	if ( $(2) ) > $(CI_OUT)/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$(1) $$verdict" >> $(CI_RESULTS); \
	echo "$(1) $$start $$(date +%s)" >> $(CI_TIMES); \
	if [ $$verdict = PASS ]; then \
	  echo "ci: $(1) passed after $$(( $$(date +%s) - start )) s"; tail -3 $(CI_OUT)/$(1).log; \
	else \
	  echo "ci: $(1) failed after $$(( $$(date +%s) - start )) s"; tail -40 $(CI_OUT)/$(1).log; \
	fi
endef

# A flow stage that later steps wait for. It has no verdict of its own,
# because the flow step of its level judges the whole flow. When it fails,
# make skips the steps that need it, and those are left without a verdict.
# $(call ci_stage,NAME,COMMAND)
define ci_stage
	@mkdir -p $(CI_OUT); start=$$(date +%s); echo "ci: $(1) started $$(date +%T)"; \
	if ( $(2) ) > $(CI_OUT)/$(1).log 2>&1; then \
	  echo "$(1) $$start $$(date +%s)" >> $(CI_TIMES); \
	  echo "ci: $(1) built after $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "ci: $(1) failed, so the steps that need it do not run"; tail -40 $(CI_OUT)/$(1).log; exit 1; \
	fi
endef

ci:
	@rm -rf $(CI_OUT)
	@mkdir -p $(CI_OUT)
	@date +%s > $(CI_OUT)/started
	-$(MAKE) --no-print-directory -j$(CI_JOBS) -k --output-sync=target ci-lanes
	@$(MAKE) --no-print-directory ci-summary

.PHONY: ci-lanes ci-bank-place ci-bank-views ci-top-place ci-top-clock ci-top-final

ci-lanes: ci-handoff_check_cases ci-handoff ci-equivalence_bad_case

# ============================================================================
# Layout lane, 8 threads
# ============================================================================

ci-bank-place:
	$(call ci_stage,bank_place,$(CI_FLOW) bank-place)

ci-bank-views: ci-bank-place
	$(call ci_stage,bank_views,$(CI_FLOW) bank-abstract)

ci-top-place: ci-bank-views
	$(call ci_stage,top_place,$(CI_TOP_FLOW) top-place)

ci-top-clock: ci-top-place
	$(call ci_stage,top_clock,$(CI_TOP_FLOW) top-clock)

# Routing takes the lane's eight threads, so it waits for the two steps that
# run beside the flow until then.
ci-top-final: ci-top-clock ci-early_bank ci-flow_bank
	$(call ci_stage,top_final,$(CI_TOP_FLOW) top-finish)

ci-scan_shift_top_cases: ci-top-final
	$(call ci_step,scan_shift_top_cases,$(CI_CHECK) -j2 top-scan-shift-bad-case)

# Two sessions of four threads at a time
ci-handoff_check: ci-scan_shift_top_cases ci-handoff
	$(call ci_step,handoff_check,$(CI_CHECK) -j2 handoff-check)

ci-handoff_check_cases: ci-handoff_check
	$(call ci_step,handoff_check_cases,$(CI_CHECK) handoff-check-cases)

# Beside the flow
ci-early_bank: ci-bank-place
	$(call ci_step,early_bank,signoff run signoff/wcb_bank.toml -j $(CI_BESIDE_THREADS) --early $(BANK)/place.def --out $(CI_OUT)/early_bank)

ci-flow_bank: ci-bank-views ci-early_bank
	$(call ci_step,flow_bank,$(CI_FLOW) bank)

# ============================================================================
# Check lane, 3 threads
# ============================================================================

# Steps that need only the sources come first, so that a failed layout stage
# leaves them their verdicts.
ci-bench_victim_case:
	$(call ci_step,bench_victim_case,$(CI_CHECK_LANE) bench-victim-case)

ci-four_state: ci-bench_victim_case
	$(call ci_step,four_state,$(CI_CHECK_LANE) four-state)

ci-four_state_bad_case: ci-four_state
	$(call ci_step,four_state_bad_case,$(CI_CHECK_LANE) four-state-bad-case)

ci-bench_test_mode: ci-four_state_bad_case
	$(call ci_step,bench_test_mode,$(CI_CHECK_LANE) bench-test-mode)

ci-bench_test_mode_case: ci-bench_test_mode
	$(call ci_step,bench_test_mode_case,$(CI_CHECK_LANE) bench-test-mode-case)

ci-bank_reset_bench: ci-bench_test_mode_case
	$(call ci_step,bank_reset_bench,$(CI_CHECK_LANE) bank-reset-bench)

ci-bank_reset_bench_cases: ci-bank_reset_bench
	$(call ci_step,bank_reset_bench_cases,$(CI_CHECK_LANE) bank-reset-bench-cases)

ci-mutant_proofs: ci-bank_reset_bench_cases
	$(call ci_step,mutant_proofs,$(CI_CHECK_LANE) mutant-proofs)

ci-mutant_proofs_bad_case: ci-mutant_proofs
	$(call ci_step,mutant_proofs_bad_case,$(CI_CHECK_LANE) mutant-proofs-bad-case)

ci-mutant_traces: ci-mutant_proofs_bad_case
	$(call ci_step,mutant_traces,$(CI_CHECK_LANE) mutant-traces)

ci-mutant_traces_case: ci-mutant_traces
	$(call ci_step,mutant_traces_case,$(CI_CHECK_LANE) mutant-traces-case)

ci-scan_shift_bank: ci-mutant_traces_case ci-bank-views
	$(call ci_step,scan_shift_bank,$(CI_CHECK_LANE) bank-scan-shift)

ci-scan_shift_bank_cases: ci-scan_shift_bank
	$(call ci_step,scan_shift_bank_cases,$(CI_CHECK_LANE) scan-shift-bad-case)

ci-early_top: ci-scan_shift_bank_cases ci-top-place
	$(call ci_step,early_top,signoff run signoff/wcb_top.toml -j $(CI_CHECK_THREADS) --early $(TOP)/place.def --out $(CI_OUT)/early_top)

# The top's GDS is the only stage left for this step, on one thread.
ci-flow_top: ci-early_top ci-top-final ci-flow_bank
	$(call ci_step,flow_top,$(CI_TOP_FLOW) top-finish top-gds)

ci-result_top: ci-flow_top
	$(call ci_step,result_top,python3 scripts/check_layout_result.py --level wcb_top --report $(TOP)/reports/final.rpt --drc $(TOP)/reports/route_drc.rpt)

ci-halo_top: ci-result_top
	$(call ci_step,halo_top,$(CI_CHECK_LANE) top-halo-check)

# The hand-off views are written on the lane's threads, one session at a
# time.
ci-handoff: ci-halo_top
	$(call ci_step,handoff,$(CI_CHECK_LANE) handoff)

# ============================================================================
# Function lane, 4 threads
# ============================================================================

ci-function_bank:
	$(call ci_step,function_bank,signoff run signoff/wcb_bank.toml -j $(CI_FUNCTION_THREADS) --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/function_bank)

ci-function_top: ci-function_bank
	$(call ci_step,function_top,signoff run signoff/wcb_top.toml -j $(CI_FUNCTION_THREADS) --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/function_top)

ci-result_cases: ci-function_top
	$(call ci_step,result_cases,$(CI_CHECK) layout-result-cases)

ci-eco_margin_cases: ci-result_cases
	$(call ci_step,eco_margin_cases,$(CI_CHECK) eco-margin-cases)

ci-drc_pins_case: ci-eco_margin_cases
	$(call ci_step,drc_pins_case,$(CI_CHECK) top-drc-pins-case)

ci-floorplan_bank_cases: ci-drc_pins_case
	$(call ci_step,floorplan_bank_cases,$(CI_CHECK) bank-check-cases)

# The top's halo and floorplan cases read the bank's abstract.
ci-halo_top_cases: ci-floorplan_bank_cases ci-bank-views
	$(call ci_step,halo_top_cases,$(CI_CHECK) top-halo-check-cases)

ci-floorplan_top_cases: ci-halo_top_cases
	$(call ci_step,floorplan_top_cases,$(CI_CHECK) top-check-cases)

ci-result_bank: ci-floorplan_top_cases
	$(call ci_step,result_bank,python3 scripts/check_layout_result.py --level wcb_bank --report $(BANK)/reports/final.rpt --drc $(BANK)/reports/route_drc.rpt)

ci-floorplan_top: ci-result_bank ci-top-place
	$(call ci_step,floorplan_top,$(CI_CHECK) top-check)

ci-bump_sources_top: ci-floorplan_top
	$(call ci_step,bump_sources_top,$(CI_CHECK) top-bump-check top-bump-check-case)

ci-reset_data: ci-bump_sources_top
	$(call ci_step,reset_data,$(CI_CHECK) reset-data)

ci-reset_data_bad_case: ci-reset_data
	$(call ci_step,reset_data_bad_case,$(CI_CHECK) reset-data-bad-case)

ci-scan_shift_top: ci-reset_data_bad_case ci-top-final
	$(call ci_step,scan_shift_top,$(CI_CHECK) top-scan-shift SCAN_THREADS=$(CI_FUNCTION_THREADS))

ci-equivalence: ci-scan_shift_top
	$(call ci_step,equivalence,$(CI_CHECK) equiv TOOL_THREADS=$(CI_FUNCTION_THREADS))

ci-equivalence_bad_case: ci-equivalence
	$(call ci_step,equivalence_bad_case,$(CI_CHECK) equiv-bad-case TOOL_THREADS=$(CI_FUNCTION_THREADS))

# The layout result check must reject a report with negative slack and a
# router fault that no open item lists.
layout-result-cases:
	@if python3 scripts/check_layout_result.py --level case --report tests/cases/negative_slack.rpt \
	    --drc tests/cases/router_fault.drc --pending tests/cases/empty_pending; then \
	  echo "layout-result-cases: accepted, expected a failure"; exit 1; \
	fi
	@echo "layout-result-cases: rejected as expected"

# The sign-off's supply feed points must be those of the top floorplan's
# bump map, and a list from a narrower die must be rejected.
top-bump-check: $(TOP)/floorplan.odb
	python3 scripts/bump_sources.py $(TOP)/bump_points.toml --check signoff/wcb_top.toml

top-bump-check-case: $(TOP)/floorplan.odb
	@if python3 scripts/bump_sources.py $(TOP)/bump_points.toml \
	    --check tests/cases/bump_sources_moved.toml > $(TOP)/bump_case.log; then \
	  echo "top-bump-check-case: accepted, expected a failure"; exit 1; \
	fi
	@grep -q "does not match" $(TOP)/bump_case.log
	@echo "top-bump-check-case: rejected as expected"

# Hand-off views of the routed top and their check, after the top's GDS
HANDOFF_CI_STEPS := handoff handoff_check handoff_check_cases

# Every step must have passed; a step that left no verdict fails too. The
# times are seconds from the start of the run.
CI_STEPS := function_top function_bank four_state four_state_bad_case bench_victim_case \
            bench_test_mode bench_test_mode_case bank_reset_bench bank_reset_bench_cases \
            mutant_proofs mutant_proofs_bad_case \
            mutant_traces mutant_traces_case \
            result_cases halo_top_cases eco_margin_cases drc_pins_case \
            flow_bank result_bank floorplan_bank_cases early_bank scan_shift_bank scan_shift_bank_cases \
            flow_top result_top floorplan_top floorplan_top_cases halo_top bump_sources_top \
            reset_data reset_data_bad_case scan_shift_top \
            scan_shift_top_cases early_top equivalence equivalence_bad_case \
            $(HANDOFF_CI_STEPS)

.PHONY: $(CI_STEPS:%=ci-%)

ci-summary:
	@touch $(CI_RESULTS) $(CI_TIMES); cat $(CI_RESULTS); failed=0; \
	for step in $(CI_STEPS); do \
	  grep -qx "$$step PASS" $(CI_RESULTS) && continue; \
	  if grep -qx "$$step FAIL" $(CI_RESULTS); then echo "ci: $$step failed"; \
	  else echo "ci: $$step has no verdict"; fi; \
	  failed=$$((failed + 1)); \
	done; \
	started=$$(cat $(CI_OUT)/started 2>/dev/null || echo 0); \
	sort -n -k2 $(CI_TIMES) | awk -v started=$$started \
	  '{ printf "ci: %-22s from %5d s for %5d s\n", $$1, $$2 - started, $$3 - $$2 }'; \
	echo "ci: run took $$(( $$(date +%s) - started )) s"; \
	echo "ci: $$(grep -c ' PASS$$' $(CI_RESULTS) || true) of $(words $(CI_STEPS)) steps passed"; \
	test "$$failed" -eq 0
