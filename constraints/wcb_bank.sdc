# ============================================================================
# wcb_bank.sdc
# Bank partition constraints, func and scan_shift modes
# ============================================================================

# Times in ps and capacitances in fF, the units of the ASAP7 libraries.

if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {![info exists mode]} {
  set mode func
}
if {$mode ni {func scan_shift}} {
  error "wcb_bank.sdc: unknown mode $mode"
}

# ============================================================================
# Clock
# ============================================================================

if {$mode eq "func"} {
  set clock_period 740.7
} else {
  set clock_period 10000.0
}

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 22.0 [get_clocks clk]
set_clock_uncertainty -hold  8.0  [get_clocks clk]

# ============================================================================
# Mode
# ============================================================================

# Functional operation keeps test_mode low, so the core reset comes from the
# bank's own synchronizer and not straight from rst_n.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
}

# Scan shift holds the test controls high. Every scan flop shifts on clk and
# the reset synchronizer is bypassed.
if {$mode eq "scan_shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# ============================================================================
# Variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The arrays have a typical Liberty view only, so they carry twice the
# derate of the cells.
set array_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_32x46}]
set_timing_derate -early 0.90 -cell_delay $array_cells
set_timing_derate -late  1.10 -cell_delay $array_cells

# ============================================================================
# Port electrical environment
# ============================================================================

# The bank's timing views leave out the drivers, because the top's own cells
# drive the bank pins there and a driver here would count twice.
if {![info exists ::env(SDC_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# The inner banks' up_out pins carry 10 to 23 fF at the placed top (median
# 12.3 fF), so the port buffers are sized for the spine's load.
set_load 17.0 [all_outputs]

# ============================================================================
# Bank port budgets
# ============================================================================

# Every bank port is registered at the boundary, so a path between two banks
# (or a bank and the spine) is register, own half, channel, other half,
# register. The longest is the outer bank's rq_in from the inner bank's
# repeat register across one 8 um channel. That register stands near the
# inner bank's spine-side edge, so its half crosses the whole 118 um bank
# (clk-to-Q, repeated M4/M6 wire, output buffer), while the receiving half is
# an input buffer and a short wire into a boundary register or the set index
# of a tag array (50 ps setup, 10% derate). The sender therefore gets 60% of
# the cycle before the pin and the receiver 40% after it.
#
#   input delay  = 0.60 x 740.7 = 444.4 ps   (time spent before a bank input)
#   output delay = 0.40 x 740.7 = 296.3 ps   (time spent after a bank output)
#
# Inside the bank that leaves 296.3 - 22 = 274.3 ps from an input pin to its
# register and 444.4 - 22 = 422.4 ps from a register to an output pin. The
# two shares add up to one period, which leaves the 22 ps uncertainty of the
# joined path for the channel wire (about 3 ps for 8 um).
#
# For hold a bank input arrives no earlier than 30 ps after the mean clock:
# the fast-corner clk-to-Q of the sending boundary register (32 ps) and its
# port buffer (8 ps), less the 5% derate and margin. Each output keeps at
# least that much behind its own register.
#
# scan_en does not come from a register in another partition but from the
# top's port through repeaters, and it fans out to every scan flop, so in
# func it spends 25% of the cycle outside (185.2 ps) and keeps the rest for
# its buffer tree.
#
# Scan shift gives every port 4.0 ns of the 10 ns shift period.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set data_inputs  [get_ports {rq_in_* up_in_* scan_in*}]
set data_outputs [get_ports {rq_out_* up_out_* scan_out*}]

if {$mode eq "func"} {
  set input_max  444.4
  set input_min  30.0
  set output_max 296.3
  set output_min -30.0
} else {
  set input_max  4000.0
  set input_min  30.0
  set output_max 4000.0
  set output_min -30.0
}

set_input_delay  {*}$outside -max $input_max  $data_inputs
set_input_delay  {*}$outside -min $input_min  $data_inputs
if {$mode eq "func"} {
  set_input_delay {*}$outside -max 185.2 [get_ports scan_en]
  set_input_delay {*}$outside -min 30.0  [get_ports scan_en]
}
set_output_delay {*}$outside -max $output_max $data_outputs
set_output_delay {*}$outside -min $output_min $data_outputs

# ============================================================================
# Reset
# ============================================================================

# rst_n asserts asynchronously and is released through the bank's two-stage
# synchronizer, so only its arrival is bounded. In scan shift it also reaches
# the flops' synchronous resets through the test bypass, within the port
# share of the shift period.
if {$mode eq "func"} {
  set reset_max_delay $clock_period
} else {
  set reset_max_delay 4000.0
}
set_max_delay $reset_max_delay -ignore_clock_latency -from [get_ports rst_n]

# The synchronizer absorbs the release, so rst_n has no hold requirement.
# In scan shift test_mode makes the bypass select rst_n, so the
# synchronizer's output is unused and only its own release is exempt.
if {$mode eq "func"} {
  set_false_path -hold -from [get_ports rst_n]
} else {
  set_false_path -hold -from [get_ports rst_n] \
    -to [get_pins u_sync_reset.sync_stage*/RESETN]
}
