# ============================================================================
# wcb_top.mk
# Build of the top level, included by the Makefile
# ============================================================================

TOP            ?= build/top
TOP_LOGS       := $(TOP)/logs

TOP_UNITS      := wcb_pkg wcb_sync wcb_clock_gate wcb_clock_mux wcb_reset_mux wcb_reset \
                  wcb_l2_port wcb_format wcb_steer wcb_hold_buffer wcb_mc_arbiter \
                  wcb_mc_response wcb_regs wcb_reg_port wcb_sensor_if wcb_top
TOP_RTL        := $(wildcard $(TOP_UNITS:%=rtl/%.sv))
TOP_SDC        := constraints/wcb_top.sdc

# The banks and the sensor enter the top as hard macros by their views.
TOP_BANK_VIEWS   ?= build/bank
TOP_SENSOR_VIEWS := views
TOP_BANK_LIBS    := $(foreach corner,slow typical fast,$(TOP_BANK_VIEWS)/wcb_bank_$(corner).lib)
TOP_SENSOR_FILES := $(TOP_SENSOR_VIEWS)/thermal_sensor.lef \
                    $(foreach corner,ss tt ff,$(TOP_SENSOR_VIEWS)/thermal_sensor_$(corner).lib)
TOP_MACRO_VIEWS  := $(TOP_BANK_VIEWS)/wcb_bank.lef $(TOP_BANK_LIBS) $(TOP_SENSOR_FILES)

# Synthesis maps to RVT and LVT; layout repair may also take SLVT cells.
TOP_VT            ?= R L SL
TOP_PLACE_DENSITY ?= 0.60
TOP_SCAN_ORDER    ?= location
TOP_COMMON     := $(wildcard flow/common/*.tcl) flow/wcb_top/setup.tcl

export TOP_BUILD        := $(TOP)
export TOP_SDC          := $(TOP_SDC)
export TOP_NETLIST      := $(TOP)/synth.v
export TOP_BANK_VIEWS
export TOP_SENSOR_VIEWS
export TOP_VT
export TOP_PLACE_DENSITY
export TOP_SCAN_ORDER

.PHONY: top top-synth top-floorplan top-place top-clock top-picture top-early

top: top-place top-picture

# ============================================================================
# Synthesis
# ============================================================================

# The spine RTL alone: wcb_bank and thermal_sensor stay black boxes, read by
# their slow Liberty views.
top-synth: $(TOP)/synth.v

$(TOP)/synth.stamp: FORCE $(TOP_BANK_VIEWS)/wcb_bank_slow.lib
	$(call content_stamp,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(TOP_BANK_VIEWS)/wcb_bank_slow.lib $(TOP_SENSOR_VIEWS)/thermal_sensor_ss.lib,$(SYNTH_VT) $(SYNTH_EFFORT))

$(TOP)/synth.v: private SYNTH_MACRO_LIBS := $(TOP_BANK_VIEWS)/wcb_bank_slow.lib $(TOP_SENSOR_VIEWS)/thermal_sensor_ss.lib
$(TOP)/synth.v: $(TOP)/synth.stamp
	$(call run_synthesis,wcb_top,$(TOP_RTL),$(TOP_SDC),$(TOP),$(TOP_LOGS)/synth.log)

# ============================================================================
# Floorplan, pins and supply grid
# ============================================================================

top-floorplan: $(TOP)/floorplan.odb

$(TOP)/floorplan.stamp: FORCE $(TOP)/synth.v $(TOP_MACRO_VIEWS)
	$(call content_stamp,$(TOP)/synth.v $(TOP_SDC) $(TOP_MACRO_VIEWS) $(TOP_COMMON) flow/wcb_top/floorplan.tcl,)

$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(call run_layout,flow/wcb_top/floorplan.tcl,$(TOP_LOGS)/floorplan.log)

# ============================================================================
# Placement
# ============================================================================

top-place: $(TOP)/place.odb

$(TOP)/place.stamp: FORCE $(TOP)/floorplan.odb
	$(call content_stamp,$(TOP)/floorplan.def $(TOP_SDC) $(TOP_MACRO_VIEWS) $(TOP_COMMON) flow/wcb_top/place.tcl tools/layout_hooks.tcl,$(TOP_VT) $(TOP_PLACE_DENSITY))

$(TOP)/place.odb: $(TOP)/place.stamp
	$(call run_layout,flow/wcb_top/place.tcl,$(TOP_LOGS)/place.log)

# ============================================================================
# Clock trees and hold repair
# ============================================================================

top-clock: $(TOP)/clock.odb

$(TOP)/clock.stamp: FORCE $(TOP)/place.odb
	$(call content_stamp,$(TOP)/place.def $(TOP_SDC) $(TOP_MACRO_VIEWS) $(TOP_COMMON) flow/wcb_top/clock.tcl flow/wcb_top/scan_order.tcl scripts/clock_tree_report.tcl tools/layout_hooks.tcl,$(TOP_VT) $(TOP_SCAN_ORDER))

$(TOP)/clock.odb: $(TOP)/clock.stamp
	$(call run_layout,flow/wcb_top/clock.tcl,$(TOP_LOGS)/clock.log)

# ============================================================================
# Pictures and early sign-off
# ============================================================================

top-picture: $(TOP)/place.png

$(TOP)/%.png: $(TOP)/%.odb flow/wcb_top/picture.tcl
	export TOP_PICTURE_STAGE=$*; $(call run_picture,flow/wcb_top/picture.tcl,$(TOP_LOGS)/picture_$*.log)

# The routed top with the banks' own wiring, from the merged GDS. M4 to M7
# are drawn, since the M8 and M9 straps cover the die.
PYTHON_EXE ?= python3

.PHONY: top-layout-picture
top-layout-picture: $(TOP)/final_layout.png

$(TOP)/final_layout.png: $(TOP)/final.gds scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $< $@ --layers $(PLATFORM_DIR)/KLayout/asap7.lyp \
	  --width 1400 --show 40/0,50/0,60/0,70/0

# Constraints and taps of the placed top, judged before routing.
top-early: $(TOP)/place.odb
	signoff run signoff/wcb_top.toml --early $(TOP)/place.def --out build/signoff_early_top \
	  > $(TOP_LOGS)/signoff_early.log 2>&1 || { tail -40 $(TOP_LOGS)/signoff_early.log; exit 1; }
	tail -5 $(TOP_LOGS)/signoff_early.log
