# ============================================================================
# wcb_top_handoff.mk
# Hand-off views of the top level and their check
# ============================================================================

# The views are made from the final databases where they lie. No flow
# stage is a prerequisite, so that this never starts a layout build: a
# missing database fails the recipe that reads it.
HANDOFF          ?= build/handoff
HANDOFF_TOP      := $(HANDOFF)/wcb_top
HANDOFF_BANK     := $(HANDOFF)/wcb_bank
HANDOFF_SENSOR   := $(HANDOFF)/thermal_sensor
HANDOFF_WORK     := $(HANDOFF)/work
HANDOFF_REPORTS  := $(HANDOFF)/reports
HANDOFF_LOGS     := $(HANDOFF)/logs

HANDOFF_CORNERS  := slow typical fast
HANDOFF_MODES    := func scan_shift
SENSOR_CORNER    := slow=ss typical=tt fast=ff

# $(call sensor_corner,CORNER)
sensor_corner = $(patsubst $(1)=%,%,$(filter $(1)=%,$(SENSOR_CORNER)))

HANDOFF_TOP_LIBS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/wcb_top_$(mode)_$(corner).lib))
HANDOFF_VIEWS    := $(HANDOFF_TOP_LIBS) \
                    $(HANDOFF_TOP)/wcb_top.gds $(HANDOFF_TOP)/wcb_top.v \
                    $(HANDOFF_BANK)/wcb_bank.lef $(HANDOFF_BANK)/wcb_bank.v \
                    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BANK)/wcb_bank_$(corner).lib $(HANDOFF_BANK)/wcb_bank_$(corner).spef) \
                    $(HANDOFF_SENSOR)/thermal_sensor.lef $(HANDOFF_SENSOR)/thermal_sensor.sv \
                    $(HANDOFF_SENSOR)/tsense_env_pkg.sv \
                    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SENSOR)/thermal_sensor_$(call sensor_corner,$(corner)).lib)

.PHONY: handoff handoff-check handoff-check-cases

handoff: $(HANDOFF)/manifest.txt

# ============================================================================
# Timing views, SPEF, abstract and boundary SDC
# ============================================================================

# The views are written from an SDC without the driving cells, as the
# bank's are. The stamp holds the hash of every file that the views are
# made or copied from, so that no rule here names a file of another build
# folder as a prerequisite and starts its flow.
HANDOFF_SDC      := $(HANDOFF_WORK)/wcb_top_view.sdc
HANDOFF_INPUTS   := $(TOP)/final.odb $(TOP)/final.gds $(TOP)/final.v $(TOP_MACRO_VIEWS) \
                    $(TOP_BANK_VIEWS)/final.v $(foreach corner,$(HANDOFF_CORNERS),$(TOP_BANK_VIEWS)/wcb_bank_$(corner).spef) \
                    $(TOP_SDC) $(TOP_COMMON) flow/wcb_top/handoff.tcl

$(HANDOFF_WORK)/inputs.stamp: FORCE
	$(call content_stamp,$(HANDOFF_INPUTS),$(TOP) $(TOP_BANK_VIEWS))

$(HANDOFF_SDC): $(TOP_SDC)
	mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	! grep -q set_driving_cell $@

# $(call handoff_session,MODE,CORNER)
# Each func session extracts its corner's SPEF, which the scan_shift
# session of that corner reads, and the slow sessions also write the
# abstract (func) and each mode's boundary SDC.
define handoff_session
$(HANDOFF_TOP)/wcb_top_$(1)_$(2).lib: $(HANDOFF_WORK)/inputs.stamp $(HANDOFF_SDC) $(if $(filter scan_shift,$(1)),$(HANDOFF_TOP)/wcb_top_func_$(2).lib)
	export TOP_CORNERS=$(2) SIGNOFF_MODE=$(1) TOP_SDC=$(HANDOFF_SDC) HANDOFF_FULL_SDC=$(TOP_SDC) \
	  HANDOFF_TOP=$(HANDOFF_TOP) HANDOFF_REPORTS=$(HANDOFF_REPORTS); \
	$$(call run_layout,flow/wcb_top/handoff.tcl,$(HANDOFF_LOGS)/handoff_$(1)_$(2).log)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_session,$(mode),$(corner)))))

$(HANDOFF_TOP)/wcb_top.lef $(HANDOFF_TOP)/wcb_top_func.sdc: $(HANDOFF_TOP)/wcb_top_func_slow.lib
	test -s $@ && touch $@
$(HANDOFF_TOP)/wcb_top_scan_shift.sdc: $(HANDOFF_TOP)/wcb_top_scan_shift_slow.lib
	test -s $@ && touch $@
$(HANDOFF_TOP)/wcb_top_%.spef: $(HANDOFF_TOP)/wcb_top_func_%.lib
	test -s $@ && touch $@

# ============================================================================
# Copied views
# ============================================================================

# The top's GDS already holds the bank's layout, merged when it was
# streamed; the check confirms it.
$(HANDOFF_TOP)/wcb_top.gds: $(HANDOFF_WORK)/inputs.stamp
	mkdir -p $(@D)
	cp $(TOP)/final.gds $@

$(HANDOFF_TOP)/wcb_top.v: $(HANDOFF_WORK)/inputs.stamp
	mkdir -p $(@D)
	cp $(TOP)/final.v $@

$(HANDOFF_BANK)/wcb_bank.v: $(HANDOFF_WORK)/inputs.stamp
	mkdir -p $(@D)
	cp $(TOP_BANK_VIEWS)/final.v $@

$(HANDOFF_BANK)/wcb_bank.lef: $(HANDOFF_WORK)/inputs.stamp
	mkdir -p $(@D)
	cp $(TOP_BANK_VIEWS)/$(@F) $@

$(HANDOFF_BANK)/wcb_bank_%: $(HANDOFF_WORK)/inputs.stamp
	mkdir -p $(@D)
	cp $(TOP_BANK_VIEWS)/$(@F) $@

$(HANDOFF_SENSOR)/%.sv: models/%.sv
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_SENSOR)/thermal_sensor%: $(TOP_SENSOR_VIEWS)/thermal_sensor%
	mkdir -p $(@D)
	cp $< $@

# ============================================================================
# Manifest
# ============================================================================

HANDOFF_ALL := $(HANDOFF_VIEWS) $(HANDOFF_TOP)/wcb_top.lef \
               $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/wcb_top_$(mode).sdc) \
               $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/wcb_top_$(corner).spef)

$(HANDOFF)/manifest.txt: $(HANDOFF_ALL)
	{ head -1 $(HANDOFF_REPORTS)/reference_func_slow.txt; \
	  tail -q -n +2 $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_REPORTS)/reference_$(mode)_$(corner).txt)); \
	} > $(HANDOFF_REPORTS)/reference.txt
	cd $(HANDOFF) && find wcb_top wcb_bank thermal_sensor -type f | sort | \
	  while read -r file; do printf '%12d  %s  %s\n' $$(stat -c %s $$file) $$(sha256sum $$file | cut -c1-16) $$file; done > manifest.txt
	cat $@

# ============================================================================
# Check
# ============================================================================

# Flat port timing of each mode and corner, with the routed bank netlist
# below each bank instance, for the check of the timing models.
HANDOFF_CHECK    := $(HANDOFF)/check
HANDOFF_FLAT     := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/flat_$(mode)_$(corner)/ports.tsv))

# $(call handoff_flat,MODE,CORNER)
define handoff_flat
$(HANDOFF_CHECK)/flat_$(1)_$(2)/ports.tsv: $(HANDOFF)/manifest.txt scripts/handoff_port_timing.tcl
	rm -rf $$(@D)
	export SIGNOFF_MODE=$(1) PORT_TIMING_CORNER=$(2) PORT_TIMING_OUTPUT=$$(@D) \
	  PORT_TIMING_TOP_NETLIST=$(HANDOFF_TOP)/wcb_top.v PORT_TIMING_TOP_SPEF=$(HANDOFF_TOP)/wcb_top_$(2).spef \
	  PORT_TIMING_BANK_NETLIST=$(HANDOFF_BANK)/wcb_bank.v PORT_TIMING_BANK_SPEF=$(HANDOFF_BANK)/wcb_bank_$(2).spef \
	  PORT_TIMING_SDC=$(HANDOFF_SDC) PORT_TIMING_FULL_SDC=$(TOP_SDC); \
	$$(call run_layout,scripts/handoff_port_timing.tcl,$(HANDOFF_LOGS)/port_timing_$(1)_$(2).log)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_flat,$(mode),$(corner)))))

# Port delays of the models may differ from the flat figures by at most
# HANDOFF_TOLERANCE ps; the integration notes derive it. The outputs are
# compared at the top's port load.
HANDOFF_TOLERANCE    ?= 8.0
HANDOFF_PORT_LOAD    ?= 5.0

# Ports whose constraints a timing model cannot hold are listed with their
# figures and not compared. The false path to the scan outputs in func
# names no start point, and a model keeps only exceptions that start at its
# inputs, so their arcs stay in the model while the flat timing has no
# path. The resets are bounded by set_max_delay without clock latency in
# func, and in scan shift reach the crossings' set_max_delay and the
# banks' reset synchronizers, which the bank's views time by the bank's
# own budget and without a hold arc.
HANDOFF_NOT_COMPARED ?= func:scan_out[*] func:rst_n func:reg_rst_n scan_shift:rst_n scan_shift:reg_rst_n

# $(call check_handoff,VIEWS,REPORT)
define check_handoff
python3 scripts/check_handoff.py --views $(1) --def $(TOP)/final.def --flat $(HANDOFF_CHECK) \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt --sdc $(HANDOFF_SDC) --tolerance $(HANDOFF_TOLERANCE) --load $(HANDOFF_PORT_LOAD) \
	  $(foreach entry,$(HANDOFF_NOT_COMPARED),--not-compared '$(entry)') --report $(2)
endef

handoff-check: $(HANDOFF)/manifest.txt $(HANDOFF_FLAT)
	$(call check_handoff,$(HANDOFF),$(HANDOFF_CHECK)/delays.txt)

# Each case edits a copy of one view, and the check must reject the copy
# with the reason that the case's "expect" comment names. Every other view
# of the case is a link to the real one.
HANDOFF_CASES := $(HANDOFF)/cases

handoff-check-cases: $(HANDOFF)/manifest.txt $(HANDOFF_FLAT)
	for case in tests/cases/handoff/*.py; do \
	  name=$$(basename $$case .py); folder=$(HANDOFF_CASES)/$$name; \
	  rm -rf $$folder && mkdir -p $$folder; \
	  for block in wcb_top wcb_bank thermal_sensor; do \
	    mkdir -p $$folder/$$block; \
	    for file in $(HANDOFF)/$$block/*; do ln -s $$(realpath $$file) $$folder/$$block/; done; \
	  done; \
	  python3 $$case $$folder; \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  if $(call check_handoff,$$folder,$$folder/delays.txt) > $$folder/check.log 2>&1; then \
	    echo "$$name: accepted, expected a failure"; exit 1; \
	  fi; \
	  grep '^FAIL' $$folder/check.log | grep -qF -- "$$expected" || \
	    { tail -5 $$folder/check.log; echo "$$name: rejected without '$$expected'"; exit 1; }; \
	  echo "$$name: rejected ($$expected)"; \
	done
