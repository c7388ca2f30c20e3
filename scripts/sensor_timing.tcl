# ============================================================================
# sensor_timing.tcl
# Thermal sensor interface timing of the routed top
# ============================================================================

set corner       $::env(SENSOR_CORNER)
set output       $::env(SENSOR_OUTPUT)
set top_netlist  $::env(SENSOR_TOP_NETLIST)
set top_spef     $::env(SENSOR_TOP_SPEF)
set bank_view    $::env(SENSOR_BANK_VIEW)
set sensor_view  $::env(SENSOR_VIEW)

set code_bits    12
set divide_by    8

file mkdir $output
set start        [clock seconds]
set failures     {}
set summary      {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc note {name value} {
  lappend ::summary [format "%-28s %s" $name $value]
}

proc mark {step} {
  puts "sensor_timing: $step at [expr {[clock seconds] - $::start}] s"
}

proc input_file {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

proc slack_ps {path_end} {
  format %.1f [get_property $path_end slack]
}

proc path_text {path_end} {
  format "%s -> %s (%s to %s)" \
    [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]] \
    [get_name [get_property $path_end startpoint_clock]] \
    [get_name [get_property $path_end endpoint_clock]]
}

# The worst of a list of path ends, or "" for an empty list.
proc worst_of {path_ends} {
  set worst ""
  foreach path_end $path_ends {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

if {[catch {

  # ==========================================================================
  # Libraries and netlist
  # ==========================================================================

  mark libraries
  set library_dir $::env(PLATFORM_DIR)/lib/NLDM
  set code        [dict get {slow SS fast FF} $corner]
  foreach vt {R L SL} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      set files [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}VT_${code}_nldm_*.lib*]
      set files [lsearch -all -inline -not $files *_250407.lib*]
      if {[llength $files] != 1} {
        error "expected one $group ${vt}VT $code library, found [llength $files]"
      }
      read_liberty [lindex $files 0]
    }
  }
  read_liberty [input_file $bank_view]
  read_liberty [input_file $sensor_view]

  mark netlist
  read_verilog [input_file $top_netlist]
  if {![link_design wcb_top]} {
    error "wcb_top does not link"
  }
  set sensor [get_cells -quiet u_tsense]
  if {$sensor eq "" || [get_property $sensor ref_name] ne "thermal_sensor" || ![$sensor is_leaf]} {
    error "u_tsense is not a linked thermal_sensor"
  }

  # ==========================================================================
  # Parasitics and constraints
  # ==========================================================================

  # The SPEF is read again behind the SDC, whose set_load would otherwise
  # be timed on the wrong wire model.
  mark constraints
  read_spef [input_file $top_spef]
  set ::clock_tree_built 1
  read_sdc [input_file $::env(SENSOR_SDC)]
  set_propagated_clock [all_clocks]
  read_spef $top_spef

  # ==========================================================================
  # Sensor clock
  # ==========================================================================

  mark "sensor clock"

  # The sensor clock must be the core clock divided by eight, as derived in
  # the specification.
  set core_clock   [get_clocks -quiet clk]
  set sensor_clock [get_clocks -quiet clk_sensor]
  if {$core_clock eq "" || $sensor_clock eq ""} {
    error "clk or clk_sensor is not defined"
  }
  set core_period   [get_property $core_clock period]
  set sensor_period [get_property $sensor_clock period]
  note clk_period_ps        [format %.1f $core_period]
  note clk_sensor_period_ps [format %.1f $sensor_period]
  if {abs($sensor_period - $divide_by * $core_period) > 0.1} {
    fail "clk_sensor period [format %.1f $sensor_period] ps, expected $divide_by x [format %.1f $core_period] ps"
  }
  set clock_pin [get_pins u_tsense/CLK]
  note sensor_clk_arrival_ps [format "%.1f early, %.1f late" \
    [get_property $clock_pin arrival_min_rise] [get_property $clock_pin arrival_max_rise]]

  # ==========================================================================
  # Conversion start
  # ==========================================================================

  mark start
  foreach {check name} {max setup min hold} {
    set path_end [worst_of [find_timing_paths -path_delay $check -to [get_pins u_tsense/START]]]
    if {$path_end eq ""} {
      fail "no $name path to u_tsense/START"
      continue
    }
    note start_$name "[slack_ps $path_end]  [path_text $path_end]"
    if {[get_name [get_property $path_end endpoint_clock]] ne "clk_sensor"} {
      fail "u_tsense/START is not timed against clk_sensor"
    }
    if {[get_property $path_end slack] < 0} {
      fail "START $name slack [slack_ps $path_end] ps"
    }
    sta::redirect_file_append_begin $output/paths.rpt
    sta::report_path_ends [list $path_end]
    sta::redirect_file_end
  }

  # ==========================================================================
  # Code and done capture
  # ==========================================================================

  # Every register that a code bit reaches is a capture register. Each bit
  # must reach exactly one, clocked by the sensor clock. DONE also reaches
  # the capture enables, so only its worst end is kept. A path end lives
  # only until the next search, so each is reported before the next one.
  mark capture
  set registers 0
  foreach check {max min} name {setup hold} {
    set worst_slack ""
    for {set bit 0} {$bit < $code_bits} {incr bit} {
      set net [get_nets -of_objects [get_pins "u_tsense/CODE\[$bit\]"]]
      set ends [find_timing_paths -path_delay $check -through $net \
                  -group_path_count 100 -endpoint_path_count 1]
      if {[llength $ends] != 1} {
        fail "u_tsense/CODE\[$bit\] reaches [llength $ends] registers in $name, expected one"
        continue
      }
      set path_end [lindex $ends 0]
      set slack    [get_property $path_end slack]
      if {[get_name [get_property $path_end endpoint_clock]] ne "clk_sensor"} {
        fail "u_tsense/CODE\[$bit\] is captured on [get_name [get_property $path_end endpoint_clock]], not clk_sensor"
      }
      note code${bit}_$name "[slack_ps $path_end]  [get_full_name [get_property $path_end endpoint]]"
      if {$slack < 0} {
        fail "u_tsense/CODE\[$bit\] $name slack [slack_ps $path_end] ps"
      }
      if {$check eq "max"} {
        incr registers
      }
      if {$worst_slack eq "" || $slack < $worst_slack} {
        set worst_slack $slack
        set worst_text  "[slack_ps $path_end]  [path_text $path_end]"
      }
      sta::redirect_file_append_begin $output/paths.rpt
      sta::report_path_ends [list $path_end]
      sta::redirect_file_end
    }
    if {$worst_slack ne ""} {
      note code_worst_$name $worst_text
    }

    set net [get_nets -of_objects [get_pins u_tsense/DONE]]
    set ends [find_timing_paths -path_delay $check -through $net \
                -group_path_count 100 -endpoint_path_count 1]
    set path_end [worst_of $ends]
    if {$path_end eq ""} {
      fail "no $name path from u_tsense/DONE"
      continue
    }
    note done_$name "[slack_ps $path_end]  [get_full_name [get_property $path_end endpoint]], [llength $ends] ends"
    if {[get_property $path_end slack] < 0} {
      fail "u_tsense/DONE $name slack [slack_ps $path_end] ps"
    }
  }
  note code_capture_registers $registers
  if {$registers != $code_bits} {
    fail "$registers code capture registers, expected $code_bits"
  }

} message]} {
  fail "not run: $message"
}

# ============================================================================
# Summary
# ============================================================================

set channel [open $output/summary.txt w]
puts $channel [format "%-28s %s" run "func $corner"]
puts $channel [format "%-28s %s" top_netlist $top_netlist]
puts $channel [format "%-28s %s" top_wires $top_spef]
puts $channel [format "%-28s %s" sensor_view $sensor_view]
foreach line $summary {
  puts $channel $line
}
foreach message $failures {
  puts $channel [format "%-28s %s" FAIL $message]
}
puts $channel [format "%-28s %s" session_seconds [expr {[clock seconds] - $start}]]
puts $channel [format "%-28s %s" result [expr {[llength $failures] ? "FAIL" : "PASS"}]]
close $channel

exit [expr {[llength $failures] ? 1 : 0}]
