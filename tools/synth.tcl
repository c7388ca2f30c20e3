# ============================================================================
# synth.tcl
# gatesyn synthesis of one level at the slow corner
# ============================================================================

# Settings come from the environment, as tools/tools.mk exports them:
#   SYNTH_TOP SYNTH_SOURCES SYNTH_INCLUDES SYNTH_LIBRARY_DIRS SYNTH_SDC
#   SYNTH_OUT SYNTH_VT SYNTH_MACRO_LIBS SYNTH_THREADS SYNTH_EFFORT

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top        [setting SYNTH_TOP]
set out_dir    [setting SYNTH_OUT]
set library    [setting SYNTH_LIB_DIR /opt/orfs/flow/platforms/asap7/lib/NLDM]
file mkdir $out_dir

set_thread_count [setting SYNTH_THREADS 4]

# ============================================================================
# Libraries
# ============================================================================

# The first file sets the units (ps, fF), so the macros, whose views count in
# ns and pF, are read last. RVT and LVT are read first, SLVT only when the
# level asks for it; each leaky twin counts a little larger.
set thresholds [setting SYNTH_VT {R L}]
foreach vt $thresholds {
  read_liberty [glob $library/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_*.lib.gz]
  read_liberty [glob $library/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz]
  read_liberty [glob $library/asap7sc7p5t_AO_${vt}VT_SS_nldm_*.lib.gz]
  read_liberty [glob $library/asap7sc7p5t_OA_${vt}VT_SS_nldm_*.lib.gz]
  read_liberty [glob $library/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
}
foreach macro_lib [setting SYNTH_MACRO_LIBS] {
  read_liberty $macro_lib
}

# Tiny drives crowd the pins, scan flops are swapped in after the floorplan,
# and DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*}

# ============================================================================
# Design
# ============================================================================

# Modules that the sources name are found by file name in the library
# folders (one module a file).
set rtl_options {}
foreach dir [setting SYNTH_INCLUDES] {
  lappend rtl_options -include $dir
}
foreach dir [setting SYNTH_LIBRARY_DIRS] {
  lappend rtl_options -library_dir $dir
}
read_rtl -top $top {*}$rtl_options {*}[setting SYNTH_SOURCES]

# Constant and equal registers stay, so that the sign-off's register
# matching and the scan chains see every flop of the RTL. The register policy
# keep is not set: at this size it also builds the logic without late forms,
# which left a 128-way find-first as a 40-gate chain and missed the clock by
# 730 ps, for the same 10,212 registers.
set_keep_registers
set_design_rules -same_polarity

# Clock gates are inferred from register enables with the kit's ICG. Sets of
# 32 registers match a leaf of the clock tree; at 8 the same 6,945 bits took
# 874 gates and 2% more area.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 32

# ============================================================================
# Constraints
# ============================================================================

read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# ============================================================================
# Build
# ============================================================================

synthesize -effort [setting SYNTH_EFFORT medium] -stages $out_dir/synth_stages
write_hints $out_dir/synth_hints

# ============================================================================
# Results
# ============================================================================

write_netlist $out_dir/synth.v
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_results > $out_dir/synth_results.rpt
report_checks -path_count 20 -group_path_count 20 > $out_dir/synth_paths.rpt
report_wns > $out_dir/synth_wns.rpt
report_estimate -path_count 10 > $out_dir/synth_estimate.rpt
