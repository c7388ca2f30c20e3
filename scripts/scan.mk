# ============================================================================
# scan.mk
# Scan shift simulation of the routed netlists
# ============================================================================

SCAN_THREADS   ?= 4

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
# names.
SCAN_CASES     := $(BANK)/scan_cases

scan-shift-bad-case: $(BANK)/final.odb
	mkdir -p $(SCAN_CASES)
	for case in $(filter-out tests/cases/scan_top_%,$(wildcard tests/cases/scan_*.sh)); do \
	  name=$$(basename $$case .sh); \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  $$case $(BANK)/final.v $(SCAN_CASES)/$$name.v; \
	  if python3 scripts/scan_shift.py $(SCAN_CASES)/$$name.v --top wcb_bank \
	       --report $(BANK)/reports/scan_chains.rpt --work $(SCAN_CASES)/$$name \
	       --threads $(SCAN_THREADS) > $(SCAN_CASES)/$$name.log; then \
	    echo "$$case: accepted, expected a failure"; exit 1; \
	  fi; \
	  grep -q "FAIL .*$$expected" $(SCAN_CASES)/$$name.log \
	    || { echo "$$case: rejected without '$$expected'"; exit 1; }; \
	  echo "$$case: rejected ($$expected)"; \
	done

# The check must reject a top netlist with the link into one bank chain cut
# and one with the sensor clock mux closed on its test input, each for the
# reason that its "expect" comment names.
TOP_SCAN_CASES := $(TOP)/scan_cases

top-scan-shift-bad-case: $(TOP)/final.odb
	mkdir -p $(TOP_SCAN_CASES)
	for case in tests/cases/scan_top_*.sh; do \
	  name=$$(basename $$case .sh); \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  $$case $(TOP)/final.v $(TOP_SCAN_CASES)/$$name.v; \
	  if python3 scripts/scan_shift.py $(TOP_SCAN_CASES)/$$name.v --top wcb_top \
	       --bank-netlist $(TOP_BANK_VIEWS)/final.v --report $(TOP)/reports/scan_chains.rpt \
	       --work $(TOP_SCAN_CASES)/$$name --threads $(SCAN_THREADS) > $(TOP_SCAN_CASES)/$$name.log; then \
	    echo "$$case: accepted, expected a failure"; exit 1; \
	  fi; \
	  grep -q "FAIL .*$$expected" $(TOP_SCAN_CASES)/$$name.log \
	    || { echo "$$case: rejected without '$$expected'"; exit 1; }; \
	  echo "$$case: rejected ($$expected)"; \
	done
