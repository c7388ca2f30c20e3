# ============================================================================
# clock.tcl
# Top clock trees, port budgets behind them and hold repair
# ============================================================================

set stage_input place
source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]

set clock_tree_options {}
set resize_options     {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

# ============================================================================
# Clock trees
# ============================================================================

# The bank views give the banks' own clock trees as insertion delays, so the
# tree builder drives the bank clock pins early by that much and the bank
# registers see the clock with the spine's. The sensor clock is built behind
# its clock gate and mux as a branch of clk. Buffers only, so that a tap on
# any tree net has the clock's polarity.
set tree_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12f_ASAP7_75t_R \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 {*}$clock_tree_options
detailed_placement
set tree_cells [unbound_cells]

# ============================================================================
# Scan chains by clock leaf
# ============================================================================

# Off by default: the leaf order cut the hold buffers to a quarter, but the
# repair at global route then overflowed more (runs/10).
if {[flow_setting TOP_SCAN_ORDER location] eq "leaf"} {
  source [file dirname [info script]]/../common/scan.tcl
  source [file dirname [info script]]/scan_order.tcl
  restitch_by_clock_leaf {scan_in[%d]} {scan_out[%d]} 32 7
  report_scan_chains {scan_in[%d]} 8 $build/reports/scan_chains.rpt 32
}

# ============================================================================
# Constraints behind the tree
# ============================================================================

# Port budgets follow the tree: with the tree built the SDC counts the port
# delays from the registers' mean clock arrival.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Timing repair
# ============================================================================

# The controller and L2 input registers miss hold by over 100 ps at the slow
# corner once the tree is built, since their port paths get no credit for a
# common clock path. Hold repair pads these inputs far past their need (a
# path short by 43 ps got 141 ps), and setup repair cannot take the delay
# cells back while they are barred. Hold is therefore repaired first, and a
# resizing pass with the delay cells free then trades the surplus for setup.
estimate_parasitics -placement
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5
bind_to_spine $tree_cells
detailed_placement
repair_timing -setup -setup_margin 0 {*}$resize_options
set_dont_use $hold_cells
repair_timing -setup -setup_margin 0
bind_to_spine $tree_cells
detailed_placement
check_placement -verbose

# ============================================================================
# Save
# ============================================================================

# New buffers, ties and tree cells take their supply pins from the rules of
# the floorplan.
global_connect

save_stage $build clock
report_stage $build clock

# ============================================================================
# Clock trees
# ============================================================================

source [file dirname [info script]]/../../scripts/clock_tree_report.tcl
report_clock_trees $corners $build/reports/clock_clock_tree.rpt
