# ============================================================================
# tools.mk
# Tool commands and options for every make recipe
# ============================================================================

# ============================================================================
# Programs
# ============================================================================

SYNTH_TOOL     := gatesyn
LAYOUT_TOOL    := laypnr
SIM_TOOL       := poppy
EQUIV_TOOL     := eqcheck
PICTURE_TOOL   := openroad

# Pinned and never read from the environment, because layout results may
# change with the thread count.
TOOL_THREADS   := 4

# ============================================================================
# Synthesis
# ============================================================================

# $(call run_synthesis,TOP,SOURCES,SDC,OUT_DIR,LOG)
# The settings reach tools/synth.tcl through the environment. Its netlist
# does not depend on the thread count, so runs repeat.
define run_synthesis
	mkdir -p $(4) $(dir $(5))
	SYNTH_TOP='$(1)' SYNTH_SOURCES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' \
	SYNTH_INCLUDES='$(SYNTH_INCLUDES)' SYNTH_LIBRARY_DIRS='$(SYNTH_LIBRARY_DIRS)' \
	SYNTH_VT='$(SYNTH_VT)' \
	SYNTH_MACRO_LIBS='$(SYNTH_MACRO_LIBS)' SYNTH_THREADS='$(TOOL_THREADS)' \
	SYNTH_EFFORT='$(SYNTH_EFFORT)' SIGNOFF_MODE=func \
	$(SYNTH_TOOL) tools/synth.tcl > $(5) 2>&1 || { tail -30 $(5); exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(5) || true
endef

# ============================================================================
# Layout
# ============================================================================

# $(call run_layout,SCRIPT,LOG)
# Layout scripts keep to OpenROAD's commands and read their paths and the
# level's build folder from the environment. Options that only this tool
# has come from tools/layout_hooks.tcl, named by LAYOUT_HOOKS.
define run_layout
mkdir -p $(dir $(2)) && LAYOUT_HOOKS=tools/layout_hooks.tcl \
	  $(LAYOUT_TOOL) -no_init -no_splash -threads $(TOOL_THREADS) -exit \
	  -log $(2) $(1) > /dev/null 2>&1 || { tail -40 $(2); exit 1; }
endef

# $(call run_picture,SCRIPT,LOG)
# The layout tool draws no pictures, so OpenROAD renders from the DEF.
define run_picture
mkdir -p $(dir $(2)) && QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -no_init -no_splash -exit \
	  -log $(2) $(1) > /dev/null 2>&1 || { tail -20 $(2); exit 1; }
endef
