# ============================================================================
# clock_tree_report.tcl
# Insertion delay and skew of each clock, per corner
# ============================================================================

# Sourced by a stage script once timing is set up, it gives the proc
# report_clock_trees. Run alone by the layout tool, it loads the stage that
# CLOCK_TREE_LEVEL (wcb_bank or wcb_top) and CLOCK_TREE_STAGE name, with the
# level's own setup and its extracted wires where the stage has them.

# Arrival of the rising clock edge at a pin, midway between early and late,
# as the port budgets count it; empty where the clock does not reach it.
proc clock_pin_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set head "([get_name $clock] ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return ""
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Registers that a data port reaches or that drive one. Resets, scan and
# test controls are left out, since their paths are not budgeted.
proc port_register_names {} {
  set names {}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match {*rst_n} [get_name $port]] && ![regexp {^(scan_|test_mode)} [get_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_name $port]]} {
      lappend outputs $port
    }
  }
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
      dict set names [get_full_name [$pin instance]] 1
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
      dict set names [get_full_name [$pin instance]] 1
    }
  }
  return $names
}

# Registers are sampled evenly, up to this count per clock, because each
# arrival is a separate timer query. Port registers are all taken, since
# their distance from the mean is what the port budgets depend on.
proc report_clock_trees {corners file {sample_limit 3000}} {
  set port_names [port_register_names]
  set channel [open $file w]
  puts $channel [format "%-11s %-6s %7s %7s %9s %9s %9s %9s %9s %9s %9s %9s" \
    clock corner sinks macros min_ps mean_ps max_ps spread_ps port_early port_late setup_skew hold_skew]

  foreach clock [all_clocks] {
    if {[get_property $clock is_virtual]} continue
    set registers {}
    set macros {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      if {[get_property [$pin instance] is_macro]} {
        lappend macros $pin
      } else {
        lappend registers $pin
      }
    }
    set step [expr {max(1, [llength $registers] / $sample_limit)}]

    foreach corner $corners {
      set arrivals {}
      set port_arrivals {}
      for {set index 0} {$index < [llength $registers]} {incr index} {
        set pin [lindex $registers $index]
        set on_port [dict exists $port_names [get_full_name [$pin instance]]]
        if {$index % $step != 0 && !$on_port} continue
        set arrival [clock_pin_arrival $pin $clock $corner]
        if {$arrival eq ""} continue
        if {$index % $step == 0} {
          lappend arrivals $arrival
        }
        if {$on_port} {
          lappend port_arrivals $arrival
        }
      }
      if {![llength $arrivals]} continue
      set minimum [tcl::mathfunc::min {*}$arrivals]
      set maximum [tcl::mathfunc::max {*}$arrivals]
      set mean    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set port_early -
      set port_late  -
      if {[llength $port_arrivals]} {
        set port_early [format %+.1f [expr {[tcl::mathfunc::min {*}$port_arrivals] - $mean}]]
        set port_late  [format %+.1f [expr {[tcl::mathfunc::max {*}$port_arrivals] - $mean}]]
      }

      set skew {}
      foreach check {-setup -hold} {
        with_output_to_variable text {
          report_clock_skew $check -include_internal_latency -clock $clock -corner $corner
        }
        if {[regexp {(-?[0-9.]+) (setup|hold) skew} $text -> value]} {
          lappend skew $value
        } else {
          lappend skew -
        }
      }
      puts $channel [format "%-11s %-6s %7d %7d %9.1f %9.1f %9.1f %9.1f %9s %9s %9s %9s" \
        [get_name $clock] $corner [llength $registers] [llength $macros] \
        $minimum $mean $maximum [expr {$maximum - $minimum}] $port_early $port_late {*}$skew]

      foreach pin $macros {
        set arrival [clock_pin_arrival $pin $clock $corner]
        if {$arrival eq ""} continue
        puts $channel [format "%-11s %-6s   macro %-28s at %7.1f, %+7.1f from the register mean" \
          "" $corner [get_full_name $pin] $arrival [expr {$arrival - $mean}]]
      }
    }
  }

  # Extremes with the macros' own trees added, as their timing views give them
  puts $channel ""
  foreach corner $corners {
    puts $channel "Latency at $corner, macro trees included"
    with_output_to_variable text {report_clock_latency -include_internal_latency -corner $corner}
    puts $channel $text
  }
  close $channel

  set channel [open $file r]
  puts [read $channel]
  close $channel
}

# ============================================================================
# Run alone
# ============================================================================

if {![info exists stage_input] && [info exists ::env(CLOCK_TREE_LEVEL)]} {
  set root        [file dirname [file dirname [file normalize [info script]]]]
  set level       $::env(CLOCK_TREE_LEVEL)
  set stage_input $::env(CLOCK_TREE_STAGE)
  source $root/flow/$level/setup.tcl

  # A routed stage is timed on its own SPEF of each corner, else on the
  # placement estimate.
  set spefs {}
  foreach corner $corners {
    foreach name [list ${stage_input}_$corner.spef ${level}_$corner.spef $stage_input.spef] {
      if {[file exists $build/$name]} {
        dict set spefs $corner $build/$name
        break
      }
    }
  }
  if {[dict size $spefs] == [llength $corners]} {
    dict for {corner spef} $spefs {
      read_spef -corner $corner $spef
    }
  } else {
    estimate_parasitics -placement
  }

  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  read_sdc [expr {$level eq "wcb_top" ? $::env(TOP_SDC) : $::env(BANK_SDC)}]
  set_propagated_clock [all_clocks]
  file mkdir $build/reports
  report_clock_trees $corners $build/reports/${stage_input}_clock_tree.rpt
}
