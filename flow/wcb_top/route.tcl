# ============================================================================
# route.tcl
# Top global routing and repair on routed wires
# ============================================================================

set stage_input clock
source [file dirname [info script]]/setup.tcl

set hold_repair_options {}
set resize_options {}
set few_cell_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

# ============================================================================
# Global routing
# ============================================================================

# At a derating of 0.2 to 0.3 the global route overflowed at the spine's
# north corners, so every layer is derated by a tenth. A route that
# still overflows is kept and reported, so that detailed routing can be
# judged on it.
foreach layer_name {M2 M3 M4 M5 M6 M7} {
  set_global_routing_layer_adjustment $layer_name 0.10
}

global_route -allow_congestion -congestion_report_file $build/reports/congestion.rpt

# ============================================================================
# Timing on routed wires
# ============================================================================

# The SDC is read again once the routed wires are estimated, so the port
# budgets count from the mean clock arrival that these wires give.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Repair rewires only the nets that it changes. Electrical repair is left
# out: on global-route estimates it added over 6,000 slew buffers, more than
# the spine rows could take. Hold repair mends only the ends that miss: on
# all ends below the margin it padded the port inputs of the clock stage
# again, 8,535 buffers for 88 missing ends, and cost them their setup.
# Setup repair sizes cells first and then mends what is left a few cells at
# a time. In one pass, 15 ends left after sizing drew 3,807 buffers, which
# crowded the spine centre past what the router could clear.
#
# Hold is mended once ahead of setup as well. On routed clock wires the
# spine's registers can be clocked 30 ps later and the banks' clock pins 25
# ps earlier than the clock stage estimated, so ports from the banks into
# the spine miss hold by up to 43 ps. A setup repair that leaves such a miss
# is taken back whole, however much setup it gained.
set routed_cells [unbound_cells]
global_route -start_incremental
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5 {*}$hold_repair_options
set_dont_use $hold_cells
repair_timing -setup -setup_margin 0 -skip_buffer_removal {*}$resize_options
repair_timing -setup -setup_margin 0 -skip_buffer_removal {*}$few_cell_options
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5 {*}$hold_repair_options
set_dont_use $hold_cells
bind_to_spine $routed_cells
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_final.rpt
check_placement -verbose
estimate_parasitics -global_routing

# ============================================================================
# Save
# ============================================================================

global_connect

save_stage $build route
report_stage $build route
