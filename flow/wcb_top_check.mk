# ============================================================================
# wcb_top_check.mk
# Floorplan and scan check of the placed top level
# ============================================================================

.PHONY: top-check top-check-cases top-ir-check top-ir-check-case

top-check: top-place
	mkdir -p $(TOP)/reports
	scripts/check_top_floorplan.tcl $(TOP)/place.def | tee $(TOP)/reports/check_top_floorplan.rpt

# The check must reject each bad layout in tests/cases/top_*.def for the
# reason that its "expect" comment names. The text is matched as it stands,
# because port names carry brackets.
top-check-cases:
	mkdir -p $(TOP_LOGS)
	for layout in tests/cases/top_*.def; do \
	  log=$(TOP_LOGS)/check_$$(basename $$layout .def).log; \
	  expected=$$(sed -n 's/^# expect: //p' $$layout); \
	  if scripts/check_top_floorplan.tcl $$layout > $$log; then \
	    echo "$$layout: accepted, expected a failure"; exit 1; \
	  fi; \
	  grep '^FAIL' $$log | grep -qF -- "$$expected" || { echo "$$layout: rejected without '$$expected'"; exit 1; }; \
	  echo "$$layout: rejected ($$expected)"; \
	done

# ============================================================================
# Static supply drop
# ============================================================================

# The drop check reads the routed top and the power file of the top's
# sign-off run, and the bank's power and own drop from the bank's run. It
# has no prerequisites, so that it never rebuilds the layout it judges.
TOP_IR_POWER       ?= $(SIGNOFF_OUT)/wcb_top/power/instances.tsv
TOP_IR_BANK_REPORT ?= $(SIGNOFF_OUT)/wcb_bank/report.json
TOP_IR_OUT         ?= $(TOP)/ir_check
TOP_IR_SPREAD      ?= 1

# $(call run_top_ir,OUT_DIR,SETTINGS)
define run_top_ir
mkdir -p $(1) && TOP_IR_DEF=$(TOP)/final.def TOP_IR_SOURCES=$(TOP)/bump_points.toml \
	  TOP_IR_POWER=$(TOP_IR_POWER) TOP_IR_BANK_REPORT=$(TOP_IR_BANK_REPORT) \
	  TOP_IR_LIMITS=signoff/wcb_top.limits.toml TOP_IR_SPREAD=$(TOP_IR_SPREAD) \
	  TOP_IR_OUT=$(1) TOP_IR_SETTINGS=$(2) \
	  openroad -no_init -no_splash -threads $(TOOL_THREADS) -exit scripts/top_ir.tcl > $(1)/top_ir.log 2>&1
endef

top-ir-check:
	status=0; $(call run_top_ir,$(TOP_IR_OUT),) || status=1; \
	grep '^top_ir:' $(TOP_IR_OUT)/top_ir.log || tail -20 $(TOP_IR_OUT)/top_ir.log; \
	exit $$status

# The check must reject the solver's own model of the banks, which draws
# each bank's current at the middle of its pin strips. Only VDD is solved.
top-ir-check-case:
	@if $(call run_top_ir,$(TOP_IR_OUT)/case,tests/cases/ir/concentrated.tcl); then \
	  echo "top-ir-check-case: accepted, expected a failure"; exit 1; \
	fi
	@grep '^top_ir: FAIL VDD ' $(TOP_IR_OUT)/case/top_ir.log
	@echo "top-ir-check-case: rejected as expected"
