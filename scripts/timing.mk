# ============================================================================
# timing.mk
# Flat timing of the top with its bank copies
# ============================================================================

FLAT_TIMING       ?= build/flat_timing
FLAT_LOGS         := $(FLAT_TIMING)/logs
FLAT_RUNS         := func_slow func_fast scan_shift_slow scan_shift_fast

# ============================================================================
# Inputs
# ============================================================================

# The routed top is the default. An earlier stage of the top (floorplan,
# place, clock) is timed on wires estimated from its placement, and before
# its clock tree with every clock ideal.
FLAT_TOP_STAGE    ?= final
FLAT_TOP_NETLIST  ?= $(TOP)/$(FLAT_TOP_STAGE).v
ifeq ($(FLAT_TOP_STAGE),final)
FLAT_TOP_WIRES    ?= extracted
else
FLAT_TOP_WIRES    ?= estimate
endif
ifneq ($(filter floorplan place,$(FLAT_TOP_STAGE)),)
FLAT_TOP_CLOCK    ?= ideal
else
FLAT_TOP_CLOCK    ?= propagated
endif

# SPEF names hold the corner in place of %. FLAT_TOP_WIRES = none times the
# top without wires, which the summary states.
FLAT_TOP_SPEF     ?= $(TOP)/$(FLAT_TOP_STAGE)_%.spef
FLAT_BANK_NETLIST ?= $(BANK)/final.v
FLAT_BANK_SPEF    ?= $(BANK)/wcb_bank_%.spef

# FLAT_BANK_MODEL = views times the same top with the bank's Liberty views
# in place of its netlist, for comparison with the flat result.
FLAT_BANK_MODEL   ?= netlist
FLAT_BANK_VIEWS   ?= $(TOP_BANK_VIEWS)

# Drivers inside the banks, and at the top once it has wires, that may lack
# parasitics before the check fails.
FLAT_UNANNOTATED_LIMIT ?= 10

FLAT_ESTIMATE     := $(FLAT_TIMING)/top_estimate.spef

# $(call flat_top_spef,CORNER)
flat_top_spef = $(if $(filter extracted,$(FLAT_TOP_WIRES)),$(subst %,$(1),$(FLAT_TOP_SPEF)),$(if $(filter estimate,$(FLAT_TOP_WIRES)),$(FLAT_ESTIMATE),none))

# ============================================================================
# Sessions
# ============================================================================

# $(call run_flat_timing,MODE,CORNER,OUTPUT,LOG)
# Each mode and corner is timed in a session of its own, on one thread and
# in up to 7 GB, so make -j4 runs the four side by side. The session's exit
# status is kept so that every run reports before the target judges.
define run_flat_timing
mkdir -p $(3) $(dir $(4)) && \
	SIGNOFF_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUTPUT=$(3) FLAT_SDC=$(TOP_SDC) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_WIRES=$(FLAT_TOP_WIRES) \
	FLAT_TOP_SPEF=$(call flat_top_spef,$(2)) \
	FLAT_TOP_CLOCK=$(FLAT_TOP_CLOCK) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
	FLAT_BANK_SPEF=$(subst %,$(2),$(FLAT_BANK_SPEF)) \
	FLAT_BANK_VIEW=$(if $(filter views,$(FLAT_BANK_MODEL)),$(FLAT_BANK_VIEWS)/wcb_bank_$(2).lib) \
	FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) TOP_SENSOR_VIEWS=$(TOP_SENSOR_VIEWS) \
	sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(4) 2>&1
endef

.PHONY: flat-timing flat-timing-cases flat-timing-case

flat-timing: $(FLAT_RUNS:%=$(FLAT_TIMING)/%/status)
	cat $(FLAT_RUNS:%=$(FLAT_TIMING)/%/summary.txt) > $(FLAT_TIMING)/summary.txt
	grep -E '^(run|top_[a-z]+|banks|[a-z]+_(worst_slack_ps|tns_ps|failing_endpoints)|FAIL|result) ' \
	  $(FLAT_TIMING)/summary.txt
	for run in $(FLAT_RUNS); do \
	  test "$$(cat $(FLAT_TIMING)/$$run/status)" = 0 || { echo "flat timing failed: $$run"; exit 1; }; \
	done

# A run is named MODE_CORNER. Its status file holds the session's exit
# status and is written even when the session fails.
$(FLAT_TIMING)/%/status: FORCE $(if $(filter estimate,$(FLAT_TOP_WIRES)),$(FLAT_ESTIMATE))
	start=$$(date +%s); status=0; \
	$(call run_flat_timing,$(patsubst %_$(lastword $(subst _, ,$*)),%,$*),$(lastword $(subst _, ,$*)),$(@D),$(FLAT_LOGS)/$*.log) \
	  || status=$$?; \
	echo "$$status" > $@; \
	echo "$*: exit $$status after $$(( $$(date +%s) - start )) s" | tee $(@D)/seconds

# ============================================================================
# Top wires before routing
# ============================================================================

# The placed top's wires are estimated by OpenROAD from its DEF, with the
# kit's layer values. ASAP7 has one set of wire values, so one file serves
# both corners.
export define FLAT_ESTIMATE_SCRIPT
read_lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$${vt}_1x_220121a.lef }
read_lef $(TOP_BANK_VIEWS)/wcb_bank.lef
read_lef $(TOP_SENSOR_VIEWS)/thermal_sensor.lef
foreach file [glob $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_*.lib*] {
  if {![string match *_250407.lib* $$file] && ![string match *_FAKE.lib $$file]} { read_liberty $$file }
}
read_liberty $(TOP_BANK_VIEWS)/wcb_bank_slow.lib
read_liberty $(TOP_SENSOR_VIEWS)/thermal_sensor_ss.lib
read_def $(TOP)/$(FLAT_TOP_STAGE).def
source $(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $(FLAT_ESTIMATE)
endef

$(FLAT_ESTIMATE): $(TOP)/$(FLAT_TOP_STAGE).def
	mkdir -p $(FLAT_LOGS)
	printf '%s\n' "$$FLAT_ESTIMATE_SCRIPT" > $(FLAT_TIMING)/top_estimate.tcl
	openroad -no_init -no_splash -threads 1 -exit $(FLAT_TIMING)/top_estimate.tcl \
	  > $(FLAT_LOGS)/top_estimate.log 2>&1 || { tail -20 $(FLAT_LOGS)/top_estimate.log; exit 1; }

# ============================================================================
# Bad inputs
# ============================================================================

# $(call expect_flat_failure,CASE,REASON,SETTINGS)
# One func session at the slow corner, without top wires, that must fail
# for the reason named.
define expect_flat_failure
if $(MAKE) --no-print-directory flat-timing-case FLAT_CASE=$(1) FLAT_TOP_WIRES=none $(3); then \
	  echo "$(1): accepted, expected a failure"; exit 1; \
	fi; \
	grep '^FAIL' $(FLAT_TIMING)/cases/$(1)/summary.txt | grep -qF -- '$(2)' \
	  || { echo "$(1): failed without '$(2)'"; exit 1; }; \
	echo "$(1): failed ($(2))"
endef

# The check must fail on a bank netlist with a cell that no library has and
# on a bank SPEF that is missing.
flat-timing-cases:
	mkdir -p $(FLAT_TIMING)/cases
	tests/cases/flat_unknown_cell.sh $(FLAT_BANK_NETLIST) $(FLAT_TIMING)/cases/unknown_cell.v
	$(call expect_flat_failure,unknown_cell,unlinked cell BUFx2_ASAP7_75t_Q,FLAT_BANK_NETLIST=$(FLAT_TIMING)/cases/unknown_cell.v)
	$(call expect_flat_failure,missing_spef,cannot read,FLAT_BANK_SPEF=$(FLAT_TIMING)/cases/missing.spef)

flat-timing-case:
	$(call run_flat_timing,func,slow,$(FLAT_TIMING)/cases/$(FLAT_CASE),$(FLAT_TIMING)/cases/$(FLAT_CASE)/session.log)
