# ============================================================================
# wcb_top_check.mk
# Floorplan and scan check of the placed top level
# ============================================================================

.PHONY: top-check top-check-cases top-ir-check top-ir-check-case top-drc-pins top-drc-pins-case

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

# ============================================================================
# DRC markers on the arrays' supply pins
# ============================================================================

# Every marker of the rule must lie on a supply pin of an array inside a
# bank. The inputs are those of the layout that the sign-off run judged, so
# the target has no prerequisites.
TOP_DRC_MARKERS  ?= $(SIGNOFF_OUT)/wcb_top/drc
TOP_DRC_RULE     ?= M4.W.3
TOP_DRC_BANK_DEF ?= $(TOP_BANK_VIEWS)/final.def
TOP_DRC_TOP_DEF  ?= $(TOP)/final.def
ARRAY_LEFS       := $(PLATFORM_DIR)/lef/fakeram_32x46.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
DRC_PINS_CASES   := tests/cases/drc_pins

# $(call run_drc_pins,MARKERS,RULE,BANK_DEF,TOP_DEF)
run_drc_pins = python3 scripts/check_drc_pins.py $(1) --rule $(2) $(ARRAY_LEFS:%=--lef %) \
	  --bank-def $(3) --top-def $(4)

top-drc-pins:
	mkdir -p $(TOP)/reports
	$(call run_drc_pins,$(TOP_DRC_MARKERS),$(TOP_DRC_RULE),$(TOP_DRC_BANK_DEF),$(TOP_DRC_TOP_DEF)) \
	  | tee $(TOP)/reports/drc_pins_$(TOP_DRC_RULE).rpt

# The markers of the case lie on the pins of two banks, one of them
# mirrored, and must pass. The same list with one marker moved between two
# supply strips, and a rule without markers, must fail.
top-drc-pins-case:
	mkdir -p $(TOP)/drc_pins_case
	$(call run_drc_pins,$(DRC_PINS_CASES)/on_pins.txt,M4.W.3,$(DRC_PINS_CASES)/bank.def,$(DRC_PINS_CASES)/top.def) \
	  > $(TOP)/drc_pins_case/on_pins.log || { cat $(TOP)/drc_pins_case/on_pins.log; exit 1; }
	grep -x 'drc_pins: PASS 12 of 12 M4.W.3 markers on the arrays.* supply pins' $(TOP)/drc_pins_case/on_pins.log
	@if $(call run_drc_pins,$(DRC_PINS_CASES)/one_off.txt,M4.W.3,$(DRC_PINS_CASES)/bank.def,$(DRC_PINS_CASES)/top.def) \
	    > $(TOP)/drc_pins_case/one_off.log; then \
	  echo "top-drc-pins-case: one_off.txt accepted, expected a failure"; exit 1; \
	fi
	grep -F 'outside M4.W.3 (104.248, 100.764) (104.248, 100.86) in u_bank0 over u_tag0.u_array' $(TOP)/drc_pins_case/one_off.log
	grep -F 'FAIL 1 of 12' $(TOP)/drc_pins_case/one_off.log
	@if $(call run_drc_pins,$(DRC_PINS_CASES)/on_pins.txt,M4.W.4,$(DRC_PINS_CASES)/bank.def,$(DRC_PINS_CASES)/top.def) \
	    > $(TOP)/drc_pins_case/no_rule.log; then \
	  echo "top-drc-pins-case: a rule without markers accepted, expected a failure"; exit 1; \
	fi
	grep -F 'no marker of rule M4.W.4' $(TOP)/drc_pins_case/no_rule.log
	@echo "top-drc-pins-case: rejected as expected"

# ============================================================================
# Pin table
# ============================================================================

# The pin table of the integration notes is written from the routed top's
# DEF. TOP_PIN_SOURCE names that layout in the generated file. The target
# has no prerequisites, so that it never rebuilds the layout it reads.
TOP_PIN_TABLE  ?= doc/top_pins.rst
TOP_PIN_SOURCE ?= $(TOP)/final.def

.PHONY: top-pin-table top-pin-table-case

top-pin-table:
	python3 scripts/top_pin_table.py $(TOP)/final.def --source "$(TOP_PIN_SOURCE)" --output $(TOP_PIN_TABLE)

# The table must refuse a layout with a signal pin on no die edge.
top-pin-table-case:
	@mkdir -p $(TOP_LOGS)
	@if python3 scripts/top_pin_table.py tests/cases/pin_table/pin_inside.def --source case \
	    > /dev/null 2> $(TOP_LOGS)/pin_table_case.log; then \
	  echo "top-pin-table-case: accepted, expected a failure"; exit 1; \
	fi
	@grep -qF "$$(sed -n 's/^# expect: //p' tests/cases/pin_table/pin_inside.def)" $(TOP_LOGS)/pin_table_case.log
	@echo "top-pin-table-case: rejected as expected"
