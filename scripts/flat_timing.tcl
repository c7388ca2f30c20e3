# ============================================================================
# flat_timing.tcl
# Flat timing of the top with its four bank copies
# ============================================================================

set corner            $::env(FLAT_CORNER)
set mode              $::env(SIGNOFF_MODE)
set output            $::env(FLAT_OUTPUT)
set top_netlist       $::env(FLAT_TOP_NETLIST)
set top_spef          $::env(FLAT_TOP_SPEF)
set top_wires         $::env(FLAT_TOP_WIRES)
set top_clock         $::env(FLAT_TOP_CLOCK)
set bank_netlist      $::env(FLAT_BANK_NETLIST)
set bank_spef         $::env(FLAT_BANK_SPEF)
set bank_view         $::env(FLAT_BANK_VIEW)
set unannotated_limit $::env(FLAT_UNANNOTATED_LIMIT)

set banks             {u_bank0 u_bank1 u_bank2 u_bank3}
set check             [dict get {slow max fast min} $corner]
set check_name        [dict get {max setup min hold} $check]

file mkdir $output
set start             [clock seconds]
set failures          {}
set summary           {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc note {name value} {
  lappend ::summary [format "%-36s %s" $name $value]
}

proc mark {step} {
  puts "flat_timing: $step at [expr {[clock seconds] - $::start}] s"
}

proc input_file {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

# The top's SPEF comes first: read after a bank's, it replaces the wires of
# the nets that cross into the bank and leaves them partly annotated.
proc read_parasitics {} {
  if {$::top_spef ne "none"} {
    read_spef [input_file $::top_spef]
  }
  if {$::bank_view eq ""} {
    foreach bank $::banks {
      read_spef -path $bank [input_file $::bank_spef]
    }
  }
}

# Each path end is named by its slack, its start and end points and the
# bank pins that it crosses. A leaf pin whose instance lies in a bank, next
# to one that does not, marks a crossing, and the net of the pin inside the
# bank carries the name of the bank port.
proc describe_path {path_end} {
  set crossings {}
  set previous ""
  foreach point [get_property $path_end points] {
    set pin  [get_property $point pin]
    set name [get_full_name $pin]
    set bank [lindex [regexp -inline {^(u_bank[0-3])/} $name] 1]
    if {$previous ne "" && $bank ne [lindex $previous 0]} {
      if {$bank ne ""} {
        lappend crossings "into $bank/[port_of $pin $bank]"
      }
      if {[lindex $previous 0] ne ""} {
        lappend crossings "out of [lindex $previous 0]/[port_of [lindex $previous 1] [lindex $previous 0]]"
      }
    }
    set previous [list $bank $pin]
  }
  format "%9.1f  %s -> %s  (%s)" [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]] [join $crossings ", "]
}

proc port_of {pin bank} {
  set name [get_full_name $pin]
  if {[regexp "^$bank/(\[^/\]+)\$" $name -> port]} {
    return $port
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return "?"
  }
  string range [get_full_name $net] [string length $bank/] end
}

if {[catch {

  # ==========================================================================
  # Libraries
  # ==========================================================================

  # Slow is SS at 0.63 V and 100 C, fast is FF at 0.77 V and 25 C. The
  # arrays have a typical view only, which the SDC derates.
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
  foreach array {fakeregfile_128x64 fakeram_32x46} {
    read_liberty [input_file $library_dir/$array.lib]
  }
  read_liberty [input_file $::env(TOP_SENSOR_VIEWS)/thermal_sensor_[dict get {slow ss fast ff} $corner].lib]

  # ==========================================================================
  # Netlists
  # ==========================================================================

  # The flat view reads the routed bank netlist once, and every instance of
  # wcb_bank links to it. The hierarchical view takes the bank's Liberty
  # view instead, for comparison.
  mark netlists
  if {$bank_view ne ""} {
    read_liberty [input_file $bank_view]
  } else {
    read_verilog [input_file $bank_netlist]
  }
  read_verilog [input_file $top_netlist]
  if {![link_design wcb_top]} {
    error "wcb_top does not link"
  }

  # Fillers, decaps and taps have no Liberty and need none.
  set unlinked {}
  foreach instance [get_cells -hierarchical *] {
    if {[$instance is_leaf] && [$instance liberty_cell] eq "NULL"} {
      set cell [get_property $instance ref_name]
      if {![regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
        dict incr unlinked $cell
      }
    }
  }
  dict for {cell count} $unlinked {
    fail "unlinked cell $cell ($count instances)"
  }
  if {[dict size $unlinked]} {
    error "the netlists do not link in full"
  }
  foreach bank $banks {
    set instance [get_cells -quiet $bank]
    if {$instance eq "" || [get_property $instance ref_name] ne "wcb_bank"} {
      fail "$bank is not an instance of wcb_bank"
    } elseif {$bank_view eq "" && [$instance is_leaf]} {
      fail "$bank is linked to a view, not to the bank netlist"
    }
  }

  # ==========================================================================
  # Parasitics
  # ==========================================================================

  # Each bank copy takes the bank's SPEF below its own instance path. The
  # top may run without wires before it is routed, which the summary shows.
  mark parasitics
  read_parasitics

  # ==========================================================================
  # Constraints
  # ==========================================================================

  # The clock tree of a routed top is timed as built. Before the top has a
  # tree every clock stays ideal, inside the flat banks too, so their
  # registers launch and capture without the bank's insertion delay. The
  # bank view's clock tree delay still follows the slew at its clock pin,
  # and the unbuffered top clock net would give it nanoseconds, so the pin
  # takes the 20 ps that the bank's own constraints give there at the slow
  # corner.
  mark constraints
  set ::clock_tree_built [expr {$top_clock eq "propagated"}]
  read_sdc [input_file $::env(FLAT_SDC)]
  if {$top_clock eq "propagated"} {
    set_propagated_clock [all_clocks]
  } elseif {$bank_view ne ""} {
    set_assigned_transition 20 [get_pins [lmap bank $banks { string cat $bank/clk }]]
  }

  # The port budgets count from the register nearest the mean clock
  # arrival, which in the flat view may lie inside a bank.
  foreach clock {clk reg_clk} {
    set reference "none (ideal clock)"
    foreach key [array names ::clock_arrival::chosen $clock,*] {
      set reference [string range $key [string length $clock,] end]
    }
    note ${clock}_reference_pin $reference
  }

  # OpenSTA times a port load set after read_spef on the wrong wire model
  # until the SPEF is read again, so the parasitics are read a second time
  # behind the SDC's set_load.
  mark "parasitics again"
  read_parasitics

  # ==========================================================================
  # Annotation
  # ==========================================================================

  # A driver counts when its net has no parasitics or only part of them and
  # has loads. Unused outputs and ports carry no wire. Without top wires only
  # the nets inside the flat banks count.
  mark annotation
  report_parasitic_annotation -report_unannotated > $output/unannotated.rpt
  set unannotated 0
  set unloaded    0
  set skipped     0
  set channel [open $output/unannotated.rpt]
  while {[gets $channel line] >= 0} {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    if {[string first / $name] < 0} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    }
    if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr unloaded
    } elseif {$top_spef eq "none" && ($bank_view ne "" || ![regexp {^u_bank[0-3]/} $name])} {
      incr skipped
    } else {
      incr unannotated
    }
  }
  close $channel
  note unannotated_drivers $unannotated
  note unannotated_drivers_limit $unannotated_limit
  note unloaded_drivers_without_wires $unloaded
  if {$top_spef eq "none"} {
    note top_drivers_without_wires $skipped
  }
  if {$unannotated > $unannotated_limit} {
    error "$unannotated drivers lack parasitics (limit $unannotated_limit)"
  }

  # ==========================================================================
  # Slack
  # ==========================================================================

  mark slack
  set worst [sta::worst_slack -$check]
  set total [sta::total_negative_slack -$check]
  set failing [llength [find_timing_paths -path_delay $check -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]]
  note ${check_name}_worst_slack_ps [format %.1f $worst]
  note ${check_name}_tns_ps [format %.1f $total]
  note ${check_name}_failing_endpoints $failing
  if {$worst < 0} {
    fail "$check_name slack [format %.1f $worst] ps"
  }

  report_checks -path_delay $check -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} > $output/${check_name}.rpt
  report_checks -path_delay $check -group_path_count 500 -format end > $output/${check_name}_ends.rpt

  # ==========================================================================
  # Bank clock pins
  # ==========================================================================

  # The clock's rising edge where it enters each bank: at the view's clk
  # pin, or at the inputs that the bank's clk net feeds in the flat view.
  foreach bank $banks {
    set pins [get_pins $bank/clk]
    if {$bank_view eq ""} {
      set pins [get_pins -quiet -of_objects [get_nets $bank/clk] -filter "direction == input"]
    }
    set early {}
    set late  {}
    foreach pin $pins {
      set min [get_property $pin arrival_min_rise]
      set max [get_property $pin arrival_max_rise]
      if {[string match $bank/* [get_full_name $pin]] && [string is double -strict $min]} {
        lappend early $min
        lappend late  $max
      }
    }
    if {[llength $early]} {
      note clock_at_${bank}_ps [format "%.1f early, %.1f late, %d pins" \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [llength $early]]
    } else {
      note clock_at_${bank}_ps "not found"
    }
  }

  # ==========================================================================
  # Bank crossings
  # ==========================================================================

  # The spine's start and end points are its input and output ports and
  # every register or macro outside the banks, and a bank's are its
  # registers, or the bank itself in the hierarchical view. Each search
  # names one group of pins to pass through, because two groups on the
  # same wire, such as a bank output that feeds the next bank straight,
  # match only the first.
  mark crossings
  set spine_registers {}
  foreach bank $banks {
    set bank_registers($bank) {}
  }
  foreach register [all_registers -cells] {
    if {[regexp {^(u_bank[0-3])(/|$)} [get_full_name $register] -> bank]} {
      lappend bank_registers($bank) $register
    } else {
      lappend spine_registers $register
    }
  }
  set spine_starts [concat [all_inputs -no_clocks] $spine_registers]
  set spine_ends   [concat [all_outputs] $spine_registers]
  foreach bank $banks {
    if {$bank_view ne ""} {
      set bank_registers($bank) [get_cells $bank]
    }
    set inputs($bank) {}
    foreach pin [get_pins $bank/* -filter "direction == input"] {
      if {[get_full_name $pin] ne "$bank/clk"} {
        lappend inputs($bank) $pin
      }
    }
    set outputs($bank) [get_pins $bank/* -filter "direction == output"]
  }

  set crossing_report $output/${check_name}_crossings.rpt
  close [open $crossing_report w]
  set report_options {-format full_clock_expanded -fields {slew cap fanout}}
  sta::parse_report_path_options report_checks report_options full 0
  foreach bank $banks {
    set other_registers {}
    foreach other $banks {
      if {$other ne $bank} {
        lappend other_registers {*}$bank_registers($other)
      }
    }
    set searches [list \
      spine_to_bank    [list -from $spine_starts -through $inputs($bank)] \
      bank_to_spine    [list -through $outputs($bank) -to $spine_ends] \
      bank_to_bank_in  [list -from $other_registers -through $inputs($bank)] \
      bank_to_bank_out [list -through $outputs($bank) -to $other_registers]]
    foreach {crossing options} $searches {
      set name ${check_name}_${bank}_$crossing
      set path_end ""
      foreach end [find_timing_paths -path_delay $check {*}$options -group_path_count 1] {
        if {$path_end eq "" || [get_property $end slack] < [get_property $path_end slack]} {
          set path_end $end
        }
      }
      if {$path_end eq ""} {
        note $name "none"
        continue
      }
      note $name [describe_path $path_end]
      set channel [open $crossing_report a]
      puts $channel "# $name"
      close $channel

      # The path found is printed as report_checks prints it, which saves
      # a second search through some 1,300 pins.
      sta::redirect_file_append_begin $crossing_report
      sta::report_path_ends [list $path_end]
      sta::redirect_file_end
    }
    mark "crossings of $bank"
  }

} message]} {
  fail "not run: $message"
}

# ============================================================================
# Summary
# ============================================================================

set channel [open $output/summary.txt w]
puts $channel [format "%-36s %s" run "$mode $corner"]
puts $channel [format "%-36s %s" top_netlist $top_netlist]
puts $channel [format "%-36s %s" top_wires "$top_wires, $top_spef"]
puts $channel [format "%-36s %s" top_clock $top_clock]
puts $channel [format "%-36s %s" banks [expr {$bank_view eq "" ? "flat, $bank_netlist, $bank_spef" : "view, $bank_view"}]]
foreach line $summary {
  puts $channel $line
}
foreach message $failures {
  puts $channel [format "%-36s %s" FAIL $message]
}
puts $channel [format "%-36s %s" session_seconds [expr {[clock seconds] - $start}]]
puts $channel [format "%-36s %s" result [expr {[llength $failures] ? "FAIL" : "PASS"}]]
close $channel

exit [expr {[llength $failures] ? 1 : 0}]
