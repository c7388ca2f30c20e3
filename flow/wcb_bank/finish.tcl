# ============================================================================
# finish.tcl
# Bank detailed routing, fill and final database
# ============================================================================

set stage_input route
source [file dirname [info script]]/setup.tcl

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
# Fill
# ============================================================================

# Decaps first, then plain fillers close the rows.
set fill_cells {}
foreach size {10 6 4 2 1} {
  lappend fill_cells DECAPx${size}_ASAP7_75t_R
}
lappend fill_cells FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
filler_placement $fill_cells
global_connect
check_placement -verbose

# ============================================================================
# Save
# ============================================================================

save_stage $build final
estimate_parasitics -global_routing
report_stage $build final
