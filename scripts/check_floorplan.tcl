#!/usr/bin/env tclsh
# ============================================================================
# check_floorplan.tcl
# Bank layout held to its floorplan and scan targets
# ============================================================================

# Usage: scripts/check_floorplan.tcl [-scan] DEF
# -scan also checks the stitched chains (from the place stage on).

if {[info commands ord::get_db] eq ""} {
  # Started from the shell: the DEF is read inside OpenROAD. Only its last
  # line tells a pass, so a crash or a script error counts as a failure.
  set ::env(CHECK_ARGUMENTS) $argv
  set status [catch {exec openroad -no_init -no_splash -exit [info script] 2>@1} output]
  set lines [split [string trimright $output] "\n"]
  foreach line $lines {
    if {![regexp {^(\[INFO|read |child process exited)} $line]} {
      puts $line
    }
  }
  if {$status || ![string match "check_floorplan: * meets the floorplan" [lindex $lines end]]} {
    puts "check_floorplan: failed"
    exit 1
  }
  exit 0
}

# ============================================================================
# Targets
# ============================================================================

set platform       [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set setup_script   [file dirname [file normalize [info script]]]/../flow/wcb_bank/setup.tcl

# Utilization is counted as the sign-off counts it (cells, taps and arrays
# over the core) and may lie 2 points either side of the 62% target, the
# spread that repair and a changed netlist give between runs. A pin channel
# may differ from 10 um by the 0.1 um that the arrays' pin grid takes.
set utilization_low   60.0
set utilization_high  64.0
set pin_channel       10.0
set channel_tolerance 0.1
set row_gap_least     14.0
set m4_track          0.048
set chain_count       8
set top_routing_layer 6
set test_pins_reach   12.0

set failures 0
proc fail {text} {
  puts "FAIL  $text"
  incr ::failures
}
proc pass {text} {
  puts "ok    $text"
}

set arguments $::env(CHECK_ARGUMENTS)
set check_scan [expr {"-scan" in $arguments}]
set def_file [lindex [lsearch -all -inline -not $arguments -scan] 0]

if {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_128x64.lef
  read_lef $platform/lef/fakeram_32x46.lef
  read_def $def_file
} message]} {
  puts "FAIL  cannot read $def_file: $message"
  exit 1
}

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

set die  [$block getDieArea]
set core [$block getCoreArea]
if {[llength [$block getRows]] == 0} {
  puts "FAIL  $def_file has no rows"
  exit 1
}

# ============================================================================
# Utilization
# ============================================================================

set used_area 0.0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master isFiller]} continue
  set used_area [expr {$used_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $used_area / $core_area}]
if {$utilization < $utilization_low || $utilization > $utilization_high} {
  fail [format "utilization %.1f%% outside %.0f to %.0f%%" $utilization $utilization_low $utilization_high]
} else {
  pass [format "utilization %.1f%%" $utilization]
}

# ============================================================================
# Arrays
# ============================================================================

set regfiles {}
set tags {}
foreach instance [$block getInsts] {
  switch [[$instance getMaster] getName] {
    fakeregfile_128x64 { lappend regfiles $instance }
    fakeram_32x46      { lappend tags $instance }
  }
}
if {[llength $regfiles] != 11 || [llength $tags] != 4} {
  fail "expected 11 fakeregfile_128x64 and 4 fakeram_32x46, found [llength $regfiles] and [llength $tags]"
}

# Pins on the west edge of the unturned macro: R0 faces west, MY east.
foreach instance [concat $regfiles $tags] {
  set name   [$instance getName]
  set orient [$instance getOrient]
  set box    [$instance getBBox]
  if {$orient ni {R0 MY}} {
    fail "$name orientation $orient, arrays stand upright as R0 or MY"
  }
  if {[$instance getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
    fail "$name is not placed"
    continue
  }
  if {[$box yMin] % round($m4_track * $dbu) != 0} {
    fail "$name at y [um [$box yMin]] is off the M4 track pitch"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
      || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  foreach {gap side} [list \
      [expr {[$box xMin] - [$core xMin]}] west [expr {[$core xMax] - [$box xMax]}] east] {
    if {$gap > $m4_track * $dbu && $gap < $row_gap_least * $dbu} {
      fail [format "%s leaves %.2f um to the %s core edge, neither flush nor over %.0f um" \
        $name [um $gap] $side $row_gap_least]
    }
  }
}

# Each MY array's pin edge faces the pin edge of an R0 array across the
# logic channel, at the same height.
set paired {}
foreach west_array $regfiles {
  if {[$west_array getOrient] ne "MY"} continue
  set west_box [$west_array getBBox]
  set partner ""
  foreach east_array $regfiles {
    if {[$east_array getOrient] ne "R0"} continue
    set east_box [$east_array getBBox]
    set channel [um [expr {[$east_box xMin] - [$west_box xMax]}]]
    if {[$east_box yMin] == [$west_box yMin] && abs($channel - $pin_channel) <= $channel_tolerance} {
      set partner $east_array
    }
  }
  if {$partner eq ""} {
    fail "[$west_array getName] (MY) has no R0 array facing it across a $pin_channel um channel"
  } else {
    lappend paired [$west_array getName] [$partner getName]
  }
}
set single [expr {[llength $regfiles] - [llength $paired]}]
if {$single > 1} {
  fail "$single 1R1W arrays outside pin-to-pin pairs, one is planned"
} else {
  pass "[expr {[llength $paired] / 2}] array pairs face each other across $pin_channel um"
}

# The tag arrays face east onto the band from the spine-side strip.
foreach tag $tags {
  if {[$tag getOrient] ne "MY"} {
    fail "[$tag getName] faces west, the tag arrays face the band"
  }
  if {[um [expr {[[$tag getBBox] xMin] - [$core xMin]}]] > 30.0} {
    fail "[$tag getName] is more than 30 um from the spine-side edge"
  }
}

# ============================================================================
# Keep-outs
# ============================================================================

set intruders 0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock] || [$instance getPlacementStatus] eq "NONE"} continue
  set box [$instance getBBox]
  foreach array [concat $regfiles $tags] {
    set array_box [$array getBBox]
    if {[$box xMax] > [$array_box xMin] && [$box xMin] < [$array_box xMax]
        && [$box yMax] > [$array_box yMin] && [$box yMin] < [$array_box yMax]} {
      incr intruders
    }
  }
}
if {$intruders} {
  fail "$intruders cells overlap an array"
} else {
  pass "no cell overlaps an array"
}

# ============================================================================
# Pins
# ============================================================================

proc pin_shape {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} { return {} }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return {}
}

proc pin_side {shape} {
  lassign $shape layer x0 y0 x1 y1
  set die [[ord::get_db_block] getDieArea]
  if {$x0 <= [$die xMin]} { return west }
  if {$x1 >= [$die xMax]} { return east }
  if {$y1 >= [$die yMax]} { return north }
  if {$y0 <= [$die yMin]} { return south }
  return inside
}

set pairs_checked 0
set pin_errors 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} continue
  set shape [pin_shape $name]
  if {$shape eq ""} {
    fail "$name has no pin"
    incr pin_errors
    continue
  }
  set side [pin_side $shape]
  set layer [lindex $shape 0]
  if {[regexp {^(rq_in|up_out)_(.*)$} $name -> bus field]} {
    set wanted_layer [expr {$bus eq "rq_in" ? "M4" : "M6"}]
    set twin [expr {$bus eq "rq_in" ? "rq_out_$field" : "up_in_$field"}]
    if {$side ne "west" || $layer ne $wanted_layer} {
      fail "$name on the $side edge on $layer, planned on the west edge on $wanted_layer"
      incr pin_errors
    }
    set twin_shape [pin_shape $twin]
    if {$twin_shape eq ""} {
      fail "$name has no twin $twin"
      incr pin_errors
    } elseif {[pin_side $twin_shape] ne "east" || [lindex $twin_shape 0] ne $wanted_layer} {
      fail "$twin on the [pin_side $twin_shape] edge on [lindex $twin_shape 0], planned on the east edge on $wanted_layer"
      incr pin_errors
    } elseif {[lindex $twin_shape 2] != [lindex $shape 2]} {
      fail "$name and $twin are at different heights ([um [lindex $shape 2]] and [um [lindex $twin_shape 2]] um)"
      incr pin_errors
    } else {
      incr pairs_checked
    }
  } elseif {[regexp {^(rq_out|up_in)_} $name]} {
    continue
  } else {
    set reach [um [expr {[lindex $shape 1] - [$die xMin]}]]
    if {$side ne "north" || $reach > $test_pins_reach} {
      fail "$name on the $side edge [format %.1f $reach] um from the west corner, planned on the north edge within $test_pins_reach um"
      incr pin_errors
    }
  }
}

# Neighbours on one edge and layer stand at least two tracks apart.
foreach side {west east} {
  foreach {layer pitch} {M4 0.048 M6 0.064} {
    set heights {}
    foreach port [$block getBTerms] {
      set shape [pin_shape [$port getName]]
      if {$shape ne "" && [pin_side $shape] eq $side && [lindex $shape 0] eq $layer} {
        lappend heights [lindex $shape 2]
      }
    }
    set heights [lsort -integer $heights]
    foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
      if {$high - $low < round(2 * $pitch * $dbu)} {
        fail "$side $layer pins at [um $low] and [um $high] um are closer than two tracks"
        incr pin_errors
        break
      }
    }
  }
}
if {!$pin_errors} {
  pass "pin sides, layers and heights ($pairs_checked west and east twins)"
}

# ============================================================================
# Routing layers
# ============================================================================

set too_high {}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_routing_layer} {
        lappend too_high [$port getName]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_routing_layer} {
        lappend too_high [$net getName]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_routing_layer} {
        lappend too_high [$net getName]
        break
      }
    }
  }
}
if {[llength $too_high]} {
  fail "[llength [lsort -unique $too_high]] nets or pins above M$top_routing_layer, first [lindex $too_high 0]"
} else {
  pass "pins, wires and supply straps on M1 to M$top_routing_layer"
}

if {[catch {
  set channel [open $setup_script]
  set text [read $channel]
  close $channel
} message]} {
  fail "cannot read the flow's layer settings: $message"
} elseif {![regexp {set signal_layers\s+M(\d+)-M(\d+)} $text -> low high]
          || ![regexp {set clock_layers\s+M(\d+)-M(\d+)} $text -> clock_low clock_high]} {
  fail "the flow names no signal or clock layers"
} elseif {$high > $top_routing_layer || $clock_high > $top_routing_layer} {
  fail "the flow routes up to M$high (clock M$clock_high), the bank stops at M$top_routing_layer"
} else {
  pass "flow routes signals on M$low-M$high and the clock on M$clock_low-M$clock_high"
}

# ============================================================================
# Scan chains
# ============================================================================

# A chain link may pass buffers and inverters that repair put in (hold
# buffers, port buffers), so each link is followed through them.
proc scan_successors {net} {
  set flops {}
  set ports {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach port [$net getBTerms] {
      lappend ports [$port getName]
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set instance [$term getInst]
      set master [[$instance getMaster] getName]
      if {[[$term getMTerm] getName] eq "SI"} {
        lappend flops $instance
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$instance getITerms] {
          if {[$output isOutputSignal]} { lappend pending [$output getNet] }
        }
      }
    }
  }
  return [list $flops $ports]
}

if {$check_scan} {
  set scan_flops 0
  foreach instance [$block getInsts] {
    if {[string match SDFH* [[$instance getMaster] getName]]} { incr scan_flops }
  }
  set lengths {}
  set visited 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_name "scan_out\[$chain\]"
    if {$in_port eq "NULL" || [$in_port getNet] eq "NULL" || [$block findBTerm $out_name] eq "NULL"} {
      fail "chain $chain has no scan_in or scan_out port"
      continue
    }
    set net [$in_port getNet]
    set length 0
    set ended 0
    while {1} {
      lassign [scan_successors $net] flops ports
      if {$out_name in $ports} { set ended 1 }
      if {[llength $flops] == 0} break
      if {[llength $flops] > 1} {
        fail "chain $chain forks after $length flops"
        break
      }
      set flop [lindex $flops 0]
      if {[string match u_sync* [$flop getName]]} {
        fail "chain $chain holds the synchronizer flop [$flop getName]"
      }
      incr length
      if {$length > $scan_flops} {
        fail "chain $chain loops"
        break
      }
      set net [[$flop findITerm QN] getNet]
    }
    if {!$ended} {
      fail "chain $chain does not end at $out_name"
    }
    lappend lengths $length
    incr visited $length
  }
  if {$visited != $scan_flops} {
    fail "$visited flops in chains, $scan_flops scan flops in the bank"
  }
  if {[llength $lengths] == $chain_count} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > 1} {
      fail "chain lengths $lengths differ by $spread"
    } else {
      pass "$chain_count scan chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
    }
  }
}

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
  puts "check_floorplan: $failures failures in $def_file"
  exit 1
}
puts "check_floorplan: $def_file meets the floorplan"
exit 0
