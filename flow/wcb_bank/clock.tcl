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
# Setup repair
# ============================================================================

estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_buffer_removal

# ============================================================================
# Input capture registers
# ============================================================================

# An input path runs from the reference register's late clock arrival to
# the capture register's early one, so the 5% clock derate alone takes about
# 30 ps of the 274 ps that an input has inside the bank. Registers that still
# miss setup from an input after setup repair, and are clocked no later than
# 8 ps after the mean, get a clock tap and the SLVT flop, and setup repair
# runs again. Once extracted, an SLVT tap moved its registers by 20 to 23 ps
# and an LVT one by 31 to 33 ps, so registers clocked 5 ps or more before
# the mean take the LVT buffer and the others the SLVT one. The RVT BUFx2
# (40 ps) would push a register past the 30 ps window around the mean
# arrival that the port registers must keep.
tap_input_capture_registers input_capture_clock 8.0 -5.0
detailed_placement

read_sdc $::env(BANK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_buffer_removal

# ============================================================================
# Hold repair
# ============================================================================

# Hold repair pads with delay cells sized on placement estimates, and a
# delay cell on a long wire can take 100 ps at the slow corner (input to tag
# address). Setup repair therefore runs again once the delay cells are
# barred, so it resizes such cells into buffers, and a last hold pass,
# which keeps setup, pads what the resizing took back.
repair_hold_keeping_setup 5 0
repair_design
detailed_placement
check_placement -verbose

# ============================================================================
# Save
# ============================================================================

save_stage $build clock
report_stage $build clock
report_clock_skew > $build/reports/clock_skew.rpt
