# ============================================================================
# wcb_top_check.mk
# Floorplan and scan check of the placed top level
# ============================================================================

.PHONY: top-check top-check-cases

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
