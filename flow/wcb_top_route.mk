# ============================================================================
# wcb_top_route.mk
# Routing, hold ECO, extraction and GDS of the top level
# ============================================================================

# Routing steps run on eight threads, pinned so that runs repeat.
TOP_ROUTE_THREADS := 8

# 1 runs the repair on extracted wires after detailed routing.
TOP_ROUTED_REPAIR ?= 0
export TOP_ROUTED_REPAIR

# ECO after detailed routing: ends under the setup margin at the slow corner
# are mended by sizing, then ends under the hold margin at the fast corner
# get a delay cell if their setup slack at the slow corner exceeds the room
# that the cell takes (all in ps). Ends that start at an input port take
# the port margin, which also covers the shift of the port budgets'
# reference when the top is timed flat (see eco.tcl). Last, nets are
# repaired to keep the slew margin (percent of each slew and load limit).
TOP_ECO_HOLD_MARGIN  ?= 6.0
TOP_ECO_PORT_HOLD_MARGIN ?= 30.0
TOP_ECO_SETUP_MARGIN ?= 3.7
TOP_ECO_SETUP_ROOM   ?= 65.0
TOP_ECO_SLEW_MARGIN  ?= 5
export TOP_ECO_HOLD_MARGIN TOP_ECO_PORT_HOLD_MARGIN TOP_ECO_SETUP_MARGIN TOP_ECO_SETUP_ROOM TOP_ECO_SLEW_MARGIN

.PHONY: top-route top-finish top-gds

# ============================================================================
# Global routing and repair
# ============================================================================

top-route: $(TOP)/route.odb

$(TOP)/route.stamp: FORCE $(TOP)/clock.odb
	$(call content_stamp,$(TOP)/clock.def $(TOP_SDC) $(TOP_MACRO_VIEWS) $(TOP_COMMON) flow/wcb_top/route.tcl tools/layout_hooks.tcl,$(TOP_VT))

$(TOP)/route.odb: private TOOL_THREADS := $(TOP_ROUTE_THREADS)
$(TOP)/route.odb: $(TOP)/route.stamp
	$(call run_layout,flow/wcb_top/route.tcl,$(TOP_LOGS)/route.log)

# ============================================================================
# Detailed routing and fill
# ============================================================================

$(TOP)/detail.stamp: FORCE $(TOP)/route.odb
	$(call content_stamp,$(TOP)/route.def $(TOP_SDC) $(TOP_MACRO_VIEWS) $(TOP_COMMON) flow/wcb_top/finish.tcl tools/layout_hooks.tcl,$(TOP_VT) $(TOP_ROUTED_REPAIR))

$(TOP)/detail.odb: private TOOL_THREADS := $(TOP_ROUTE_THREADS)
$(TOP)/detail.odb: $(TOP)/detail.stamp
	$(call run_layout,flow/wcb_top/finish.tcl,$(TOP_LOGS)/finish.log)

# ============================================================================
# Setup and hold ECO, extraction and final reports
# ============================================================================

top-finish: $(TOP)/final.odb

$(TOP)/final.stamp: FORCE $(TOP)/detail.odb
	$(call content_stamp,$(TOP)/detail.def $(TOP_SDC) $(TOP_MACRO_VIEWS) $(TOP_COMMON) flow/wcb_top/eco.tcl scripts/clock_tree_report.tcl tools/layout_hooks.tcl,$(TOP_VT) $(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_PORT_HOLD_MARGIN) $(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_SETUP_ROOM) $(TOP_ECO_SLEW_MARGIN))

$(TOP)/final.odb: private TOOL_THREADS := $(TOP_ROUTE_THREADS)
$(TOP)/final.odb: $(TOP)/final.stamp
	$(call run_layout,flow/wcb_top/eco.tcl,$(TOP_LOGS)/eco.log)
	cat $(TOP)/reports/eco_setup.rpt $(TOP)/reports/eco_hold.rpt

.PHONY: top-eco-case

# The ECO stage must stop when hold still misses at its end. The case's SDC
# adds hold uncertainty, and its margin keeps the stage from mending any
# end. It runs on a copy of the detail stage in a folder of its own and
# must leave no final database there.
TOP_ECO_CASE := $(TOP)/eco_case

top-eco-case: $(TOP)/detail.odb
	rm -rf $(TOP_ECO_CASE) && mkdir -p $(TOP_ECO_CASE)/reports
	cp $(TOP)/detail.odb $(TOP_ECO_CASE)/detail.odb
	expected=$$(sed -n 's/^# expect: //p' tests/cases/eco/hold_short.sdc); \
	if LAYOUT_HOOKS=tools/layout_hooks.tcl TOP_BUILD=$(TOP_ECO_CASE) TOP_SDC=tests/cases/eco/hold_short.sdc \
	   TOP_ECO_HOLD_MARGIN=-100 TOP_ECO_PORT_HOLD_MARGIN=-100 \
	   $(LAYOUT_TOOL) -no_init -no_splash -threads $(TOOL_THREADS) -exit -log $(TOP_ECO_CASE)/eco.log \
	   flow/wcb_top/eco.tcl > /dev/null 2>&1; then \
	  echo "top-eco-case: accepted, expected a failure"; exit 1; \
	fi; \
	grep -F -- "$$expected" $(TOP_ECO_CASE)/eco.log | grep 'eco: setup' || \
	  { echo "top-eco-case: failed without '$$expected'"; exit 1; }; \
	test ! -f $(TOP_ECO_CASE)/final.odb
	@echo "top-eco-case: rejected as expected"

# ============================================================================
# Clock tree reports
# ============================================================================

# Insertion delay and skew of each clock of a saved stage, at either level:
# make top-clock-report CLOCK_TREE_STAGE=final, or bank-clock-report. The
# stage is read as it stands and never rebuilt.
CLOCK_TREE_STAGE ?= clock

.PHONY: top-clock-report bank-clock-report

top-clock-report:
	test -f $(TOP)/$(CLOCK_TREE_STAGE).odb
	export CLOCK_TREE_LEVEL=wcb_top CLOCK_TREE_STAGE=$(CLOCK_TREE_STAGE); \
	$(call run_layout,scripts/clock_tree_report.tcl,$(TOP_LOGS)/clock_report_$(CLOCK_TREE_STAGE).log)
	cat $(TOP)/reports/$(CLOCK_TREE_STAGE)_clock_tree.rpt

bank-clock-report:
	test -f $(BANK)/$(CLOCK_TREE_STAGE).odb
	export CLOCK_TREE_LEVEL=wcb_bank CLOCK_TREE_STAGE=$(CLOCK_TREE_STAGE); \
	$(call run_layout,scripts/clock_tree_report.tcl,$(BANK_LOGS)/clock_report_$(CLOCK_TREE_STAGE).log)
	cat $(BANK)/reports/$(CLOCK_TREE_STAGE)_clock_tree.rpt

# ============================================================================
# GDS
# ============================================================================

# KLayout reads the DEF with a run-time copy of the kit's technology file
# whose LEF paths are absolute, then takes the cells' layouts from the kit
# and the banks' from their own GDS. The sensor ships an abstract alone, and
# the bank's arrays have no layout, so those cells stay empty.
TOP_LEFS       := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(abspath $(TOP_BANK_VIEWS)/wcb_bank.lef $(TOP_SENSOR_VIEWS)/thermal_sensor.lef)
TOP_CELL_GDS   := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
                  $(TOP_BANK_VIEWS)/final.gds

top-gds: $(TOP)/final.gds

# The bank's GDS is read where it lies and is not a prerequisite, so that
# this rule never starts a bank build.
$(TOP)/final.gds: $(TOP)/final.odb
	test -f $(TOP_BANK_VIEWS)/final.gds
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(TOP_LEFS),<lef-files>$(lef)</lef-files>)|' \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt > $(TOP)/asap7.lyt
	GDS_ALLOW_EMPTY='fake.*|thermal_sensor' klayout -zz -rd design_name=wcb_top -rd in_def=$(TOP)/final.def \
	  -rd in_files="$(TOP_CELL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$(TOP)/asap7.lyt -r $(FLOW_HOME)/util/def2stream.py > $(TOP_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/gds.log; exit 1; }

# ============================================================================
# Sensor halo
# ============================================================================

.PHONY: top-halo-check top-halo-check-cases

# No wire or via of another net on M1 to M4 within the sensor keep-out.
top-halo-check: $(TOP)/final.odb
	mkdir -p $(TOP)/reports
	scripts/check_sensor_halo.tcl $(TOP)/final.def | tee $(TOP)/reports/check_sensor_halo.rpt

# The check must reject each bad layout in tests/cases/sensor_halo for the
# reason that its "expect" comment names.
top-halo-check-cases:
	mkdir -p $(TOP_LOGS)
	for layout in tests/cases/sensor_halo/*.def; do \
	  log=$(TOP_LOGS)/check_$$(basename $$layout .def).log; \
	  expected=$$(sed -n 's/^# expect: //p' $$layout); \
	  if scripts/check_sensor_halo.tcl $$layout > $$log; then \
	    echo "$$layout: accepted, expected a failure"; exit 1; \
	  fi; \
	  grep -A12 '^FAIL' $$log | grep -qF -- "$$expected" || { echo "$$layout: rejected without '$$expected'"; exit 1; }; \
	  echo "$$layout: rejected ($$expected)"; \
	done
