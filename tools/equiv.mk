# ============================================================================
# equiv.mk
# Equivalence of the final netlists and the RTL
# ============================================================================

EQUIV          := build/equiv
EQUIV_WALL_S   ?= 600
EQUIV_SCAN_OUT := scan_out

# Kit libraries, slow corner
EQUIV_NLDM     := $(PLATFORM_DIR)/lib/NLDM
EQUIV_KIT_LIBS := $(foreach vt,R L SL,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
                    $(wildcard $(EQUIV_NLDM)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))

.PHONY: equiv equiv-bank equiv-top equiv-bad-case equiv-revision equiv-revision-bad-case

# The levels run one after the other, to keep make -j within TOOL_THREADS.
.NOTPARALLEL: equiv
equiv: equiv-bank equiv-top

# ============================================================================
# Recipes
# ============================================================================

# $(call copy_equiv_inputs,FOLDER,NETLIST,HINTS)
# The checker refuses inputs in its working folder, so they go one folder
# below. The scan output port becomes a wire in the netlist copy, as the
# reference is written without it.
define copy_equiv_inputs
	rm -rf $(1)
	mkdir -p $(1)/inputs
	cp -r $(3) $(1)/inputs/hints
	sed -z -e 's/\n *$(EQUIV_SCAN_OUT),\n/\n/' -e 's/,\n *$(EQUIV_SCAN_OUT));/);/' \
	  -e 's/\n\( *\)output \(\[[0-9:]*\] \)\?$(EQUIV_SCAN_OUT);/\n\1wire \2$(EQUIV_SCAN_OUT);/' \
	  $(2) > $(1)/inputs/net.v
endef

# $(call write_equiv_reference,FOLDER,TOP,LIBRARIES,SOURCES)
define write_equiv_reference
	$(SYNTH_TOOL) ref --top $(2) $(addprefix --lib ,$(3)) --remove-port $(EQUIV_SCAN_OUT) \
	  --findings $(1)/inputs/ref.findings -o $(1)/inputs/ref.v $(4) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
endef

# $(call write_equiv_job,FOLDER,TEMPLATE,LIBRARIES)
# The checker also refuses a path through a symbolic link, so every library
# is named by its real path.
define write_equiv_job
	{ cat $(2); echo; echo 'liberty_files:'; \
	  for library in $(3); do echo "  - '$$(readlink -f $$library)'"; done; \
	  echo 'threads:       $(TOOL_THREADS)'; \
	  echo 'budget_wall_s: $(EQUIV_WALL_S)'; } > $(1)/job.yaml
endef

# $(call run_equiv,FOLDER,NAME,EXPECTED_EXIT)
# Only exit 0 is a proof; exit 2 (no answer within the budget) fails too.
define run_equiv
	cd $$(readlink -f $(1)) && SECONDS=0 && status=0 && \
	  { $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1 || status=$$?; } && \
	  sed -n 's/.*Verdict: //p' equiv.log | cut -c1-120 && \
	  echo "equiv: $(2) exit $$status in $$SECONDS s" && \
	  test $$status -eq $(or $(3),0)
endef

# ============================================================================
# Bank partition
# ============================================================================

# The last netlist of each level's flow is compared; EQUIV_STAGE = place
# compares the placed one while the later stages are being worked on.
EQUIV_STAGE        ?= final
EQUIV_BANK_NETLIST  = $(BANK)/$(EQUIV_STAGE).v
EQUIV_BANK_HINTS    = $(BANK)/synth_hints
EQUIV_BANK_RTL      = $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' \
                         designs/wcb_bank.json)
EQUIV_BANK_LIBS     = $(EQUIV_KIT_LIBS) $(EQUIV_NLDM)/fakeregfile_128x64.lib $(EQUIV_NLDM)/fakeram_32x46.lib

equiv-bank: bank-$(subst final,finish,$(EQUIV_STAGE))
	$(call copy_equiv_inputs,$(EQUIV)/bank,$(EQUIV_BANK_NETLIST),$(EQUIV_BANK_HINTS))
	$(call write_equiv_reference,$(EQUIV)/bank,wcb_bank,$(EQUIV_BANK_LIBS),$(EQUIV_BANK_RTL))
	$(call write_equiv_job,$(EQUIV)/bank,tools/equiv/wcb_bank.yaml,$(EQUIV_BANK_LIBS))
	$(call run_equiv,$(EQUIV)/bank,wcb_bank)

# One AND2 of the bank netlist becomes an OR2, and the check must find the
# difference (exit 1).
equiv-bad-case: equiv-bank
	rm -rf $(EQUIV)/bank_bad
	cp -r $(EQUIV)/bank $(EQUIV)/bank_bad
	tests/cases/change_one_gate.sh $(EQUIV)/bank/inputs/net.v $(EQUIV)/bank_bad/inputs/net.v
	$(call run_equiv,$(EQUIV)/bank_bad,wcb_bank with one gate changed,1)

# ============================================================================
# Top level
# ============================================================================

EQUIV_TOP_NETLIST   = $(TOP)/$(EQUIV_STAGE).v
EQUIV_TOP_HINTS     = $(TOP)/synth_hints
EQUIV_TOP_RTL       = $(TOP_RTL)

# Banks and sensor by the views of the top's synthesis
EQUIV_TOP_VIEWS     = $(TOP_BANK_VIEWS)/wcb_bank_slow.lib $(TOP_SENSOR_VIEWS)/thermal_sensor_ss.lib
EQUIV_TOP_LIBS      = $(EQUIV_KIT_LIBS) $(addprefix $(EQUIV)/top/inputs/,$(notdir $(EQUIV_TOP_VIEWS)))

equiv-top: top-$(subst final,finish,$(EQUIV_STAGE))
	$(call copy_equiv_inputs,$(EQUIV)/top,$(EQUIV_TOP_NETLIST),$(EQUIV_TOP_HINTS))
	cp $(EQUIV_TOP_VIEWS) $(EQUIV)/top/inputs/
	$(call write_equiv_reference,$(EQUIV)/top,wcb_top,$(EQUIV_TOP_LIBS),$(EQUIV_TOP_RTL))
	$(call write_equiv_job,$(EQUIV)/top,tools/equiv/wcb_top.yaml,$(EQUIV_TOP_LIBS))
	$(call run_equiv,$(EQUIV)/top,wcb_top)

# ============================================================================
# One unit against an earlier revision of its RTL
# ============================================================================

# A change of form in one unit is proved both ways: the netlist synthesized
# from the current text against the reference of the text at EQUIV_BASE,
# and the netlist of the old text against the reference of the current one.
# The registers keep their names and polarity, so that the hints pair them.
EQUIV_UNIT      ?= wcb_mc_arbiter
EQUIV_BASE      ?= 523e5f2
EQUIV_UNIT_RTL  ?= rtl/wcb_pkg.sv rtl/$(EQUIV_UNIT).sv
EQUIV_REVISION   = $(EQUIV)/revision

# $(call synthesize_unit,FOLDER,SOURCES)
define synthesize_unit
	$(SYNTH_TOOL) --top $(EQUIV_UNIT) $(addprefix --lib ,$(EQUIV_KIT_LIBS)) --threads $(TOOL_THREADS) \
	  --same-polarity --registers keep --stages $(1)/inputs/hints -o $(1)/inputs/net.v $(2) \
	  > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
endef

# $(call prove_revision,FOLDER,REFERENCE_SOURCES,NETLIST_SOURCES,NAME,EXPECTED_EXIT)
define prove_revision
	rm -rf $(1)
	mkdir -p $(1)/inputs
	$(call synthesize_unit,$(1),$(3))
	$(call write_equiv_reference,$(1),$(EQUIV_UNIT),$(EQUIV_KIT_LIBS),$(2))
	$(call write_equiv_job,$(1),tools/equiv/$(EQUIV_UNIT).yaml,$(EQUIV_KIT_LIBS))
	$(call run_equiv,$(1),$(4),$(5))
endef

EQUIV_BASE_RTL   = $(addprefix $(EQUIV_REVISION)/base/,$(EQUIV_UNIT_RTL))

equiv-revision:
	rm -rf $(EQUIV_REVISION)/base
	for file in $(EQUIV_UNIT_RTL); do \
	  mkdir -p $(EQUIV_REVISION)/base/$$(dirname $$file); \
	  git show $(EQUIV_BASE):$$file > $(EQUIV_REVISION)/base/$$file; \
	done
	$(call prove_revision,$(EQUIV_REVISION)/current,$(EQUIV_BASE_RTL),$(EQUIV_UNIT_RTL),$(EQUIV_UNIT) at $(EQUIV_BASE) against the current netlist)
	$(call prove_revision,$(EQUIV_REVISION)/earlier,$(EQUIV_UNIT_RTL),$(EQUIV_BASE_RTL),$(EQUIV_UNIT) against the netlist of $(EQUIV_BASE))

# One AND2 of the current netlist becomes an OR2, and the check must find
# the difference (exit 1).
equiv-revision-bad-case: equiv-revision
	rm -rf $(EQUIV_REVISION)/bad
	cp -r $(EQUIV_REVISION)/current $(EQUIV_REVISION)/bad
	tests/cases/change_one_gate.sh $(EQUIV_REVISION)/current/inputs/net.v $(EQUIV_REVISION)/bad/inputs/net.v
	$(call run_equiv,$(EQUIV_REVISION)/bad,$(EQUIV_UNIT) with one gate changed,1)
