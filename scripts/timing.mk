# ============================================================================
# timing.mk
# Flat timing of the top with its bank copies
# ============================================================================

FLAT_TIMING       ?= build/flat_timing
FLAT_LOGS         := $(FLAT_TIMING)/logs
FLAT_RUNS         := func_slow func_fast scan_shift_slow scan_shift_fast
FLAT_BANKS        := u_bank0 u_bank1 u_bank2 u_bank3

# Threads of each session; make -j4 runs the four sessions on 8 in all.
FLAT_THREADS      ?= 2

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

# SPEF names hold the corner in place of %. The routed top takes the SPEF
# that its finish stage wrote. Where that stage's extraction refused the
# layout because of shorts left by the router, the top is extracted here
# from its DEF by OpenROAD, as sign-off extracts it, and every net keeps
# its own metal. FLAT_TOP_WIRES = none times the top without wires, which
# the summary states.
FLAT_EXTRACTED    := $(FLAT_TIMING)/top_slow.spef $(FLAT_TIMING)/top_fast.spef
FLAT_TOP_SPEF     ?= $(if $(wildcard $(TOP)/$(FLAT_TOP_STAGE)_slow.spef),$(TOP)/$(FLAT_TOP_STAGE)_%.spef,$(FLAT_TIMING)/top_%.spef)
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

# Top wires that this file makes before the sessions
FLAT_TOP_WIRE_FILES := $(if $(filter estimate,$(FLAT_TOP_WIRES)),$(FLAT_ESTIMATE)) \
                       $(if $(filter extracted,$(FLAT_TOP_WIRES)),$(filter $(FLAT_EXTRACTED),$(foreach corner,slow fast,$(call flat_top_spef,$(corner)))))

# ============================================================================
# Sessions
# ============================================================================

# $(call run_flat_timing,MODE,CORNER,OUTPUT,LOG)
# Each mode and corner is timed in a session of its own, in up to 7 GB,
# so make -j4 runs the four side by side. On the routed top a session takes
# one to two hours, most of it in the 16 crossing searches, and about 9
# minutes in the SDC, whose port budgets measure the clock at every
# register of the flat design.
define run_flat_timing
rm -rf $(3) && mkdir -p $(3) $(dir $(4)) && \
	SIGNOFF_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUTPUT=$(3) FLAT_SDC=$(TOP_SDC) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_WIRES=$(FLAT_TOP_WIRES) \
	FLAT_TOP_SPEF=$(call flat_top_spef,$(2)) \
	FLAT_TOP_CLOCK=$(FLAT_TOP_CLOCK) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
	FLAT_BANK_SPEF=$(subst %,$(2),$(FLAT_BANK_SPEF)) \
	FLAT_BANK_VIEW=$(if $(filter views,$(FLAT_BANK_MODEL)),$(FLAT_BANK_VIEWS)/wcb_bank_$(2).lib) \
	FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) TOP_SENSOR_VIEWS=$(TOP_SENSOR_VIEWS) \
	sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(4) 2>&1
endef

# Every run must leave these summary lines, each after its check's name
# (setup or hold), and these reports. A crossing that no path takes is
# listed as none.
FLAT_SUMMARY_KEYS := worst_slack_ps tns_ps failing_endpoints \
                     $(foreach bank,$(FLAT_BANKS),$(foreach crossing,spine_to_bank bank_to_spine bank_to_bank_in bank_to_bank_out,$(bank)_$(crossing)))
FLAT_REPORTS      := %.rpt %_ends.rpt %_crossings.rpt

# $(call check_flat_run,RUN_FOLDER,CHECK)
# Prints what is wrong with one run and fails if anything is: a session
# that did not end, ended by a signal or failed, a missing report or a
# missing summary line.
define check_flat_run
problems=""; \
	status=$$(cat $(1)/status 2>/dev/null || echo none); \
	case $$status in \
	  0) ;; \
	  none) problems="$$problems; session did not end" ;; \
	  *) if [ $$status -gt 128 ]; then problems="$$problems; session killed by signal $$(( status - 128 ))"; \
	     else problems="$$problems; session exit $$status"; fi ;; \
	esac; \
	for report in summary.txt $(subst %,$(2),$(FLAT_REPORTS)); do \
	  test -s $(1)/$$report || problems="$$problems; no $$report"; \
	done; \
	for key in $(addprefix $(2)_,$(FLAT_SUMMARY_KEYS)); do \
	  grep -q "^$$key " $(1)/summary.txt 2>/dev/null || problems="$$problems; missing $$key"; \
	done; \
	grep -q '^result  *PASS$$' $(1)/summary.txt 2>/dev/null || \
	  problems="$$problems$$(grep '^FAIL ' $(1)/summary.txt 2>/dev/null | sed 's/^FAIL  */; /' | tr -d '\n')"; \
	if [ -n "$$problems" ]; then echo "$(1): FAIL$${problems#;}"; false; else echo "$(1): PASS"; fi
endef

# $(call flat_check_name,RUN)
flat_check_name = $(if $(filter %_slow,$(1)),setup,hold)

.PHONY: flat-timing flat-timing-compare flat-timing-cases flat-timing-case

flat-timing: $(FLAT_RUNS:%=$(FLAT_TIMING)/%/status)
	cat $(wildcard $(FLAT_RUNS:%=$(FLAT_TIMING)/%/summary.txt)) /dev/null > $(FLAT_TIMING)/summary.txt
	grep -E '^(run|top_[a-z]+|banks|[a-z]+_(worst_slack_ps|tns_ps|failing_endpoints)|FAIL|result) ' \
	  $(FLAT_TIMING)/summary.txt || true
	@failed=0; \
	$(foreach run,$(FLAT_RUNS),{ $(call check_flat_run,$(FLAT_TIMING)/$(run),$(call flat_check_name,$(run))); } || failed=1;) \
	exit $$failed

# A run is named MODE_CORNER. Its status file holds the session's exit
# status and is written even when the session fails.
$(FLAT_TIMING)/%/status: FORCE $(FLAT_TOP_WIRE_FILES)
	start=$$(date +%s); status=0; \
	$(call run_flat_timing,$(patsubst %_$(lastword $(subst _, ,$*)),%,$*),$(lastword $(subst _, ,$*)),$(@D),$(FLAT_LOGS)/$*.log) \
	  || status=$$?; \
	echo "$$status" > $@; \
	echo "$*: exit $$status after $$(( $$(date +%s) - start )) s" | tee $(@D)/seconds

# The same top timed with the bank views (FLAT_BANK_MODEL = views) in
# FLAT_VIEWS_TIMING, line by line against the flat run: worst slack and
# every crossing, in ps.
FLAT_VIEWS_TIMING ?= $(FLAT_TIMING)/views

flat-timing-compare:
	{ printf "%-16s %-32s %9s %9s %7s\n" run line flat views difference; \
	for run in $(FLAT_RUNS); do \
	  awk -v run=$$run 'FNR == NR { view[$$1] = $$2; next } \
	    $$1 ~ /_(worst_slack_ps|spine_to_bank|bank_to_spine|bank_to_bank_in|bank_to_bank_out)$$/ { \
	      flat = $$2; views = ($$1 in view) ? view[$$1] : "none"; \
	      difference = (flat ~ /^-?[0-9.]+$$/ && views ~ /^-?[0-9.]+$$/) ? sprintf("%+.1f", flat - views) : "-"; \
	      printf "%-16s %-32s %9s %9s %7s\n", run, $$1, flat, views, difference }' \
	    $(FLAT_VIEWS_TIMING)/$$run/summary.txt $(FLAT_TIMING)/$$run/summary.txt; \
	done; } | tee $(FLAT_TIMING)/comparison.txt

# ============================================================================
# Top wires
# ============================================================================

# Both OpenROAD sessions read the top's DEF of the stage timed. A stamp
# holds the hash of that DEF and of the bank abstract, so the wires are
# made again for another top and not for a newer date.
export define FLAT_LAYOUT_SCRIPT
read_lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$${vt}_1x_220121a.lef }
read_lef $(TOP_BANK_VIEWS)/wcb_bank.lef
read_lef $(TOP_SENSOR_VIEWS)/thermal_sensor.lef
read_def $(TOP)/$(FLAT_TOP_STAGE).def
endef

$(FLAT_TIMING)/top_wires.stamp: FORCE
	$(call content_stamp,$(TOP)/$(FLAT_TOP_STAGE).def $(TOP_BANK_VIEWS)/wcb_bank.lef,$(TOP) $(FLAT_TOP_STAGE))

# $(call run_flat_openroad,SCRIPT,NAME)
define run_flat_openroad
mkdir -p $(FLAT_LOGS)
	printf '%s\n' "$$FLAT_LAYOUT_SCRIPT" "$$FLAT_$(1)_SCRIPT" > $(FLAT_TIMING)/top_$(2).tcl
	openroad -no_init -no_splash -threads 1 -exit $(FLAT_TIMING)/top_$(2).tcl \
	  > $(FLAT_LOGS)/top_$(2).log 2>&1 || { tail -20 $(FLAT_LOGS)/top_$(2).log; exit 1; }
endef

# A placed top's wires are estimated from its placement with the kit's
# layer values. ASAP7 has one set of wire values, so one file serves both
# corners.
export define FLAT_ESTIMATE_SCRIPT
foreach file [glob $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_*.lib*] {
  if {![string match *_250407.lib* $$file] && ![string match *_FAKE.lib $$file]} { read_liberty $$file }
}
read_liberty $(TOP_BANK_VIEWS)/wcb_bank_slow.lib
read_liberty $(TOP_SENSOR_VIEWS)/thermal_sensor_ss.lib
source $(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $(FLAT_ESTIMATE)
endef

$(FLAT_ESTIMATE): $(FLAT_TIMING)/top_wires.stamp
	$(call run_flat_openroad,ESTIMATE,estimate)

# A routed top is extracted with the kit's extraction rules. They hold one
# process corner, so both corners' files carry the same values, written
# under each corner's name.
export define FLAT_EXTRACTION_SCRIPT
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $(PLATFORM_DIR)/rcx_patterns.rules
write_spef $(FLAT_TIMING)/top_slow.spef
write_spef $(FLAT_TIMING)/top_fast.spef
endef

$(FLAT_EXTRACTED) &: $(FLAT_TIMING)/top_wires.stamp
	$(call run_flat_openroad,EXTRACTION,extraction)

# ============================================================================
# Bad inputs
# ============================================================================

# $(call expect_flat_failure,CASE,REASON,SETTINGS,LIMIT)
# One func session at the slow corner, without top wires, that must fail,
# and whose run check must name the reason. LIMIT may bound the session
# with ulimit.
define expect_flat_failure
if ( $(4) $(MAKE) --no-print-directory flat-timing-case FLAT_CASE=$(1) FLAT_TOP_WIRES=none $(3) ); then \
	  echo "$(1): accepted, expected a failure"; exit 1; \
	fi; \
	if ( $(call check_flat_run,$(FLAT_TIMING)/cases/$(1),setup) ) > $(FLAT_TIMING)/cases/$(1).check; then \
	  echo "$(1): the run check passed, expected a failure"; exit 1; \
	fi; \
	cat $(FLAT_TIMING)/cases/$(1).check; \
	grep -qF -- '$(2)' $(FLAT_TIMING)/cases/$(1).check || { echo "$(1): failed without '$(2)'"; exit 1; }; \
	echo "$(1): failed ($(2))"
endef

# The check must fail on a bank netlist with a cell that no library has, on
# a bank SPEF that is missing and on a session that is killed. The first
# also leaves a summary without its slack and crossing lines.
flat-timing-cases:
	mkdir -p $(FLAT_TIMING)/cases
	tests/cases/flat_unknown_cell.sh $(FLAT_BANK_NETLIST) $(FLAT_TIMING)/cases/unknown_cell.v
	$(call expect_flat_failure,unknown_cell,unlinked cell BUFx2_ASAP7_75t_Q,FLAT_BANK_NETLIST=$(FLAT_TIMING)/cases/unknown_cell.v)
	grep -qF 'missing setup_u_bank3_bank_to_bank_out' $(FLAT_TIMING)/cases/unknown_cell.check
	$(call expect_flat_failure,missing_spef,cannot read,FLAT_BANK_SPEF=$(FLAT_TIMING)/cases/missing.spef)
	$(call expect_flat_failure,killed,session killed by signal,,ulimit -t 5 -c 0;)

flat-timing-case:
	status=0; \
	$(call run_flat_timing,func,slow,$(FLAT_TIMING)/cases/$(FLAT_CASE),$(FLAT_TIMING)/cases/$(FLAT_CASE)/session.log) \
	  || status=$$?; \
	echo "$$status" > $(FLAT_TIMING)/cases/$(FLAT_CASE)/status; \
	exit $$status

# ============================================================================
# ECO margins
# ============================================================================

# Every end's slack as the top ECO times it, one corner a session, set
# against the sign-off command's own table of the same layout. The sign-off
# run must be one of the final layout in $(TOP).
ECO_MARGIN         ?= build/eco_margin
ECO_MARGIN_SIGNOFF ?= $(SIGNOFF_OUT)/wcb_top
ECO_MARGIN_LIMIT   ?= 20

# The sessions list ends up to this slack, which must exceed the limit by
# more than any difference, or the comparison fails on the ends it lacks.
ECO_MARGIN_LISTING ?= 100
ECO_MARGIN_RUNS    := func_slow func_fast scan_shift_slow scan_shift_fast
ECO_MARGIN_CASES   := tests/cases/eco_margin

# ECO_MARGIN_WIRES = signoff times the flow's sessions on the sign-off's own
# SPEF of the layout, which leaves the part of the difference that is not
# in the wires.
ECO_MARGIN_WIRES   ?= flow
eco_margin_spef     = $(if $(filter signoff,$(ECO_MARGIN_WIRES)),ECO_SLACK_SPEF="slow $(ECO_MARGIN_SIGNOFF)/parasitics/SS.spef fast $(ECO_MARGIN_SIGNOFF)/parasitics/FF.spef")

# $(call eco_margin_compare,FLOW,SIGNOFF,MODE,CHECK,ENDS)
eco_margin_compare = python3 scripts/slack_difference.py --flow $(1) --signoff $(2) \
	--mode $(3) --check $(4) --limit $(ECO_MARGIN_LIMIT) --flow-limit $(ECO_MARGIN_LISTING) $(if $(5),--ends $(5))

.PHONY: eco-margin eco-margin-cases

eco-margin: $(ECO_MARGIN_RUNS:%=$(ECO_MARGIN)/%.tsv)
	status=0; \
	for run in $(ECO_MARGIN_RUNS); do \
	  mode=$${run%_*}; corner=$${run##*_}; \
	  case $$corner in slow) code=SS; check=setup ;; *) code=FF; check=hold ;; esac; \
	  $(call eco_margin_compare,$(ECO_MARGIN)/$$run.tsv,$(ECO_MARGIN_SIGNOFF)/timing/$$mode/$$code/sta.tsv,$$mode,$$check,$(ECO_MARGIN)/$${run}_ends.tsv) \
	    || status=1; \
	done > $(ECO_MARGIN)/summary.txt; \
	cat $(ECO_MARGIN)/summary.txt; \
	exit $$status

# A run is named MODE_CORNER; setup is read at the slow corner and hold at
# the fast one.
$(ECO_MARGIN)/%.tsv: private TOOL_THREADS := 1
$(ECO_MARGIN)/%.tsv: FORCE
	export SIGNOFF_MODE=$(patsubst %_$(lastword $(subst _, ,$*)),%,$*) \
	  TOP_CORNERS=$(lastword $(subst _, ,$*)) ECO_SLACK_OUTPUT=$@.part ECO_SLACK_LIMIT=$(ECO_MARGIN_LISTING) \
	  ECO_SLACK_CHECKS=$(lastword $(subst _, ,$*)):$(if $(filter %_slow,$*),max,min) $(eco_margin_spef); \
	$(call run_layout,scripts/eco_slack.tcl,$(ECO_MARGIN)/logs/$*.log)
	mv $@.part $@

# The comparison must fail on an end that the sign-off's table lacks, on a
# slack that is not a number and on an end under the limit that the flow's
# listing lacks, and pass on the same ends in full.
eco-margin-cases:
	$(call eco_margin_compare,$(ECO_MARGIN_CASES)/flow.tsv,$(ECO_MARGIN_CASES)/signoff.tsv,func,hold,)
	@for case in missing_end:'not in the sign-off' garbled:'is not a number' flow_short:'absent in the flow'; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  flow=$(ECO_MARGIN_CASES)/flow.tsv; signoff=$(ECO_MARGIN_CASES)/signoff.tsv; \
	  case $$name in flow_short) flow=$(ECO_MARGIN_CASES)/$$name.tsv ;; *) signoff=$(ECO_MARGIN_CASES)/$$name.tsv ;; esac; \
	  if output=$$($(call eco_margin_compare,$$flow,$$signoff,func,hold,)); then \
	    echo "$$name: accepted, expected a failure"; exit 1; \
	  fi; \
	  echo "$$output"; \
	  echo "$$output" | grep -qF "$$expected" || { echo "$$name: failed without '$$expected'"; exit 1; }; \
	  echo "$$name: failed ($$expected)"; \
	done

# ============================================================================
# Sensor interface
# ============================================================================

# START and the code capture of the routed top in func, with the bank
# views. The sensor's slow view holds the data sheet's figures (150 ps
# setup, code 1.6 ns after the edge), and its fast view scales them, so the
# fast corner is also timed with the slow view's figures.
SENSOR_TIMING     ?= build/sensor_timing
SENSOR_RUNS       := slow fast fast_sheet
SENSOR_CASE_VIEW  := $(SENSOR_TIMING)/cases/late_code.lib

# $(call run_sensor_timing,CORNER,SENSOR_VIEW,OUTPUT)
define run_sensor_timing
rm -rf $(3) && mkdir -p $(3) && \
	SIGNOFF_MODE=func SENSOR_CORNER=$(1) SENSOR_VIEW=$(2) SENSOR_OUTPUT=$(3) SENSOR_SDC=$(TOP_SDC) \
	SENSOR_TOP_NETLIST=$(TOP)/final.v SENSOR_TOP_SPEF=$(TOP)/final_$(1).spef \
	SENSOR_BANK_VIEW=$(TOP_BANK_VIEWS)/wcb_bank_$(1).lib \
	sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/sensor_timing.tcl > $(3)/session.log 2>&1
endef

# $(call sensor_run_settings,RUN) gives the corner and the sensor view
sensor_run_settings = $(if $(filter slow,$(1)),slow $(TOP_SENSOR_VIEWS)/thermal_sensor_ss.lib,$(if $(filter fast,$(1)),fast $(TOP_SENSOR_VIEWS)/thermal_sensor_ff.lib,fast $(TOP_SENSOR_VIEWS)/thermal_sensor_ss.lib))

.PHONY: sensor-timing sensor-timing-case

# A run passes only with its summary ending in PASS.
sensor-timing:
	@failed=0; \
	$(foreach run,$(SENSOR_RUNS),\
	  $(call run_sensor_timing,$(word 1,$(call sensor_run_settings,$(run))),$(word 2,$(call sensor_run_settings,$(run))),$(SENSOR_TIMING)/$(run)) || true; \
	  grep -E '^(run|sensor_view|clk_sensor_period_ps|start_[a-z]+|code_worst_[a-z]+|code_capture_registers|done_[a-z]+|FAIL|result) ' $(SENSOR_TIMING)/$(run)/summary.txt \
	    || { echo "$(run): no summary"; tail -5 $(SENSOR_TIMING)/$(run)/session.log; }; \
	  grep -q '^result  *PASS$$' $(SENSOR_TIMING)/$(run)/summary.txt 2>/dev/null || failed=1;) \
	exit $$failed

# The check must fail on a sensor view whose code comes 6 ns after the
# edge, beyond the sensor clock period less the capture setup.
sensor-timing-case:
	mkdir -p $(SENSOR_TIMING)/cases
	tests/cases/sensor/late_code.sh $(TOP_SENSOR_VIEWS)/thermal_sensor_ss.lib $(SENSOR_CASE_VIEW)
	@if $(call run_sensor_timing,slow,$(SENSOR_CASE_VIEW),$(SENSOR_TIMING)/cases/late_code); then \
	  echo "sensor-timing-case: accepted, expected a failure"; exit 1; \
	fi
	@grep '^FAIL .*u_tsense/CODE\[0\] setup slack' $(SENSOR_TIMING)/cases/late_code/summary.txt
	@echo "sensor-timing-case: rejected as expected"
