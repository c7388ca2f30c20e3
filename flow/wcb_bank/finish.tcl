# ============================================================================
# finish.tcl
# Bank detailed routing, fill and final database
# ============================================================================

set stage_input route
source [file dirname [info script]]/setup.tcl

if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(BANK_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Detailed routing
# ============================================================================

detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
  -output_drc $build/reports/route_drc.rpt -verbose 1

# ============================================================================
# Repair on extracted wires
# ============================================================================

# The port budgets are counted again from the clock arrivals of the
# extracted tree, which moves the inputs' hold by up to 30 ps against the
# global-route estimate. The layout tool's hook repairs and reroutes; a tool
# without it leaves the routed design as it is.
set rules $platform/rcx_patterns.rules
annotate_extraction $rules $build/final.spef
read_sdc $::env(BANK_SDC)
set_propagated_clock [all_clocks]
if {[info commands repair_after_route] ne ""} {
  unset_dont_use $hold_cells
  repair_after_route $rules 5 5
  set_dont_use $hold_cells
}

# ============================================================================
# Fill
# ============================================================================

# Decaps first, then plain fillers close the rows, in each threshold flavor
# that the rows hold.
set fill_cells {}
foreach vt [flow_setting BANK_VT {R L}] {
  foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ============================================================================
# Save
# ============================================================================

save_stage $build final

# Extraction refuses a layout with shorts; the report then falls back to
# global-route estimates and says so.
if {[catch {annotate_extraction $rules $build/final.spef} message]} {
  puts "finish: no extraction ($message), timing from global-route estimates"
  estimate_parasitics -global_routing
}
read_sdc $::env(BANK_SDC)
set_propagated_clock [all_clocks]
report_stage $build final
