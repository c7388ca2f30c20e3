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
        ci ci-function ci-layout ci-summary layout-result-cases top-bump-check top-bump-check-case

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
	$(MAKE) --no-print-directory top-ir-check top-ir-check-case || status=1; \
	$(MAKE) --no-print-directory top-drc-pins top-drc-pins-case || status=1; \
	$(MAKE) --no-print-directory sensor-timing sensor-timing-case || status=1; \
	$(MAKE) --no-print-directory -j4 flat-timing || status=1; \
	$(MAKE) --no-print-directory top-scan-shift || status=1; \
	exit $$status

# ============================================================================
# Continuous integration
# ============================================================================

# Each step records its verdict, and the summary fails if any step failed.
# $(call ci_step,NAME,COMMAND)
define ci_step
	@mkdir -p $(CI_OUT)
	@echo "ci: $(1) started $$(date +%T)"
	@if ( $(2) ) > $(CI_OUT)/$(1).log 2>&1; then \
	  echo "$(1) PASS" >> $(CI_RESULTS); echo "ci: $(1) passed"; \
	else \
	  echo "$(1) FAIL" >> $(CI_RESULTS); echo "ci: $(1) failed"; tail -40 $(CI_OUT)/$(1).log; \
	fi
	@tail -3 $(CI_OUT)/$(1).log
endef

# The checks that need only the sources and the layout flow run side by
# side, each in its own order.
ci:
	@rm -rf $(CI_OUT)
	@mkdir -p $(CI_OUT)
	-$(MAKE) --no-print-directory -j2 ci-function ci-layout
	@$(MAKE) --no-print-directory ci-summary

ci-function:
	$(call ci_step,function_top,signoff run signoff/wcb_top.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/function_top)
	$(call ci_step,function_bank,signoff run signoff/wcb_bank.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/function_bank)
	$(call ci_step,four_state,$(MAKE) --no-print-directory four-state)
	$(call ci_step,four_state_bad_case,$(MAKE) --no-print-directory four-state-bad-case)
	$(call ci_step,bench_victim_case,$(MAKE) --no-print-directory bench-victim-case)
	$(call ci_step,bench_test_mode,$(MAKE) --no-print-directory bench-test-mode)
	$(call ci_step,bench_test_mode_case,$(MAKE) --no-print-directory bench-test-mode-case)
	$(call ci_step,mutant_proofs,$(MAKE) --no-print-directory mutant-proofs)
	$(call ci_step,mutant_proofs_bad_case,$(MAKE) --no-print-directory mutant-proofs-bad-case)
	$(call ci_step,result_cases,$(MAKE) --no-print-directory layout-result-cases)
	$(call ci_step,halo_top_cases,$(MAKE) --no-print-directory top-halo-check-cases)
	$(call ci_step,eco_margin_cases,$(MAKE) --no-print-directory eco-margin-cases)
	$(call ci_step,drc_pins_case,$(MAKE) --no-print-directory top-drc-pins-case)

ci-layout:
	$(call ci_step,flow_bank,$(MAKE) --no-print-directory bank)
	$(call ci_step,result_bank,python3 scripts/check_layout_result.py --level wcb_bank --report $(BANK)/reports/final.rpt --drc $(BANK)/reports/route_drc.rpt)
	$(call ci_step,floorplan_bank_cases,$(MAKE) --no-print-directory bank-check-cases)
	$(call ci_step,early_bank,signoff run signoff/wcb_bank.toml --early $(BANK)/place.def --out $(CI_OUT)/early_bank)
	$(call ci_step,scan_shift_bank,$(MAKE) --no-print-directory bank-scan-shift)
	$(call ci_step,scan_shift_bank_cases,$(MAKE) --no-print-directory scan-shift-bad-case)
	$(call ci_step,flow_top,$(MAKE) --no-print-directory top-finish top-gds)
	$(call ci_step,result_top,python3 scripts/check_layout_result.py --level wcb_top --report $(TOP)/reports/final.rpt --drc $(TOP)/reports/route_drc.rpt)
	$(call ci_step,floorplan_top,$(MAKE) --no-print-directory top-check)
	$(call ci_step,floorplan_top_cases,$(MAKE) --no-print-directory top-check-cases)
	$(call ci_step,halo_top,$(MAKE) --no-print-directory top-halo-check)
	$(call ci_step,bump_sources_top,$(MAKE) --no-print-directory top-bump-check top-bump-check-case)
	$(call ci_step,scan_shift_top,$(MAKE) --no-print-directory top-scan-shift)
	$(call ci_step,scan_shift_top_cases,$(MAKE) --no-print-directory top-scan-shift-bad-case)
	$(call ci_step,early_top,signoff run signoff/wcb_top.toml --early $(TOP)/place.def --out $(CI_OUT)/early_top)
	$(call ci_step,equivalence,$(MAKE) --no-print-directory equiv)
	$(call ci_step,equivalence_bad_case,$(MAKE) --no-print-directory equiv-bad-case)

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

# Hand-off views of the routed top and their check, run after flow_top and
# its GDS. The names in HANDOFF_CI_STEPS join CI_STEPS where this target is
# called.
HANDOFF_CI_STEPS := handoff handoff_check handoff_check_cases

.PHONY: ci-handoff

ci-handoff:
	$(call ci_step,handoff,$(MAKE) --no-print-directory handoff)
	$(call ci_step,handoff_check,$(MAKE) --no-print-directory handoff-check)
	$(call ci_step,handoff_check_cases,$(MAKE) --no-print-directory handoff-check-cases)

# Every step must have passed; a step that left no verdict fails too.
CI_STEPS := function_top function_bank four_state four_state_bad_case bench_victim_case \
            bench_test_mode bench_test_mode_case mutant_proofs mutant_proofs_bad_case \
            result_cases halo_top_cases eco_margin_cases drc_pins_case \
            flow_bank result_bank floorplan_bank_cases early_bank scan_shift_bank scan_shift_bank_cases \
            flow_top result_top floorplan_top floorplan_top_cases halo_top bump_sources_top scan_shift_top \
            scan_shift_top_cases early_top equivalence equivalence_bad_case

ci-summary:
	@touch $(CI_RESULTS); cat $(CI_RESULTS); failed=0; \
	for step in $(CI_STEPS); do \
	  grep -qx "$$step PASS" $(CI_RESULTS) || { echo "ci: $$step did not pass"; failed=$$((failed + 1)); }; \
	done; \
	echo "ci: $$(grep -c ' PASS$$' $(CI_RESULTS) || true) of $(words $(CI_STEPS)) steps passed"; \
	test "$$failed" -eq 0
