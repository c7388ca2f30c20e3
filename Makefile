# ============================================================================
# Makefile
# Build of the bank partition and the top level
# ============================================================================

SHELL          := /bin/bash
.SHELLFLAGS    := -eo pipefail -c
.DEFAULT_GOAL  := bank

PLATFORM_DIR   ?= /opt/orfs/flow/platforms/asap7
export PLATFORM_DIR

# Build folders of the two levels, set before the includes whose rules name
# them
BANK           ?= build/bank
BANK_LOGS      := $(BANK)/logs
TOP            ?= build/top

include tools/tools.mk
include flow/wcb_top.mk
include flow/wcb_top_route.mk
include model/model.mk
include flow/wcb_top_check.mk
include flow/wcb_top_handoff.mk
include tools/equiv.mk
include signoff/signoff.mk
include scripts/timing.mk
include scripts/scan.mk
include scripts/verify.mk

.PHONY: FORCE
FORCE:

# ============================================================================
# Content stamps
# ============================================================================

# A stage depends on a stamp that holds the hash of its inputs and settings.
# The stamp is rewritten only when that hash changes, so a stage is redone
# when the content of its inputs changes and not when their dates do.
# $(call content_stamp,FILES,SETTINGS)
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# ============================================================================
# Bank partition
# ============================================================================

# The bank's top and package are named; the units below it are found by
# module name in rtl/. Every RTL file but the spine's counts for the stamp.
SPINE_UNITS    := wcb_top wcb_l2_port wcb_format wcb_steer wcb_hold_buffer \
                  wcb_mc_arbiter wcb_mc_response wcb_regs wcb_reg_port \
                  wcb_sensor_if wcb_reset thermal_sensor
BANK_SOURCES   := rtl/wcb_pkg.sv rtl/wcb_bank.sv
BANK_RTL       := $(filter-out $(SPINE_UNITS:%=rtl/%.sv),$(wildcard rtl/*.sv))
SYNTH_LIBRARY_DIRS := rtl
BANK_SDC       := constraints/wcb_bank.sdc

SYNTH_VT       ?= R L
SYNTH_EFFORT   ?= medium
SYNTH_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                    $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib

BANK_COMMON    := $(wildcard flow/common/*.tcl) flow/wcb_bank/setup.tcl

export BANK_BUILD := $(BANK)
export BANK_SDC   := $(BANK_SDC)
export BANK_PLACED_GROWTH BANK_PLACE_DENSITY

# Threshold flavors that layout repair may use; SLVT only where a path needs
# it (the specification allows up to 32% of the cells).
BANK_VT        ?= R L SL
export BANK_VT

.PHONY: bank bank-synth bank-floorplan bank-place bank-clock bank-route \
        bank-finish bank-gds bank-abstract bank-picture bank-check bank-check-cases

bank: bank-finish bank-gds bank-abstract bank-check bank-picture

# Each stage's stamp waits for the stage before it (order only) and then
# hashes that stage's DEF, so an unchanged rerun upstream redoes nothing.

# Synthesis
bank-synth: $(BANK)/synth.v

$(BANK)/synth.stamp: FORCE
	$(call content_stamp,$(BANK_RTL) $(BANK_SDC) tools/synth.tcl,$(SYNTH_VT) $(SYNTH_EFFORT) $(SYNTH_MACRO_LIBS))

$(BANK)/synth.v: $(BANK)/synth.stamp
	$(call run_synthesis,wcb_bank,$(BANK_SOURCES),$(BANK_SDC),$(BANK),$(BANK_LOGS)/synth.log)

# Floorplan, scan flops and power grid
bank-floorplan: $(BANK)/floorplan.odb

$(BANK)/floorplan.stamp: FORCE | $(BANK)/synth.v
	$(call content_stamp,$(BANK)/synth.v $(BANK_SDC) $(BANK_COMMON) flow/wcb_bank/floorplan.tcl,$(BANK_PLACED_GROWTH) $(BANK_VT))

$(BANK)/floorplan.odb: $(BANK)/floorplan.stamp
	$(call run_layout,flow/wcb_bank/floorplan.tcl,$(BANK_LOGS)/floorplan.log)

# Placement, scan chains and setup repair
bank-place: $(BANK)/place.odb

$(BANK)/place.stamp: FORCE | $(BANK)/floorplan.odb
	$(call content_stamp,$(BANK)/floorplan.def $(BANK_SDC) $(BANK_COMMON) flow/wcb_bank/place.tcl,$(BANK_PLACE_DENSITY) $(BANK_VT))

$(BANK)/place.odb: $(BANK)/place.stamp
	$(call run_layout,flow/wcb_bank/place.tcl,$(BANK_LOGS)/place.log)

# Clock tree and hold repair
bank-clock: $(BANK)/clock.odb

$(BANK)/clock.stamp: FORCE | $(BANK)/place.odb
	$(call content_stamp,$(BANK)/place.def $(BANK_SDC) $(BANK_COMMON) flow/wcb_bank/clock.tcl tools/layout_hooks.tcl,$(BANK_VT))

$(BANK)/clock.odb: $(BANK)/clock.stamp
	$(call run_layout,flow/wcb_bank/clock.tcl,$(BANK_LOGS)/clock.log)

# Global routing
bank-route: $(BANK)/route.odb

$(BANK)/route.stamp: FORCE | $(BANK)/clock.odb
	$(call content_stamp,$(BANK)/clock.def $(BANK_SDC) $(BANK_COMMON) flow/wcb_bank/route.tcl,$(BANK_VT))

$(BANK)/route.odb: $(BANK)/route.stamp
	$(call run_layout,flow/wcb_bank/route.tcl,$(BANK_LOGS)/route.log)

# Abstract and timing views for the top, one session a corner; the slow
# session also writes the LEF abstract
BANK_ABSTRACT_STAGE ?= final

bank-abstract: $(BANK)/wcb_bank_slow.lib $(BANK)/wcb_bank_typical.lib $(BANK)/wcb_bank_fast.lib

$(BANK)/abstract.stamp: FORCE | $(BANK)/$(BANK_ABSTRACT_STAGE).odb
	$(call content_stamp,$(BANK)/$(BANK_ABSTRACT_STAGE).def $(BANK_SDC) $(BANK_COMMON) flow/wcb_bank/abstract.tcl,$(BANK_ABSTRACT_STAGE))

$(BANK)/wcb_bank_%.lib: $(BANK)/abstract.stamp
	export BANK_CORNERS=$* BANK_ABSTRACT_STAGE=$(BANK_ABSTRACT_STAGE); \
	$(call run_layout,flow/wcb_bank/abstract.tcl,$(BANK_LOGS)/abstract_$*.log)

# The slow corner's session writes the abstract
$(BANK)/wcb_bank.lef: $(BANK)/wcb_bank_slow.lib

# Layout pictures
bank-picture: $(BANK)/place.png

$(BANK)/%.png: $(BANK)/%.odb flow/wcb_bank/picture.tcl
	export BANK_PICTURE_STAGE=$*; $(call run_picture,flow/wcb_bank/picture.tcl,$(BANK_LOGS)/picture_$*.log)

# Floorplan and scan targets of the placed bank
bank-check: $(BANK)/place.odb
	scripts/check_floorplan.tcl -scan $(BANK)/place.def | tee $(BANK)/reports/check_floorplan.rpt

# The check must reject each bad layout in tests/cases for the reason that
# its "expect" comment names.
bank-check-cases:
	mkdir -p $(BANK_LOGS)
	for layout in $(filter-out tests/cases/top_%,$(wildcard tests/cases/*.def)); do \
	  log=$(BANK_LOGS)/check_$$(basename $$layout .def).log; \
	  expected=$$(sed -n 's/^# expect: //p' $$layout); \
	  if scripts/check_floorplan.tcl $$layout > $$log; then \
	    echo "$$layout: accepted, expected a failure"; exit 1; \
	  fi; \
	  grep -q "FAIL .*$$expected" $$log || { echo "$$layout: rejected without '$$expected'"; exit 1; }; \
	  echo "$$layout: rejected ($$expected)"; \
	done

# Detailed routing and fill
bank-finish: $(BANK)/final.odb

$(BANK)/final.stamp: FORCE | $(BANK)/route.odb
	$(call content_stamp,$(BANK)/route.def $(BANK_SDC) $(BANK_COMMON) flow/wcb_bank/finish.tcl tools/layout_hooks.tcl,$(BANK_VT))

$(BANK)/final.odb: $(BANK)/final.stamp
	$(call run_layout,flow/wcb_bank/finish.tcl,$(BANK_LOGS)/finish.log)

# GDS of the routed bank. KLayout reads the DEF with a run-time copy of the
# kit's technology file whose LEF paths are made absolute; the arrays have
# no layout of their own.
FLOW_HOME      ?= /opt/orfs/flow
BANK_LEFS      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_32x46.lef
BANK_CELL_GDS  := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

bank-gds: $(BANK)/final.gds

$(BANK)/final.gds: $(BANK)/final.odb
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(BANK_LEFS),<lef-files>$(lef)</lef-files>)|' \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt > $(BANK)/asap7.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=wcb_bank -rd in_def=$(BANK)/final.def \
	  -rd in_files="$(BANK_CELL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$(BANK)/asap7.lyt -r $(FLOW_HOME)/util/def2stream.py > $(BANK_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(BANK_LOGS)/gds.log; exit 1; }
