# ============================================================================
# signoff.mk
# Bench, sign-off and continuous integration targets
# ============================================================================

LEVELS         := wcb_bank wcb_top
CI_OUT         := build/ci
CI_RESULTS     := $(CI_OUT)/results.txt

# Checks that need only the sources
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants
CI_BANK_CHECKS     ?= lock,design,bench

.PHONY: bench bench-bank bench-top early-bank early-top signoff signoff-bank signoff-top \
        ci ci-summary layout-result-cases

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
	signoff run signoff/wcb_bank.toml --early build/bank/place.def --out build/signoff_early_bank

early-top: top-place
	signoff run signoff/wcb_top.toml --early build/top/place.def --out build/signoff_early_top

# ============================================================================
# Whole sign-off, one level at a time
# ============================================================================

signoff: signoff-bank signoff-top

signoff-bank:
	signoff run signoff/wcb_bank.toml --out build/signoff/wcb_bank

signoff-top: signoff-bank
	signoff run signoff/wcb_top.toml --out build/signoff/wcb_top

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

ci:
	@rm -rf $(CI_OUT)
	$(call ci_step,function_top,signoff run signoff/wcb_top.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/function_top)
	$(call ci_step,function_bank,signoff run signoff/wcb_bank.toml --only $(CI_BANK_CHECKS) --out $(CI_OUT)/function_bank)
	$(call ci_step,flow_bank,$(MAKE) --no-print-directory bank)
	$(call ci_step,result_bank,python3 scripts/check_layout_result.py --level wcb_bank --report build/bank/reports/final.rpt --drc build/bank/reports/route_drc.rpt)
	$(call ci_step,result_cases,$(MAKE) --no-print-directory layout-result-cases)
	$(call ci_step,floorplan_bank_cases,$(MAKE) --no-print-directory bank-check-cases)
	$(call ci_step,early_bank,signoff run signoff/wcb_bank.toml --early build/bank/place.def --out $(CI_OUT)/early_bank)
	$(call ci_step,flow_top,$(MAKE) --no-print-directory top-place)
	$(call ci_step,floorplan_top,$(MAKE) --no-print-directory top-check)
	$(call ci_step,floorplan_top_cases,$(MAKE) --no-print-directory top-check-cases)
	$(call ci_step,early_top,signoff run signoff/wcb_top.toml --early build/top/place.def --out $(CI_OUT)/early_top)
	$(call ci_step,equivalence,$(MAKE) --no-print-directory equiv)
	$(call ci_step,equivalence_bad_case,$(MAKE) --no-print-directory equiv-bad-case)
	@$(MAKE) --no-print-directory ci-summary

# The layout result check must reject a report with negative slack and a
# router fault that no open item lists.
layout-result-cases:
	@if python3 scripts/check_layout_result.py --level case --report tests/cases/negative_slack.rpt \
	    --drc tests/cases/router_fault.drc --pending tests/cases/empty_pending; then \
	  echo "layout-result-cases: accepted, expected a failure"; exit 1; \
	fi
	@echo "layout-result-cases: rejected as expected"

ci-summary:
	@passed=$$(grep -c ' PASS$$' $(CI_RESULTS) || true); \
	failed=$$(grep -c ' FAIL$$' $(CI_RESULTS) || true); \
	cat $(CI_RESULTS); \
	echo "ci: $$passed passed, $$failed failed"; \
	test "$$failed" -eq 0
