# ============================================================================
# route.tcl
# Bank global routing and repair on routed wires
# ============================================================================

set stage_input clock
source [file dirname [info script]]/setup.tcl

# ============================================================================
# Global routing
# ============================================================================

# M2 and M3 carry the cell pins and the followpin vias, so less of their
# capacity is offered; M6 also holds the supply straps and the up bus.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.25

global_route -congestion_report_file $build/reports/congestion.rpt

# ============================================================================
# Timing on routed wires
# ============================================================================

# The SDC is read again once the routed wires are estimated, so the port
# budgets count from the mean clock arrival that these wires give.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
read_sdc $::env(BANK_SDC)
set_propagated_clock [all_clocks]

# Repair rewires only the nets that it changes.
global_route -start_incremental
repair_timing -setup -setup_margin 0 -skip_buffer_removal

# Input capture registers that still miss setup on routed wires get a tap
# as at the clock stage, the SLVT buffer only, if clocked 3 ps or more before
# the mean. A tap chosen here moved a register by up to 28 ps once extracted.
# The global-route estimate reads these paths 20 to 30 ps worse than
# extraction, which leaves that much margin.
if {[tap_input_capture_registers input_capture_route_clock -3.0] > 0} {
  detailed_placement
  estimate_parasitics -global_routing
  read_sdc $::env(BANK_SDC)
  set_propagated_clock [all_clocks]
  repair_timing -setup -setup_margin 0 -skip_buffer_removal
}

repair_hold_keeping_setup 5 0
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_final.rpt
check_placement -verbose

# The report counts the port budgets from the tree as repaired and rerouted.
estimate_parasitics -global_routing
read_sdc $::env(BANK_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Save
# ============================================================================

save_stage $build route
report_stage $build route
