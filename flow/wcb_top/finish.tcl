# ============================================================================
# finish.tcl
# Top detailed routing and fill
# ============================================================================

set stage_input route
source [file dirname [info script]]/setup.tcl

if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Detailed routing
# ============================================================================

# The router stops after 20 iterations. A top that routes clean needs about
# six; one that has not converged by then kept 150 to 200 violations up to
# iteration 18, and left alone it runs for more than an hour. What is left is
# reported, and the layout-result check fails on it unless it is listed.
set iterations [flow_setting TOP_ROUTE_ITERATIONS 20]
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter $iterations \
  -output_drc $build/reports/route_drc.rpt -verbose 1

# ============================================================================
# Repair on extracted wires
# ============================================================================

# The port budgets are counted again from the clock arrivals of the
# extracted tree. The layout tool's hook repairs and reroutes; a tool
# without it leaves the routed design as it is.
#
# The repair is off unless TOP_ROUTED_REPAIR is 1. Its new cells join no
# region, so the legalizer keeps them out of the spine and puts them in the
# channel rows over the inner banks, up to 156 um from their nets, and the
# reroute then fails at the spine corners. The routed top meets setup and
# hold without it.
set rules $platform/rcx_patterns.rules

# Extraction refuses a layout with shorts, and the repair is then skipped.
if {[catch {annotate_extraction $rules $build/route.spef} message]} {
  puts "finish: no extraction ($message), no repair on extracted wires"
} elseif {[info commands repair_after_route] ne "" && [flow_setting TOP_ROUTED_REPAIR 0]} {
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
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
foreach vt [flow_setting TOP_VT {R L}] {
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

save_stage $build detail
