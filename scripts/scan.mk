# ============================================================================
# scan.mk
# Scan shift simulation of the routed netlists
# ============================================================================

SCAN_THREADS   := 4

.PHONY: bank-scan-shift bank-scan-enable top-scan-shift scan-shift-bad-case top-scan-shift-bad-case

# Bank, with the lengths of the flow's chain report
bank-scan-shift: $(BANK)/final.odb
	python3 scripts/scan_shift.py $(BANK)/final.v --top wcb_bank \
	  --report $(BANK)/reports/scan_chains.rpt --work $(BANK)/scan_shift \
	  --threads $(SCAN_THREADS) | tee $(BANK)/reports/scan_shift.rpt

# Bank scan enable tree and its func timing
bank-scan-enable: $(BANK)/final.odb
	$(call run_layout,scripts/scan_enable.tcl,$(BANK_LOGS)/scan_enable.log)
	cat $(BANK)/reports/scan_enable.rpt

# Top, with the bank netlist that its views were written from
top-scan-shift: $(TOP)/final.odb
	python3 scripts/scan_shift.py $(TOP)/final.v --top wcb_top \
	  --bank-netlist $(TOP_BANK_VIEWS)/final.v --report $(TOP)/reports/scan_chains.rpt \
	  --work $(TOP)/scan_shift --threads $(SCAN_THREADS) | tee $(TOP)/reports/scan_shift.rpt

# The check must reject a bank netlist with one chain link cut and one with
# a clock gate held closed, each for the reason that its "expect" comment
# names. Each case is a target of its own, so that make -j2 runs them side
# by side.
SCAN_CASES          := $(BANK)/scan_cases
SCAN_CASE_NAMES     := $(basename $(notdir $(filter-out tests/cases/scan_top_%,$(wildcard tests/cases/scan_*.sh))))
SCAN_CASE_TARGETS   := $(SCAN_CASE_NAMES:%=scan-shift-case-%)

.PHONY: $(SCAN_CASE_TARGETS)

scan-shift-bad-case: $(SCAN_CASE_TARGETS)
	test -n "$(SCAN_CASE_NAMES)"

$(SCAN_CASE_TARGETS): scan-shift-case-%: $(BANK)/final.odb
	mkdir -p $(SCAN_CASES)
	expected=$$(sed -n 's/^# expect: //p' tests/cases/$*.sh); \
	tests/cases/$*.sh $(BANK)/final.v $(SCAN_CASES)/$*.v; \
	if python3 scripts/scan_shift.py $(SCAN_CASES)/$*.v --top wcb_bank \
	     --report $(BANK)/reports/scan_chains.rpt --work $(SCAN_CASES)/$* \
	     --threads $(SCAN_THREADS) > $(SCAN_CASES)/$*.log; then \
	  echo "tests/cases/$*.sh: accepted, expected a failure"; exit 1; \
	fi; \
	grep -q "FAIL .*$$expected" $(SCAN_CASES)/$*.log \
	  || { echo "tests/cases/$*.sh: rejected without '$$expected'"; exit 1; }; \
	echo "tests/cases/$*.sh: rejected ($$expected)"

# The check must reject a top netlist with the link into one bank chain cut
# and one with the sensor clock mux closed on its test input, each for the
# reason that its "expect" comment names.
TOP_SCAN_CASES        := $(TOP)/scan_cases
TOP_SCAN_CASE_NAMES   := $(basename $(notdir $(wildcard tests/cases/scan_top_*.sh)))
TOP_SCAN_CASE_TARGETS := $(TOP_SCAN_CASE_NAMES:%=top-scan-shift-case-%)

.PHONY: $(TOP_SCAN_CASE_TARGETS)

top-scan-shift-bad-case: $(TOP_SCAN_CASE_TARGETS)
	test -n "$(TOP_SCAN_CASE_NAMES)"

$(TOP_SCAN_CASE_TARGETS): top-scan-shift-case-%: $(TOP)/final.odb
	mkdir -p $(TOP_SCAN_CASES)
	expected=$$(sed -n 's/^# expect: //p' tests/cases/$*.sh); \
	tests/cases/$*.sh $(TOP)/final.v $(TOP_SCAN_CASES)/$*.v; \
	if python3 scripts/scan_shift.py $(TOP_SCAN_CASES)/$*.v --top wcb_top \
	     --bank-netlist $(TOP_BANK_VIEWS)/final.v --report $(TOP)/reports/scan_chains.rpt \
	     --work $(TOP_SCAN_CASES)/$* --threads $(SCAN_THREADS) > $(TOP_SCAN_CASES)/$*.log; then \
	  echo "tests/cases/$*.sh: accepted, expected a failure"; exit 1; \
	fi; \
	grep -q "FAIL .*$$expected" $(TOP_SCAN_CASES)/$*.log \
	  || { echo "tests/cases/$*.sh: rejected without '$$expected'"; exit 1; }; \
	echo "tests/cases/$*.sh: rejected ($$expected)"
