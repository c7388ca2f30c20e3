# ============================================================================
# eco.tcl
# Top setup and hold ECO on the routed design
# ============================================================================

set stage_input detail
source [file dirname [info script]]/setup.tcl

# Setup repair by sizing alone, unless the hooks name it otherwise
set resize_options {-skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set rules $platform/rcx_patterns.rules

# ============================================================================
# Extraction
# ============================================================================

# One SPEF a corner, each read for its own corner only, so that hold at the
# fast corner is timed on the fast wires and not on the last file read.
# Extraction refuses a layout with shorts; timing then falls back to
# global-route estimates and says so. The SDC is read again on the new
# wires, so the port budgets follow the extracted clock arrivals.
proc annotate_corners {rules build} {
  foreach corner $::corners {
    if {[catch {extract_parasitics -ext_model_file $rules} message]} {
      puts "eco: no extraction ($message), timing from global-route estimates"
      estimate_parasitics -global_routing
      return 0
    }
    write_spef $build/final_$corner.spef
  }
  foreach corner $::corners {
    read_spef -corner $corner $build/final_$corner.spef
  }
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
  return 1
}

proc end_slack {pin path_delay corner} {
  set paths [find_timing_paths -path_delay $path_delay -corner $corner -to $pin]
  if {![llength $paths]} {
    return inf
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

# The unchanged cells stay where they are, so that only new and resized
# cells move and the routed wires of every other net still fit.
proc reroute_changes {unchanged nets build} {
  foreach instance $unchanged {
    $instance setPlacementStatus LOCKED
  }
  detailed_placement
  foreach instance $unchanged {
    $instance setPlacementStatus PLACED
  }
  check_placement -verbose

  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion

  # The report replaces that of the detail stage, since it holds the
  # violations of the last route, which the layout-result check judges.
  set iterations [flow_setting TOP_ROUTE_ITERATIONS 20]
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter $iterations \
    -output_drc $build/reports/route_drc.rpt -verbose 1
}

set extracted [annotate_corners $rules $build]

set setup_before [sta::worst_slack -max]
set hold_before  [sta::worst_slack -min]
puts [format "eco: before the ECO, setup %.2f ps, hold %.2f ps" $setup_before $hold_before]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Test mode net
# ============================================================================

# Wire estimates leave out nets that case analysis holds constant, so no
# repair sees the length of test_mode's net, which runs from the west edge
# to every bank and to the spine's reset and clock muxes. Unbuffered, its
# slew reached 2.1 ns at the east banks. The net gets a chain of repeaters,
# one beside each bank's pin from east to west and one for the spine's
# muxes, driven from the port's own buffer.
set repeater_cell BUFx4_ASAP7_75t_R
set port_net      [[$block findBTerm test_mode] getNet]
set port_buffer   [[lindex [$port_net getITerms] 0] getInst]
set trunk         [[$port_buffer findITerm Y] getNet]

set bank_pins  {}
set spine_pins {}
set spine_x    0.0
set spine_y    0.0
foreach iterm [$trunk getITerms] {
  if {![$iterm isInputSignal]} continue
  set instance [$iterm getInst]
  set pin [$instance getName]/[[$iterm getMTerm] getName]
  lassign [$iterm getAvgXY] found x y
  if {[[$instance getMaster] isBlock] && [string match u_bank* [$instance getName]]} {
    lappend bank_pins [list $pin [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  } else {
    lappend spine_pins $pin
    set spine_x [expr {$spine_x + double($x) / $dbu}]
    set spine_y [expr {$spine_y + double($y) / $dbu}]
  }
}
if {[llength $bank_pins] != 4 || ![llength $spine_pins]} {
  error "eco: test_mode reaches [llength $bank_pins] bank pins and [llength $spine_pins] spine pins"
}
set bank_pins [lsort -real -index 1 $bank_pins]
set spine_x [expr {$spine_x / [llength $spine_pins]}]
set spine_y [expr {$spine_y / [llength $spine_pins]}]

remove_fillers
set placed {}
foreach instance [$block getInsts] {
  if {[$instance getPlacementStatus] eq "PLACED"} {
    lappend placed $instance
  }
}
set unbound [unbound_cells]
global_route -start_incremental

proc insert_repeater {cell loads x y} {
  set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
                -buffer_name eco_test_mode -net_name eco_test_mode]
  return [get_full_name $buffer]/A
}

# East banks, then the spine's muxes, then the west banks towards the port
lassign [lindex $bank_pins 3] pin x y
set east [insert_repeater $repeater_cell [list $pin] $x $y]
lassign [lindex $bank_pins 2] pin x y
set east [insert_repeater $repeater_cell [list $pin $east] $x $y]
set spine [insert_repeater $repeater_cell $spine_pins $spine_x $spine_y]
lassign [lindex $bank_pins 1] pin x y
set west [insert_repeater $repeater_cell [list $pin $east $spine] $x $y]
lassign [lindex $bank_pins 0] pin x y
insert_repeater $repeater_cell [list $pin $west] $x $y

set touched [list $trunk]
foreach instance [$block getInsts] {
  if {[string match eco_test_mode* [$instance getName]]} {
    foreach iterm [$instance getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched $net
      }
    }
  }
}
bind_to_spine $unbound
reroute_changes $placed $touched $build
set extracted [annotate_corners $rules $build]
puts "eco: test_mode net buffered by 5 repeaters"

# ============================================================================
# Setup ends under the margin
# ============================================================================

# Sign-off read setup at the slow corner up to 2.44 ps worse than this
# extraction. The margin adds 1.2 ps for ends with more slack, whose
# difference grows, and is rounded up.
set setup_margin [flow_setting TOP_ECO_SETUP_MARGIN 3.7]
set late {}
if {$extracted} {
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
                  -group_path_count 10000 -endpoint_path_count 1] {
    if {[$path check_role] ne "setup"} continue
    lappend late [list [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]]
  }
}
puts "eco: [llength $late] setup ends under $setup_margin ps to mend by sizing"

# ============================================================================
# Sizing
# ============================================================================

# Setup is mended by sizing alone, so that no net is split and only the
# resized cells' nets are routed again. The delay cells keep their size,
# since setup repair would otherwise trade away the hold they were put in
# for, and the clock trees are left as they are.
set resized {}

if {[llength $late]} {
  remove_fillers
  set masters [dict create]
  foreach instance [$block getInsts] {
    dict set masters [$instance getName] [[$instance getMaster] getName]
  }
  global_route -start_incremental

  set delay_cells [get_cells -quiet -filter "ref_name =~ HB*" *]
  set_dont_touch $delay_cells
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp {*}$resize_options
  unset_dont_touch $delay_cells

  set unchanged {}
  set nets {}
  foreach instance [$block getInsts] {
    set name [$instance getName]
    set cell [[$instance getMaster] getName]
    if {[dict exists $masters $name]} {
      set was [dict get $masters $name]
    } else {
      set was -
    }
    if {$was eq $cell} {
      if {[$instance getPlacementStatus] eq "PLACED"} {
        lappend unchanged $instance
      }
      continue
    }
    lappend resized [list $name $was $cell]
    foreach iterm [$instance getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
  }
  puts "eco: [llength $resized] cells resized for setup, [llength $delay_cells] delay cells kept"

  if {[llength $resized]} {
    reroute_changes $unchanged $nets $build
    set extracted [annotate_corners $rules $build]
  } else {
    global_route -end_incremental -allow_congestion
  }
}

# ============================================================================
# Hold ends under the margin
# ============================================================================

# Sign-off read hold at the fast corner up to 4.76 ps worse than this
# extraction. The margin adds 1.2 ps for ends with more slack, whose
# difference grows, and is rounded up. An end whose setup slack at the slow
# corner is under the room that a delay cell takes is left alone and
# reported.
#
# An end that starts at an input port takes a wider margin. Its budget
# counts from the register nearest the mean clock arrival. Timed flat, the
# banks' registers count in that mean, the register chosen lies inside a
# bank and its clock arrives earlier than the spine register that this
# session and the sign-off take, so every port input reads less hold flat
# than here. The largest shift measured was 21.6 ps, in scan shift on the
# layout of the mended RTL (runs/27), where a port margin of 20 ps left
# u_mc_response.input_data[65] at -1.6 ps flat. The port margin is the plain
# margin, that shift and a guard of 2.4 ps. The delay cells do not move the
# clock tree, so the shift holds after them. The smallest delay cell took
# up to 58 ps of setup at these ends once routed (u_mc_response.input_data
# [66] on the layout after runs/27), so an end needs 65 ps of setup room.
set hold_margin      [flow_setting TOP_ECO_HOLD_MARGIN 6.0]
set port_hold_margin [flow_setting TOP_ECO_PORT_HOLD_MARGIN 30.0]
set setup_room  [flow_setting TOP_ECO_SETUP_ROOM 65.0]
set ends {}
set skipped {}
set port_ends 0
if {$extracted} {
  foreach path [find_timing_paths -path_delay min -corner fast \
                  -slack_max [expr {max($hold_margin, $port_hold_margin)}] \
                  -group_path_count 100000 -endpoint_path_count 1] {
    if {[$path check_role] ne "hold"} continue
    set pin  [get_full_name [$path pin]]
    set hold [sta::time_sta_ui [$path slack]]
    set margin $hold_margin
    if {[llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]]} {
      set margin $port_hold_margin
    }
    if {$hold >= $margin} continue
    set setup [end_slack $pin max slow]
    if {[$path is_output_delay] || $setup < $setup_room} {
      lappend skipped [list $pin $hold $setup]
    } else {
      lappend ends [list $pin $hold $setup $margin]
      if {$margin == $port_hold_margin} {
        incr port_ends
      }
    }
  }
}
puts "eco: [llength $ends] hold ends under $hold_margin ps ($port_hold_margin ps from input ports, $port_ends of them) to mend, [llength $skipped] left for setup or as ports"

# ============================================================================
# Delay cells
# ============================================================================

# Each end gets the smallest delay cell that lifts it over the margin
# without taking setup under its own margin, judged with the new wires
# still unrouted.
set mended  {}
set touched {}
set kept    [unbound_cells]

if {[llength $ends]} {
  remove_fillers
  set placed {}
  foreach instance [$block getInsts] {
    if {[$instance getPlacementStatus] eq "PLACED"} {
      lappend placed $instance
    }
  }
  global_route -start_incremental
  unset_dont_use $hold_cells

  foreach end $ends {
    lassign $end pin hold setup margin
    set net  [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    lassign [[[sta::sta_to_db_pin [get_pins $pin]] getInst] getLocation] x y
    set buffer [insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins $pin \
                  -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                  -buffer_name eco_hold -net_name eco_hold]
    set buffer_name [get_full_name $buffer]
    set cell [lindex $hold_cells 0]
    # An end whose setup the smallest cell already takes under its margin
    # keeps no cell and is reported as left.
    if {[end_slack $pin max slow] < $setup_margin} {
      set instances [get_cells $buffer_name]
      if {[llength $instances] != 1} {
        error "eco: delay cell $buffer_name not found"
      }
      remove_buffers $instances
      lappend skipped [list $pin $hold $setup]
      lappend touched [[sta::sta_to_db_pin [get_pins $pin]] getNet]
      continue
    }
    foreach larger [lrange $hold_cells 1 end] {
      if {[end_slack $pin min fast] >= $margin} break
      replace_cell $buffer_name $larger
      if {[end_slack $pin max slow] < $setup_margin} {
        replace_cell $buffer_name $cell
        break
      }
      set cell $larger
    }
    lappend mended [list $pin $hold $setup $buffer_name $cell]
    lappend touched $net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
  }

  set_dont_use $hold_cells

  # A delay cell takes the region of the flop that it drives. One that is
  # left without a region joins the spine, so that the legalizer keeps it
  # near its flop.
  bind_to_spine $kept

  reroute_changes $placed $touched $build
}

# ============================================================================
# Slew
# ============================================================================

# Sign-off read 321.7 ps at rebuffer844/A against the cells' limit of 320 ps
# at the slow corner, on a branch of scan_en that a BUFx2 drives. Timing
# gives nets that case analysis holds constant no slew, and sign-off checks
# them all the same, so the test controls are freed while slews are read. A
# buffer or inverter that drives a pin within the margin (percent of the
# limit) is sized up a step at a time, and the resized cells' nets are
# routed again. The repair command
# was not used here, because it also buffers long wires and nets beside the
# banks, 2,599 cells on this layout.
set slew_limit  [flow_setting TOP_ECO_SLEW_LIMIT 320.0]
set slew_margin [flow_setting TOP_ECO_SLEW_MARGIN 5]
set drive_steps {
  BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24
  INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13
}

proc slow_slew_drivers {limit} {
  set controls [get_ports {test_mode scan_en}]
  unset_case_analysis $controls
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner slow
  set text [sta::redirect_string_end]
  set_case_analysis 0 $controls
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  return [lsort -unique $drivers]
}

set repaired {}
set unsized  {}
if {$extracted} {
  set tight [expr {$slew_limit * (1.0 - $slew_margin / 100.0)}]
  set masters [dict create]
  for {set round 0} {$round < 4} {incr round} {
    set drivers [slow_slew_drivers $tight]
    if {![llength $drivers]} break
    foreach name $drivers {
      set cell [get_property [get_cells $name] ref_name]
      if {![regexp {^((BUF|INV)x[0-9]+f?)(_ASAP7_75t_.*)$} $cell -> size family suffix]} {
        lappend unsized $name
        continue
      }
      set step [lsearch -exact $drive_steps $size]
      set larger [lindex $drive_steps [expr {$step + 1}]]
      if {$step < 0 || ![string match $family* $larger]} {
        lappend unsized $name
        continue
      }
      if {![dict exists $masters $name]} {
        dict set masters $name $cell
      }
      replace_cell $name $larger$suffix
    }
  }
  set_max_transition $slew_limit [current_design]
  set unsized [lsort -unique $unsized]

  set nets {}
  dict for {name was} $masters {
    set instance [$block findInst $name]
    lappend repaired [list $name $was [[$instance getMaster] getName]]
    foreach iterm [$instance getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
  }
  puts "eco: [llength $repaired] drivers sized up for slew, [llength $unsized] left"

  if {[llength $repaired]} {
    remove_fillers
    set unchanged {}
    foreach instance [$block getInsts] {
      if {![dict exists $masters [$instance getName]] && [$instance getPlacementStatus] eq "PLACED"} {
        lappend unchanged $instance
      }
    }
    global_route -start_incremental
    reroute_changes $unchanged $nets $build
    set extracted [annotate_corners $rules $build]
  }
}

# ============================================================================
# Fill
# ============================================================================

# Decaps first, then plain fillers, as in the detail stage. The test mode
# repeaters always take the fill out.
set fill_cells {}
foreach vt [flow_setting TOP_VT {R L}] {
  foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ============================================================================
# Save
# ============================================================================

# The database and DEF are written ahead of the final extraction. A stage
# that changes nothing saves after its first extraction, which leaves the
# DEF unchanged byte for byte.
save_stage $build final

# ============================================================================
# Extraction and final timing
# ============================================================================

if {[llength $resized] || [llength $mended] || [llength $repaired]} {
  set extracted [annotate_corners $rules $build]
}
report_stage $build final

report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} > $build/reports/final_setup_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} > $build/reports/final_hold_fast.rpt

# ============================================================================
# Mended ends
# ============================================================================

set channel [open $build/reports/eco_setup.rpt w]
puts $channel [format "setup margin %.1f ps at slow, %d ends under it, %d cells resized" $setup_margin \
                 [llength $late] [llength $resized]]
puts $channel [format "%-50s %9s %9s" end setup_was setup_now]
foreach end $late {
  lassign $end pin setup
  set line [format "%-50s %9.2f %9.2f" $pin $setup [end_slack $pin max slow]]
  puts $channel $line
  puts "eco: $line"
}
puts $channel [format "%-50s %-22s %-22s" instance cell_was cell_now]
foreach change $resized {
  set line [format "%-50s %-22s %-22s" {*}$change]
  puts $channel $line
  puts "eco: $line"
}
puts $channel [format "slew margin %s%% of %.1f ps at slow, %d drivers sized up, %d left" $slew_margin $slew_limit \
                 [llength $repaired] [llength $unsized]]
foreach change $repaired {
  set line [format "%-50s %-22s %-22s" {*}$change]
  puts $channel $line
  puts "eco: $line"
}
close $channel

set channel [open $build/reports/eco_hold.rpt w]
puts $channel [format "hold margin %.1f ps at fast (%.1f ps from input ports), setup margin %.1f ps at slow" \
                 $hold_margin $port_hold_margin $setup_margin]
puts $channel [format "worst setup %.2f ps before, %.2f ps after" $setup_before [sta::worst_slack -max]]
puts $channel [format "worst hold  %.2f ps before, %.2f ps after" $hold_before [sta::worst_slack -min]]
puts $channel [format "%-50s %-22s %9s %9s %9s %9s" end cell hold_was hold_now setup_was setup_now]
foreach end $mended {
  lassign $end pin hold setup buffer_name cell
  set line [format "%-50s %-22s %9.2f %9.2f %9.2f %9.2f" $pin $cell $hold [end_slack $pin min fast] \
              $setup [end_slack $pin max slow]]
  puts $channel $line
  puts "eco: $line"
}
foreach end $skipped {
  lassign $end pin hold setup
  set line [format "%-50s %-22s %9.2f %9s %9.2f %9s" $pin left $hold - $setup -]
  puts $channel $line
  puts "eco: $line"
}
close $channel

# ============================================================================
# Clock trees
# ============================================================================

source [file dirname [info script]]/../../scripts/clock_tree_report.tcl
report_clock_trees $corners $build/reports/final_clock_tree.rpt

# ============================================================================
# Result
# ============================================================================

# A failed ECO leaves its reports and netlist for the next try but no
# database, since make would otherwise take the stage as built.
set setup_worst [sta::worst_slack -max]
set hold_worst  [sta::worst_slack -min]
unset_case_analysis [get_ports {test_mode scan_en}]
set slew_over   [sta::max_slew_violation_count]
if {$setup_worst < 0 || $hold_worst < 0 || $slew_over > 0} {
  file delete $build/final.odb
  error [format "eco: setup %.2f ps, hold %.2f ps, %d pins over their slew limit after %d delay cells and %d resized cells" \
           $setup_worst $hold_worst $slew_over [llength $mended] [llength $resized]]
}
