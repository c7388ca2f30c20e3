# ============================================================================
# route.tcl
# Top global routing and repair on routed wires
# ============================================================================

set stage_input clock
source [file dirname [info script]]/setup.tcl

# ============================================================================
# Global routing
# ============================================================================

# At a derating of 0.2 to 0.3 the global route overflows only at the
# spine's north corners, where the L2 pins over the inner banks and the
# west-edge nets come in, so every layer is derated by a tenth. A route that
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

# The delay cells are freed only for hold repair, since setup repair would
# otherwise take them as small buffers on late paths.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# New buffers join no region, and the legalizer would put them in the empty
# edge-channel rows over the banks, up to 170 um from their nets. Those within
# 40 um of the spine join its region before they are legalized.
proc bind_to_spine {} {
  set block  [ord::get_db_block]
  set region [$block findRegion spine]
  set box    [lindex [$region getBoundaries] 0]
  set reach  [expr {40 * [$block getDbUnitsPerMicron]}]
  set count  0
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match TIE* [$master getName]]} continue
    if {[$instance getRegion] ne "NULL"} continue
    set x [lindex [$instance getLocation] 0]
    if {$x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach} {
      $region addInst $instance
      incr count
    }
  }
  puts "route: $count new cells bound to the spine region"
}

# Repair rewires only the nets that it changes. Electrical repair is left to
# the repair on extracted wires: here, on global-route estimates, it added
# over 6,000 slew buffers, more than the spine rows could take.
global_route -start_incremental
repair_timing -setup -setup_margin 0 -skip_buffer_removal
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5
set_dont_use $hold_cells
bind_to_spine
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
