# ============================================================================
# wcb_top.sdc
# Top-level constraints, func and scan_shift modes
# ============================================================================

# Times in ps and capacitances in fF, the units of the ASAP7 libraries.

if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {![info exists mode]} {
  set mode func
}
if {$mode ni {func scan_shift}} {
  error "wcb_top.sdc: unknown mode $mode"
}

# ============================================================================
# Clocks
# ============================================================================

if {$mode eq "func"} {
  set clock_period     740.7
  set reg_clock_period 4000.0
} else {
  set clock_period     10000.0
  set reg_clock_period 10000.0
}

create_clock -name clk     -period $clock_period     [get_ports clk]
create_clock -name reg_clk -period $reg_clock_period [get_ports reg_clk]

# Sensor clock. wcb_sensor_if opens its clock gate for one clk pulse in
# eight, so the sensor clock rises with every eighth clk edge and stays high
# for the high phase of clk. It is created on the clock gate output, not on
# the divider register, because the tree builder stops on a generated clock
# at a register output. Scan shift selects clk through the sensor clock mux
# and has no sensor clock.
if {$mode eq "func"} {
  create_generated_clock -name clk_sensor -source [get_ports clk] -edges {1 2 17} \
    [get_pins u_sensor_if.u_clock_gate.u_icg/GCLK]
}

set_clock_uncertainty -setup 22.0 [all_clocks]
set_clock_uncertainty -hold  8.0  [all_clocks]

# ============================================================================
# Mode
# ============================================================================

# Functional operation keeps the test controls low: the resets come from
# their synchronizers, the sensor clock mux selects the divided clock and
# every scan flop captures its functional input.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Scan shift holds the test controls high. Every scan flop shifts, the reset
# synchronizers are bypassed and the sensor interface runs on clk.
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

# The bank's arrays have a typical Liberty view only and carry twice the
# derate of the cells wherever a session reads them flat.
set array_cells [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeram_32x46}]
if {[llength $array_cells]} {
  set_timing_derate -early 0.90 -cell_delay $array_cells
  set_timing_derate -late  1.10 -cell_delay $array_cells
}

# ============================================================================
# Port electrical environment
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

# Budgets count from the mean clock arrival at the registers, so they follow
# the clock tree once it is built.
source /opt/signoff/sdc.tcl
set core_outside     [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

if {$mode eq "func"} {
  set l2_budget       296.0
  set mc_budget       333.0
  set register_budget 2000.0
  set test_budget     296.0
} else {
  set l2_budget       4000.0
  set mc_budget       4000.0
  set register_budget 4000.0
  set test_budget     4000.0
}

# L2 slice, north edge
set l2_inputs  [get_ports {l2_req_valid l2_req_type* l2_req_id* l2_req_addr* l2_req_mask* l2_req_data*}]
set l2_outputs [get_ports {l2_req_ready l2_rsp_*}]

set_input_delay  {*}$core_outside -max $l2_budget $l2_inputs
set_input_delay  {*}$core_outside -min 0.0        $l2_inputs
set_output_delay {*}$core_outside -max $l2_budget $l2_outputs
set_output_delay {*}$core_outside -min 0.0        $l2_outputs

# Memory controller, south edge
set mc_inputs  [get_ports {mc_req_ready mc_rsp_*}]
set mc_outputs [get_ports {mc_req_valid mc_req_type* mc_req_id* mc_req_addr* mc_req_mask* mc_req_data*}]

set_input_delay  {*}$core_outside -max $mc_budget $mc_inputs
set_input_delay  {*}$core_outside -min 0.0        $mc_inputs
set_output_delay {*}$core_outside -max $mc_budget $mc_outputs
set_output_delay {*}$core_outside -min 0.0        $mc_outputs

# Register port, west edge, on reg_clk
set register_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]

set_input_delay  {*}$register_outside -max $register_budget $register_inputs
set_input_delay  {*}$register_outside -min 0.0              $register_inputs
set_output_delay {*}$register_outside -max $register_budget $register_outputs
set_output_delay {*}$register_outside -min 0.0              $register_outputs

# Scan chains, west edge. Chain 39 holds the register port's flops and
# shifts on reg_clk, every other chain shifts on clk.
set core_chain_inputs  {}
set core_chain_outputs {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_chain_inputs  "scan_in\[$chain\]"
  lappend core_chain_outputs "scan_out\[$chain\]"
}
set test_inputs      [get_ports $core_chain_inputs]
set test_outputs     [get_ports $core_chain_outputs]
if {$mode eq "scan_shift"} {
  set test_inputs [get_ports [concat $core_chain_inputs scan_en test_mode rst_n]]
}

set_input_delay  {*}$core_outside -max $test_budget $test_inputs
set_input_delay  {*}$core_outside -min 0.0          $test_inputs
set_output_delay {*}$core_outside -max $test_budget $test_outputs
set_output_delay {*}$core_outside -min 0.0          $test_outputs

set_input_delay  {*}$register_outside -max $test_budget [get_ports {scan_in[39]}]
set_input_delay  {*}$register_outside -min 0.0          [get_ports {scan_in[39]}]
set_output_delay {*}$register_outside -max $test_budget [get_ports {scan_out[39]}]
set_output_delay {*}$register_outside -min 0.0          [get_ports {scan_out[39]}]

# With scan_en held low the chains carry no data: scan_in reaches only the
# unselected scan inputs of the flops and the banks, and scan_out only shows
# the last flop of a chain. The chain ports of the banks lie up to 400 um
# from the west edge, so these paths are not timed in func.
if {$mode eq "func"} {
  set_false_path -from [get_ports scan_in*]
  set_false_path -to   [get_ports scan_out*]
}

# ============================================================================
# Resets
# ============================================================================

# rst_n and reg_rst_n assert asynchronously and are released through two-stage
# synchronizers (one per domain in the spine, one in each bank), so only
# their arrival is bounded, by one period of the clock that they release.
# In scan shift the synchronizers are bypassed and both resets are timed as
# ordinary inputs.
if {$mode eq "scan_shift"} {
  set_input_delay {*}$register_outside -max $register_budget [get_ports reg_rst_n]
  set_input_delay {*}$register_outside -min 0.0              [get_ports reg_rst_n]
}
if {$mode eq "func"} {
  set_max_delay $clock_period -ignore_clock_latency -from [get_ports rst_n]
  set_max_delay $reg_clock_period -ignore_clock_latency -from [get_ports reg_rst_n]

  # The synchronizers absorb the release, so the resets have no hold
  # requirement.
  set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
}

# In scan shift test_mode makes each bank's reset bypass select rst_n, so
# the bank's synchronizer drives nothing and the removal check at its
# stages is exempt. Its pins are seen only when the banks are timed flat.
if {$mode eq "scan_shift"} {
  set bank_sync_resets [get_pins -quiet u_bank*/u_sync_reset.sync_stage*/RESETN]
  if {[llength $bank_sync_resets] > 0} {
    set_false_path -hold -from [get_ports rst_n] -to $bank_sync_resets
  }
}

# ============================================================================
# Register port crossings
# ============================================================================

# reg_clk is asynchronous to clk. Request and acknowledge cross through
# two-stage synchronizers, and the address, write data and read data are
# held stable by the four-phase handshake for at least two cycles of the
# receiving clock. Each crossing is bounded by one clk period so that the
# held data settles before the synchronized request or acknowledge is used.
# Scan shift treats the crossing in the same way: the reg_clk flops form a
# chain of their own, so no chain crosses, and the synchronizers that the
# crossing reaches are kept out of the chains.
set_max_delay $clock_period -ignore_clock_latency \
  -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $clock_period -ignore_clock_latency \
  -from [get_clocks clk] -to [get_clocks reg_clk]

# The synchronizers and the handshake make hold across the crossing
# meaningless.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
