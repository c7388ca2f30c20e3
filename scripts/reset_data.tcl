# ============================================================================
# reset_data.tcl
# reg_clk flops whose data the fall of rst_n reaches
# ============================================================================

set netlist     $::env(RESET_DATA_NETLIST)
set bank_view   $::env(RESET_DATA_BANK_VIEW)
set sensor_view $::env(RESET_DATA_SENSOR_VIEW)
set report      $::env(RESET_DATA_REPORT)

# The core-alive synchronizer's second stage is cleared together with its
# first, so its D input does not matter while rst_n is low. The flop behind
# it is the one place where the register port takes the fall as data.
set allowed {
  u_reset.u_sync_core_alive.sync_stage2*
  u_reset.core_alive_q*
}

proc input_file {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

set failures {}
set lines    {}

if {[catch {

  # ==========================================================================
  # Libraries and netlist
  # ==========================================================================

  set library_dir $::env(PLATFORM_DIR)/lib/NLDM
  foreach vt {R L SL} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      set files [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
      set files [lsearch -all -inline -not $files *_250407.lib*]
      if {[llength $files] != 1} {
        error "expected one $group ${vt}VT SS library, found [llength $files]"
      }
      read_liberty [lindex $files 0]
    }
  }
  read_liberty [input_file $bank_view]
  read_liberty [input_file $sensor_view]

  read_verilog [input_file $netlist]
  if {![link_design wcb_top]} {
    error "wcb_top does not link"
  }

  # ==========================================================================
  # Func mode
  # ==========================================================================

  # rst_n gets no input delay, so every path from it is unclocked and is
  # found as an unconstrained path. The clear and preset arcs are followed,
  # which STA leaves out by default, since a synchronizer cleared by rst_n
  # passes the fall on through them.
  create_clock -name clk     -period 740.7  [get_ports clk]
  create_clock -name reg_clk -period 4000.0 [get_ports reg_clk]
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  set sta_preset_clear_arcs_enabled 1

  # ==========================================================================
  # Search
  # ==========================================================================

  # The register data pins of STA include the clear and preset pins, which
  # are taken out here.
  set async_pins {}
  foreach pin [all_registers -clock reg_clk -async_pins] {
    dict set async_pins [get_full_name $pin] 1
  }
  set data_pins {}
  foreach pin [all_registers -clock reg_clk -data_pins] {
    if {![dict exists $async_pins [get_full_name $pin]]} {
      lappend data_pins $pin
    }
  }
  if {[llength $data_pins] == 0} {
    error "no reg_clk register data pins"
  }
  set ends [find_timing_paths -from [get_ports rst_n] -to $data_pins -unconstrained \
              -path_delay max -group_path_count 100000 -endpoint_path_count 1]

  set reached {}
  foreach path_end $ends {
    set pin [get_property $path_end endpoint]
    dict lappend reached [get_full_name [get_cells -of_objects $pin]] [get_name $pin]
  }

  lappend lines [format "%-26s %d" reg_clk_data_pins [llength $data_pins]]
  lappend lines [format "%-26s %d" reached_flops [dict size $reached]]
  foreach instance [lsort [dict keys $reached]] {
    set expected 0
    foreach pattern $allowed {
      if {[string match $pattern $instance]} { set expected 1 }
    }
    lappend lines [format "%-26s %s/%s" [expr {$expected ? "reached" : "reached_unexpected"}] \
                     $instance [join [lsort [dict get $reached $instance]] ,]]
    if {!$expected} {
      lappend failures "rst_n reaches the data input of $instance without a reg_clk flop between"
    }
  }

  # Each allowed flop must be found, or the search did not follow the
  # synchronizer's clear.
  foreach pattern $allowed {
    set found 0
    foreach instance [dict keys $reached] {
      if {[string match $pattern $instance]} { set found 1 }
    }
    if {!$found} {
      lappend failures "no path from rst_n to $pattern, which must take the core reset"
    }
  }

} message]} {
  lappend failures "check did not run: $message"
}

# ============================================================================
# Report
# ============================================================================

foreach failure $failures {
  lappend lines "FAIL $failure"
}
lappend lines [format "%-26s %s" result [expr {[llength $failures] ? "FAIL" : "PASS"}]]

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

exit [expr {[llength $failures] ? 1 : 0}]
