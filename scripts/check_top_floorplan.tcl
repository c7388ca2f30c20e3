#!/usr/bin/env tclsh
# ============================================================================
# check_top_floorplan.tcl
# Top level held to its floorplan and scan targets
# ============================================================================

# Usage: scripts/check_top_floorplan.tcl DEF

if {[info commands ord::get_db] eq ""} {
  # Run from the shell, the script starts itself again inside OpenROAD. A
  # pass is read from the last line alone, so a crash counts as a failure.
  set ::env(CHECK_ARGUMENTS) $argv
  set status [catch {exec openroad -no_init -no_splash -exit [info script] 2>@1} output]
  set lines [split [string trimright $output] "\n"]
  foreach line $lines {
    if {![regexp {^(\[INFO|read |child process exited)} $line]} {
      puts $line
    }
  }
  if {$status || ![string match "check_top_floorplan: * meets the floorplan" [lindex $lines end]]} {
    puts "check_top_floorplan: failed"
    exit 1
  }
  exit 0
}

# ============================================================================
# Targets
# ============================================================================

set root         [file dirname [file dirname [file normalize [info script]]]]
set platform     [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set bank_views   [expr {[info exists ::env(TOP_BANK_VIEWS)] ? $::env(TOP_BANK_VIEWS) : "$root/build/bank"}]
set sensor_views [expr {[info exists ::env(TOP_SENSOR_VIEWS)] ? $::env(TOP_SENSOR_VIEWS) : "$root/views"}]

# The die may differ from 650 x 162.5 um by 3% each way. The bank outline
# follows the synthesized area and the hardened bank adds a 1.08 um margin on
# each side, which alone moves the die by about 1.5% in both directions. The
# aspect range is what the two size tolerances allow together.
set die_width_target   650.0
set die_height_target  162.5
set die_tolerance      0.03
set aspect_low         3.75
set aspect_high        4.25

# The north and south channels may differ from 11.25 um by one row, because
# the bank origin and the die height are snapped to the rows.
set channel_limit      10.0
set edge_channel       11.25
set row_height         0.27
set spine_width        130.0

set sensor_reach       25.0
set sensor_halo        4.0
set halo_layers        {M1 M2 M3 M4}
set top_signal_layer   7
set supply_layers      {M8 M9}

set spine_chains       {32 33 34 35 36 37 38 39}
set register_chain     39

set failures 0
proc fail {text} {
  puts "FAIL  $text"
  incr ::failures
}
proc pass {text} {
  puts "ok    $text"
}

set def_file [lindex $::env(CHECK_ARGUMENTS) 0]

if {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $bank_views/wcb_bank.lef
  read_lef $sensor_views/thermal_sensor.lef
  read_def $def_file
} message]} {
  puts "FAIL  cannot read $def_file: $message"
  exit 1
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

set die [$block getDieArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]

set banks {}
foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
  set instance [$block findInst $name]
  if {$instance eq "NULL" || [[$instance getMaster] getName] ne "wcb_bank"} {
    puts "FAIL  $name is missing or not a wcb_bank"
    exit 1
  }
  dict set banks $name $instance
}
set sensor [$block findInst u_tsense]
if {$sensor eq "NULL" || [[$sensor getMaster] getName] ne "thermal_sensor"} {
  puts "FAIL  u_tsense is missing or not a thermal_sensor"
  exit 1
}

# ============================================================================
# Outline
# ============================================================================

set aspect [expr {$die_width / $die_height}]
set width_error  [expr {$die_width / $die_width_target - 1.0}]
set height_error [expr {$die_height / $die_height_target - 1.0}]
if {abs($width_error) > $die_tolerance || abs($height_error) > $die_tolerance} {
  fail [format "die size %.1f x %.1f um, planned %.1f x %.1f um within %.0f%%" \
    $die_width $die_height $die_width_target $die_height_target [expr {100 * $die_tolerance}]]
} else {
  pass [format "die size %.1f x %.1f um (%+.1f%%, %+.1f%%)" \
    $die_width $die_height [expr {100 * $width_error}] [expr {100 * $height_error}]]
}
if {$aspect < $aspect_low || $aspect > $aspect_high} {
  fail [format "die aspect %.2f:1, planned 4:1 (%.2f to %.2f)" $aspect $aspect_low $aspect_high]
} else {
  pass [format "die aspect %.2f:1" $aspect]
}

# ============================================================================
# Banks
# ============================================================================

set bank_errors 0
dict for {name instance} $banks {
  set box    [$instance getBBox]
  set orient [$instance getOrient]
  set wanted [expr {$name in {u_bank0 u_bank1} ? "MY" : "R0"}]
  if {[$instance getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
    fail "$name is not placed"
    incr bank_errors
    continue
  }
  if {$orient ne $wanted} {
    fail "$name orientation $orient, planned $wanted"
    incr bank_errors
  }
  if {[$box xMin] < [$die xMin] || [$box xMax] > [$die xMax]
      || [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} {
    fail "$name lies outside the die"
    incr bank_errors
  }
}

set order [lmap entry [lsort -integer -index 1 [lmap {name instance} $banks {
  list $name [[$instance getBBox] xMin]
}]] {lindex $entry 0}]
if {$order ne {u_bank0 u_bank1 u_bank2 u_bank3}} {
  fail "banks placed west to east in the order [join $order {, }]"
  incr bank_errors
}
if {!$bank_errors} {
  pass "banks placed west to east, u_bank0 and u_bank1 MY, u_bank2 and u_bank3 R0"
}

# ============================================================================
# Channels
# ============================================================================

# The spine has no outline of its own: its logic fills the region between
# the inner banks. The spine channels are what that gap leaves beyond the
# 130 um spine, split evenly on both sides.
proc bank_box {name} {
  return [[dict get $::banks $name] getBBox]
}
set inner_gap     [um [expr {[[bank_box u_bank2] xMin] - [[bank_box u_bank1] xMax]}]]
set spine_channel [expr {($inner_gap - $spine_width) / 2.0}]
set spine_centre  [expr {[um [[bank_box u_bank1] xMax]] + $inner_gap / 2.0}]
set spine_west    [expr {$spine_centre - $spine_width / 2.0}]
set spine_east    [expr {$spine_centre + $spine_width / 2.0}]

set channels [list \
  "west edge to u_bank0"  [um [expr {[[bank_box u_bank0] xMin] - [$die xMin]}]] \
  "u_bank0 to u_bank1"    [um [expr {[[bank_box u_bank1] xMin] - [[bank_box u_bank0] xMax]}]] \
  "u_bank1 to spine"      $spine_channel \
  "spine to u_bank2"      $spine_channel \
  "u_bank2 to u_bank3"    [um [expr {[[bank_box u_bank3] xMin] - [[bank_box u_bank2] xMax]}]] \
  "u_bank3 to east edge"  [um [expr {[$die xMax] - [[bank_box u_bank3] xMax]}]]]
set channel_errors 0
foreach {where width} $channels {
  if {$width < 0.0} {
    fail [format "channel %s is %.2f um, the blocks overlap" $where $width]
    incr channel_errors
  } elseif {$width > $channel_limit} {
    fail [format "channel %s is %.2f um, wider than %.0f um" $where $width $channel_limit]
    incr channel_errors
  }
}
if {!$channel_errors} {
  pass [format "channels %s um" [join [lmap {where width} $channels {format %.2f $width}] ", "]]
}

set edge_errors 0
dict for {name instance} $banks {
  set south [um [expr {[[$instance getBBox] yMin] - [$die yMin]}]]
  set north [um [expr {[$die yMax] - [[$instance getBBox] yMax]}]]
  foreach {side width} [list north $north south $south] {
    if {abs($width - $edge_channel) > $row_height + 1e-6} {
      fail [format "%s channel of %s is %.2f um, planned %.2f um" $side $name $width $edge_channel]
      incr edge_errors
    }
  }
}
if {!$edge_errors} {
  pass [format "north and south channels %.2f and %.2f um" $north $south]
}

# ============================================================================
# Thermal sensor
# ============================================================================

set sensor_box [$sensor getBBox]
lassign [list [$sensor_box xMin] [$sensor_box yMin] [$sensor_box xMax] [$sensor_box yMax]] sx0 sy0 sx1 sy1
set halo_distance [dbu $sensor_halo]
lassign [list [expr {$sx0 - $halo_distance}] [expr {$sy0 - $halo_distance}] \
              [expr {$sx1 + $halo_distance}] [expr {$sy1 + $halo_distance}]] hx0 hy0 hx1 hy1

# Placement
set sensor_errors 0
if {[$sensor getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
  fail "u_tsense is not placed"
  incr sensor_errors
}
if {[um $sx0] < $spine_west || [um $sx1] > $spine_east} {
  fail [format "u_tsense spans x %.2f to %.2f um, outside the spine (%.2f to %.2f um)" \
    [um $sx0] [um $sx1] $spine_west $spine_east]
  incr sensor_errors
}
set sensor_south [um [expr {$sy0 - [$die yMin]}]]
if {$sensor_south > $sensor_reach} {
  fail [format "u_tsense south edge %.2f um from the die edge, planned within %.0f um" $sensor_south $sensor_reach]
  incr sensor_errors
}
if {!$sensor_errors} {
  pass [format "u_tsense in the spine, %.2f um from the south edge" $sensor_south]
}

# Cells in the halo
set intruders {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock] || [$instance getPlacementStatus] eq "NONE"} continue
  set box [$instance getBBox]
  if {[$box xMax] > $hx0 && [$box xMin] < $hx1 && [$box yMax] > $hy0 && [$box yMin] < $hy1} {
    lappend intruders [$instance getName]
  }
}
if {[llength $intruders]} {
  fail "[llength $intruders] cells within $sensor_halo um of u_tsense, first [lindex $intruders 0]"
} else {
  pass "no cell within $sensor_halo um of u_tsense"
}

# Sensor signal pin shapes
set sensor_pins {}
foreach term [$sensor getITerms] {
  if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
  foreach shape [$term getGeometries] {
    lassign $shape layer box
    dict lappend sensor_pins [[$term getMTerm] getName] \
      [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc layer_blockages {layer_name} {
  set boxes {}
  foreach obstruction [$::block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc covered {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
  }
  return 0
}

# An opening is allowed on the track of a sensor signal pin: one pitch
# either side of the pin's centre line, between the sensor and the edge of
# the halo that the pin faces.
proc pin_track {layer_name x y} {
  set layer [$::tech findLayer $layer_name]
  set pitch [$layer getPitch]
  set half_width [expr {[$layer getWidth] / 2}]
  dict for {pin shapes} $::sensor_pins {
    foreach shape $shapes {
      lassign $shape shape_layer x0 y0 x1 y1
      if {$shape_layer ne $layer_name} continue
      if {[$layer getDirection] eq "VERTICAL"} {
        set centre [expr {($x0 + $x1) / 2}]
        if {abs($x - $centre) < $pitch - $half_width && ($y > $::sy1 || $y < $::sy0)} { return 1 }
      } else {
        set centre [expr {($y0 + $y1) / 2}]
        if {abs($y - $centre) < $pitch - $half_width && ($x > $::sx1 || $x < $::sx0)} { return 1 }
      }
    }
  }
  return 0
}

# Routing blockages over the halo. The ring around the sensor is cut into
# cells along every blockage edge, and each cell is tested at its centre.
set blockage_errors 0
foreach layer_name $halo_layers {
  set boxes {}
  foreach box [layer_blockages $layer_name] {
    lassign $box x0 y0 x1 y1
    if {$x1 <= $hx0 || $x0 >= $hx1 || $y1 <= $hy0 || $y0 >= $hy1} continue
    lappend boxes [list [expr {max($x0, $hx0)}] [expr {max($y0, $hy0)}] [expr {min($x1, $hx1)}] [expr {min($y1, $hy1)}]]
  }
  set xs [list $hx0 $hx1 $sx0 $sx1]
  set ys [list $hy0 $hy1 $sy0 $sy1]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set open_area 0.0
  set first_open ""
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    set x [expr {($x0 + $x1) / 2.0}]
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
      set y [expr {($y0 + $y1) / 2.0}]
      if {$x > $sx0 && $x < $sx1 && $y > $sy0 && $y < $sy1} continue
      if {[covered $boxes $x $y] || [pin_track $layer_name $x $y]} continue
      set open_area [expr {$open_area + [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
      if {$first_open eq ""} {
        set first_open [format "%.3f %.3f" [um $x] [um $y]]
      }
    }
  }
  if {$open_area > 0.0} {
    fail [format "%s over the sensor halo is open for %.3f um2 outside the pin tracks, first at (%s)" \
      $layer_name $open_area $first_open]
    incr blockage_errors
  }
}

# Each signal pin needs one shape whose track stays open from the sensor edge
# to the halo edge, or the router cannot reach it through the blockages.
dict for {pin shapes} $sensor_pins {
  set reachable 0
  foreach shape $shapes {
    lassign $shape layer_name x0 y0 x1 y1
    if {$layer_name ni $halo_layers} {
      set reachable 1
      break
    }
    set boxes [layer_blockages $layer_name]
    if {[[$tech findLayer $layer_name] getDirection] eq "VERTICAL"} {
      set x [expr {($x0 + $x1) / 2.0}]
      set from [expr {$y1 - $sy0 > $sy1 - $y0 ? $sy1 : $hy0}]
      set to   [expr {$from == $sy1 ? $hy1 : $sy0}]
      set points [lmap step {0.1 0.3 0.5 0.7 0.9} {list $x [expr {$from + $step * ($to - $from)}]}]
    } else {
      set y [expr {($y0 + $y1) / 2.0}]
      set from [expr {$x1 - $sx0 > $sx1 - $x0 ? $sx1 : $hx0}]
      set to   [expr {$from == $sx1 ? $hx1 : $sx0}]
      set points [lmap step {0.1 0.3 0.5 0.7 0.9} {list [expr {$from + $step * ($to - $from)}] $y}]
    }
    set open 1
    foreach point $points {
      if {[covered $boxes {*}$point]} { set open 0 }
    }
    if {$open} {
      set reachable 1
      break
    }
  }
  if {!$reachable} {
    fail "sensor pin $pin has no open track across the halo"
    incr blockage_errors
  }
}
if {!$blockage_errors} {
  pass "routing blockages on [join $halo_layers {, }] over the halo, open on [dict size $sensor_pins] pin tracks"
}

# Other nets' supply wiring in the halo
set sensor_nets {}
foreach term [$sensor getITerms] {
  if {[$term getNet] ne "NULL"} { lappend sensor_nets [[$term getNet] getName] }
}
set halo_wires {}
foreach net [$block getNets] {
  if {[$net getName] in $sensor_nets} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] ni $halo_layers} continue
      if {[$box xMax] > $hx0 && [$box xMin] < $hx1 && [$box yMax] > $hy0 && [$box yMin] < $hy1} {
        lappend halo_wires [$net getName]
      }
    }
  }
}
if {[llength $halo_wires]} {
  fail "[llength $halo_wires] wires of [join [lsort -unique $halo_wires] {, }] on M1 to M4 in the sensor halo"
} else {
  pass "no other net's supply wiring on M1 to M4 in the sensor halo"
}

# ============================================================================
# Pins
# ============================================================================

proc pin_shape {port} {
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

# Port pattern, edge and span
set pin_plan {
  {^l2_}                                   north  middle
  {^mc_}                                   south  middle
  {^(clk|rst_n|test_mode|reg_.*|scan_.*)$} west   any
}
set third_low  [expr {[$die xMin] + [$die dx] / 3.0}]
set third_high [expr {[$die xMin] + 2.0 * [$die dx] / 3.0}]

set pin_errors 0
set pin_count  0
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set name  [$port getName]
  set shape [pin_shape $port]
  if {$shape eq ""} {
    fail "$name has no pin"
    incr pin_errors
    continue
  }
  set planned ""
  foreach {pattern edge span} $pin_plan {
    if {[regexp $pattern $name]} {
      set planned [list $edge $span]
      break
    }
  }
  if {$planned eq ""} {
    fail "$name has no planned edge"
    incr pin_errors
    continue
  }
  lassign $planned edge span
  set side [pin_side $shape]
  lassign $shape layer x0 y0 x1 y1
  if {$side ne $edge} {
    fail "$name on the $side edge, planned on the $edge edge"
    incr pin_errors
  } elseif {$span eq "middle" && ($x0 < $third_low || $x1 > $third_high)} {
    fail [format "%s at x %.2f um, outside the middle third of the %s edge (%.2f to %.2f um)" \
      $name [um [expr {($x0 + $x1) / 2}]] $edge [um $third_low] [um $third_high]]
    incr pin_errors
  }
  incr pin_count
}
if {!$pin_errors} {
  pass "$pin_count signal pins on their planned edges"
}

# ============================================================================
# Layers
# ============================================================================

set too_high {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal_layer} {
        lappend too_high [$port getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_signal_layer} {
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
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_signal_layer} {
        lappend too_high [$net getName]
        break
      }
    }
  }
}
if {[llength $too_high]} {
  fail "[llength [lsort -unique $too_high]] signal pins or nets above M$top_signal_layer, first [lindex $too_high 0]"
} else {
  pass "signal pins and wires on M1 to M$top_signal_layer"
}

# Supply grid top
set supply_errors 0
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  lappend supply_nets $name
  set levels {}
  set names  {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      lappend levels [[$box getTechLayer] getRoutingLevel]
      lappend names  [[$box getTechLayer] getName]
    }
  }
  foreach layer_name $supply_layers {
    if {$layer_name ni $names} {
      fail "$name has no $layer_name straps"
      incr supply_errors
    }
  }
  set top_level [$tech findLayer [lindex $supply_layers end]]
  if {[llength $levels] && [tcl::mathfunc::max {*}$levels] > [$top_level getRoutingLevel]} {
    fail "$name has straps above [lindex $supply_layers end]"
    incr supply_errors
  }
  set port [$block findBTerm $name]
  if {$port ne "NULL"} {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set layer_name [[$box getTechLayer] getName]
        if {$layer_name ni $supply_layers} {
          fail "$name has a pin on $layer_name"
          incr supply_errors
        }
      }
    }
  }
}
if {![llength $supply_nets]} {
  fail "no supply nets"
} elseif {!$supply_errors} {
  pass "supply nets [join [lsort $supply_nets] {, }] topped by [join $supply_layers { and }] straps"
}

# ============================================================================
# Scan chains
# ============================================================================

# Repair and port buffering put buffers and inverters into the links, so a
# link is followed through them to the next SI pin or scan_out port.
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

# Chains are stitched at placement, so a floorplan has none to follow.
set scan_flops 0
set placed_flops 0
foreach instance [$block getInsts] {
  if {[string match SDFH* [[$instance getMaster] getName]]} {
    incr scan_flops
    if {[$instance getPlacementStatus] ne "NONE"} { incr placed_flops }
  }
}

if {!$placed_flops} {
  pass "no placed scan flops, chains not checked"
} else {
  set lengths {}
  set visited 0
  set chain_errors 0
  foreach chain $spine_chains {
    set in_port  [$block findBTerm "scan_in\[$chain\]"]
    set out_name "scan_out\[$chain\]"
    if {$in_port eq "NULL" || [$in_port getNet] eq "NULL" || [$block findBTerm $out_name] eq "NULL"} {
      fail "chain $chain has no scan_in or scan_out port"
      incr chain_errors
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
        incr chain_errors
        break
      }
      set flop [lindex $flops 0]
      if {![string match SDFH* [[$flop getMaster] getName]]} {
        fail "chain $chain passes [$flop getName], not an SDFH flop"
        incr chain_errors
      }
      incr length
      if {$length > $scan_flops} {
        fail "chain $chain loops"
        incr chain_errors
        break
      }
      set net [[$flop findITerm QN] getNet]
    }
    if {!$ended} {
      fail "chain $chain does not end at $out_name"
      incr chain_errors
    } elseif {$length == 0} {
      fail "chain $chain holds no flop"
      incr chain_errors
    }
    dict set lengths $chain $length
    incr visited $length
  }
  if {$visited != $scan_flops} {
    fail "$visited flops in chains, $scan_flops scan flops in the spine"
    incr chain_errors
  }

  # The register port's chain is as long as that port has flops, so only
  # the clk chains are held to an even length.
  set core_lengths {}
  dict for {chain length} $lengths {
    if {$chain != $register_chain} { lappend core_lengths $length }
  }
  if {[llength $core_lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
    if {$spread > 1} {
      fail "clk chain lengths $core_lengths differ by $spread"
      incr chain_errors
    }
  }
  if {!$chain_errors} {
    pass [format "%d scan chains from scan_in\[%d:%d\] to scan_out\[%d:%d\], %s flops" \
      [llength $spine_chains] [lindex $spine_chains end] [lindex $spine_chains 0] \
      [lindex $spine_chains end] [lindex $spine_chains 0] [join [dict values $lengths] /]]
  }
}

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
  puts "check_top_floorplan: $failures failures in $def_file"
  exit 1
}
puts "check_top_floorplan: $def_file meets the floorplan"
exit 0
