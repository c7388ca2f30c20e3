# ============================================================================
# clock.tcl
# Bank clock tree, array clocks and hold repair
# ============================================================================

set stage_input place
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/clock.tcl

set block [ord::get_db_block]

set clock_tree_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

# ============================================================================
# Array clock pins
# ============================================================================

# The tree builder would put the 15 arrays on a tree of their own, clocked
# well before the registers, and hold repair would then pad every array
# input. The array clock pins are taken off the clock before the tree is
# built and hung on the register tree afterwards.
set clock_net [[$block findBTerm clk] getNet]
set array_clock_pins [detach_macro_clock_pins $clock_net]

# ============================================================================
# Register tree
# ============================================================================

# Buffers only, so that a tap on any tree net has the clock's polarity.
set tree_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12f_ASAP7_75t_R \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 {*}$clock_tree_options

# Each array gets a BUFx12f beside its clock pins (two of 25 fF on the
# 1R1W arrays), fed from the input of the nearest leaf buffer on the
# ungated clock, so it sees about the latency of the registers around it.
hang_macro_clock_pins $array_clock_pins BUFx12f_ASAP7_75t_R
detailed_placement

# ============================================================================
# Constraints behind the tree
# ============================================================================

# Port budgets follow the tree: with the tree built the SDC counts the port
# delays from the registers' mean clock arrival.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(BANK_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Timing repair
# ============================================================================

estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_buffer_removal
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5
set_dont_use $hold_cells
repair_design
detailed_placement
check_placement -verbose

# ============================================================================
# Save
# ============================================================================

save_stage $build clock
report_stage $build clock
report_clock_skew > $build/reports/clock_skew.rpt
