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
# 30 ps of the 274 ps that an input has inside the bank. A register that
# still misses setup from an input after setup repair, and is clocked no
# later than 8 ps after the mean arrival at the slow corner, is clocked
# through one more buffer, and setup repair runs again. An SLVT BUFx2 adds
# about 20 ps at the slow corner (the RVT one 40 ps), so the register stays
# inside the 30 ps window around the mean arrival that the port registers
# must keep.
proc clock_latency_at {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

set slow_mean [mean_clock_arrival clk slow]
set late_clock_pins {}
foreach path [find_timing_paths -from [get_ports {rq_in_* up_in_*}] -path_delay max \
                -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  set register [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
  set clock_term [$block findITerm $register/CLK]
  if {$clock_term eq "NULL"} continue
  set latency [clock_latency_at [get_pins $register/CLK] slow]
  if {$latency eq "" || $latency > $slow_mean + 8.0} continue
  dict lappend late_clock_pins [[$clock_term getNet] getName] $register/CLK
}

set index 0
dict for {net_name pin_names} $late_clock_pins {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins [lsort -unique $pin_names]] \
    -buffer_name input_capture_clock_$index -net_name input_capture_clock_$index
  incr index
}
foreach net [$block getNets] {
  if {[string match input_capture_clock_* [$net getName]]} {
    $net setSigType CLOCK
  }
}
puts "clock: [llength [concat {*}[dict values $late_clock_pins]]] input capture registers on $index delayed taps"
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
