# ============================================================================
# top_ir.tcl
# Static supply drop of the routed top level
# ============================================================================

# Paths and settings come from the environment (make top-ir-check). The
# check fails when a rail drops more than the top's limit, or when a step of
# the analysis fails.

source [file dirname [info script]]/../flow/common/flow.tcl
package require json

set platform      $::env(PLATFORM_DIR)
set bank_views    $::env(TOP_BANK_VIEWS)
set sensor_views  $::env(TOP_SENSOR_VIEWS)
set def_file      $::env(TOP_IR_DEF)
set power_file    $::env(TOP_IR_POWER)
set bank_report   $::env(TOP_IR_BANK_REPORT)
set sources_file  $::env(TOP_IR_SOURCES)
set limits_file   $::env(TOP_IR_LIMITS)
set out_dir       $::env(TOP_IR_OUT)
set spread_banks  [flow_setting TOP_IR_SPREAD 1]
set rails         [flow_setting TOP_IR_RAILS {VDD VSS VDDA}]
set bank_master   wcb_bank

file mkdir $out_dir

proc give_up {text} {
  puts "top_ir: FAIL $text"
  exit 1
}

foreach file [list $def_file $power_file $bank_report $sources_file $limits_file] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}

# ============================================================================
# Layout
# ============================================================================

# The layout tool's databases are of a newer schema than OpenROAD reads, so
# the routed top comes in by its DEF, as in sign-off.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $bank_views/wcb_bank.lef
read_lef $sensor_views/thermal_sensor.lef
read_def $def_file

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# ============================================================================
# Layer and via resistance
# ============================================================================

# The kit's wire values are in kilohm per micron of a minimum-width wire and
# its via values in kilohm per cut. The solver wants ohms per square and ohms
# per cut. The kit gives M8, M9 and V9 no value, so each layer without one
# takes that of the nearest layer of its kind below it (0.401 ohm per square
# from M7, 6.3 ohm per cut from V8), as in sign-off.
set kilohms {}
set rc_file [open $platform/setRC.tcl r]
while {[gets $rc_file line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-(?:layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $line -> name value]} {
    dict set kilohms $name $value
  }
}
close $rc_file

set last_value {ROUTING 0.0 CUT 0.0}
foreach layer [$tech getLayers] {
  set kind [$layer getType]
  if {$kind ni {ROUTING CUT}} continue
  set name [$layer getName]
  if {[dict exists $kilohms $name]} {
    set ohms [expr {1000.0 * [dict get $kilohms $name]}]
    if {$kind eq "ROUTING"} {
      set ohms [expr {$ohms * [microns [$layer getWidth]]}]
    }
    dict set last_value $kind $ohms
  } else {
    set ohms [dict get $last_value $kind]
  }
  $layer setResistance $ohms
  lappend resistance_table [format "%-4s %8.4f" $name $ohms]
}
puts "top_ir: resistance (ohm per square or per cut): [join $resistance_table {, }]"

# ============================================================================
# Supply, limit and macro power
# ============================================================================

# The supply is the typical corner's nominal voltage, at which the power
# file was written.
set typical_library [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_*.lib*]] 0]
set channel [open "|zcat -f $typical_library" r]
while {[gets $channel line] >= 0} {
  if {[regexp {nom_voltage\s*:\s*([0-9.]+)} $line -> supply]} break
}
catch {close $channel}
if {![info exists supply]} {
  give_up "no nom_voltage in $typical_library"
}

# The limit and each macro's added power are the sign-off configuration's.
set limit_pct  ""
set macro_mw   {}
set section    ""
set channel [open $limits_file r]
while {[gets $channel line] >= 0} {
  regsub {#.*} $line {} line
  if {[regexp {^\s*\[([^\]]+)\]} $line -> section]} continue
  if {![regexp {^\s*(\w+)\s*=\s*([0-9.eE+-]+)\s*$} $line -> key value]} continue
  if {$section eq "limits" && $key eq "ir_drop_pct"} {
    set limit_pct $value
  } elseif {$section eq "power.macro_mw"} {
    dict set macro_mw $key $value
  }
}
close $channel
if {$limit_pct eq ""} {
  give_up "no \[limits\] ir_drop_pct in $limits_file"
}

# The bank's power is that of its own sign-off run, and its own drop is
# quoted beside the top's.
set bank_run [json::json2dict [read [set channel [open $bank_report r]]]]
close $channel
set bank_mw [dict get $bank_run figures power_mw]
dict set macro_mw $bank_master $bank_mw
set bank_drop {}
foreach item [dict get $bank_run checks ir items] {
  if {[regexp {^drop/(\w+)$} [dict get $item name] -> rail] &&
      [regexp {^([0-9.]+) %} [dict get $item text] -> pct]} {
    dict set bank_drop $rail $pct
  }
}

# ============================================================================
# Instance power
# ============================================================================

# The power file names instances without the escapes of the database.
set watts {}
set channel [open $power_file r]
gets $channel header
set total_column [lsearch [split $header "\t"] total_w]
while {[gets $channel line] >= 0} {
  set fields [split $line "\t"]
  dict set watts [lindex $fields 0] [lindex $fields $total_column]
}
close $channel

set missing 0
set total_w 0.0
set banks {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master_name [[$inst getMaster] getName]
  if {![dict exists $watts $name]} {
    incr missing
    continue
  }
  set power [dict get $watts $name]
  if {[dict exists $macro_mw $master_name]} {
    set power [expr {$power + [dict get $macro_mw $master_name] / 1000.0}]
  }
  if {$master_name eq $bank_master} {
    dict set banks [$inst getName] $power
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set total_w [expr {$total_w + $power}]
}
puts [format "top_ir: %.1f mW over %d instances, %d banks at %.2f mW each, %d instances not in %s" \
  [expr {1000 * $total_w}] [dict size $watts] [dict size $banks] $bank_mw $missing $power_file]

# A settings file may change the settings above or edit the analysis
# database before the banks are spread and the rails are fed.
if {[info exists ::env(TOP_IR_SETTINGS)] && $::env(TOP_IR_SETTINGS) ne ""} {
  puts "top_ir: settings from $::env(TOP_IR_SETTINGS)"
  source $::env(TOP_IR_SETTINGS)
}

# ============================================================================
# Bank current spread
# ============================================================================

proc inside {x y box} {
  return [expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}]
}

# Returns the via boxes of a net's special wiring that join the given pin
# shapes to the layer above, one for each landing.
proc landings {net pin_layer shapes} {
  set found {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[$via getBottomLayer] ne $pin_layer} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach shape $shapes {
        if {[inside $x $y $shape]} {
          lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          break
        }
      }
    }
  }
  return $found
}

# Left to itself, the solver draws a block's whole current at the one node
# of each supply pin shape nearest the block's centre, so that a few microns
# of the bank's thin M6 pin strip and one via array carry what the bank's
# cells and arrays draw over its whole area. Each bank's power is therefore
# spread evenly over sinks at every via landing of the top's grid on its
# supply pins, and the bank itself draws nothing. The sinks exist in this
# session only. The drop inside the bank, from its pins down, is its own
# sign-off's and is not added.

# Landings of each bank pin: bank, net, pin, use, layer and via boxes
set spread {}
set sink_owner {}
if {$spread_banks} {
  dict for {bank_name bank_power} $banks {
    set bank [$block findInst $bank_name]
    foreach iterm [$bank getITerms] {
      set use [[$iterm getMTerm] getSigType]
      set net [$iterm getNet]
      if {$use ni {POWER GROUND} || $net eq "NULL" || [$net getName] ni $rails} continue

      set shapes {}
      set pin_layer ""
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer box
        if {$pin_layer eq ""} {
          set pin_layer $layer
        }
        if {$layer eq $pin_layer} {
          lappend shapes $box
        }
      }
      set sites [landings $net $pin_layer $shapes]
      if {[llength $sites] == 0} {
        give_up "$bank_name: no via lands on its [$net getName] pins"
      }
      lappend spread [list $bank_name $net [[$iterm getMTerm] getName] $use $pin_layer $sites]
    }
  }
}

# The sinks' masters come from a LEF of their own, since the timer's
# network knows only masters that were read from LEF, and the solver looks
# each instance up there.
set sink_masters {}
foreach entry $spread {
  lassign $entry bank_name net pin_name use pin_layer sites
  foreach site $sites {
    lassign $site x0 y0 x1 y1
    set key [list $pin_name $use [$pin_layer getName] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    if {![dict exists $sink_masters $key]} {
      dict set sink_masters $key top_ir_sink_[dict size $sink_masters]
    }
  }
}
if {[dict size $sink_masters]} {
  set sink_lef $out_dir/top_ir_sinks.lef
  set channel [open $sink_lef w]
  puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
  dict for {key master_name} $sink_masters {
    lassign $key pin_name use layer_name width height
    set size [format "%.4f BY %.4f" [microns $width] [microns $height]]
    puts $channel "MACRO $master_name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $size ;"
    puts $channel "  PIN $pin_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $layer_name ;"
    puts $channel [format "        RECT 0 0 %.4f %.4f ;\n    END\n  END %s\nEND %s\n" \
      [microns $width] [microns $height] $pin_name $master_name]
  }
  puts $channel "END LIBRARY"
  close $channel
  read_lef $sink_lef
}

foreach entry $spread {
  lassign $entry bank_name net pin_name use pin_layer sites
  set share [expr {[dict get $banks $bank_name] / [llength $sites]}]
  set index 0
  foreach site $sites {
    lassign $site x0 y0 x1 y1
    set master_name [dict get $sink_masters [list $pin_name $use [$pin_layer getName] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]]
    set sink [odb::dbInst_create $block [$db findMaster $master_name] "${bank_name}_ir_[$net getName]_$index"]
    $sink setOrigin $x0 $y0
    $sink setPlacementStatus FIRM
    [$sink findITerm $pin_name] connect $net
    set_pdnsim_inst_power -inst [$sink getName] -power $share
    dict set sink_owner [$sink getName] $bank_name
    incr index
  }
  set_pdnsim_inst_power -inst $bank_name -power 0.0
  puts "top_ir: $bank_name [$net getName] spread over $index landings"
}
if {!$spread_banks} {
  puts "top_ir: banks drawn by the solver's own block model (spread off)"
}

# ============================================================================
# Bump feed points
# ============================================================================

# The solver feeds a net at its pins. Each net's pins become plain wiring,
# and every bump point becomes a pin on the strap under it, as wide as the
# strap and as long as it is wide.
set points {}
set channel [open $sources_file r]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(?:sources\.)?(\w+)\s*=\s*\[} $line -> net_name]} {
    set current $net_name
  }
  foreach {-> layer x y} [regexp -all -inline {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $line] {
    dict lappend points $current [list $layer $x $y]
  }
}
close $channel

proc feed_box {net layer x y} {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer || ![inside $x $y $box]} continue
      set width [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
      set half  [expr {$width / 2}]
      if {[$box xMax] - [$box xMin] == $width} {
        return [list [$box xMin] [expr {max($y - $half, [$box yMin])}] \
                     [$box xMax] [expr {min($y + $half, [$box yMax])}]]
      }
      return [list [expr {max($x - $half, [$box xMin])}] [$box yMin] \
                   [expr {min($x + $half, [$box xMax])}] [$box yMax]]
    }
  }
  return {}
}

foreach net_name $rails {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    give_up "no net $net_name"
  }
  if {![dict exists $points $net_name]} {
    give_up "no bump points for $net_name in $sources_file"
  }

  set wire [odb::dbSWire_create $net ROUTED]
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }

  set term [lindex [$net getBTerms] 0]
  if {$term eq ""} {
    set term [odb::dbBTerm_create $net ${net_name}_bumps]
  }
  set pin [odb::dbBPin_create $term]
  set feeds {}
  foreach point [dict get $points $net_name] {
    lassign $point layer_name x y
    set layer [$tech findLayer $layer_name]
    set box [feed_box $net $layer [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    if {$box eq ""} {
      give_up "bump point $layer_name ($x, $y) of $net_name is not on a strap of its net"
    }
    if {[dict exists $feeds $box]} continue
    dict set feeds $box 1
    odb::dbBox_create $pin $layer {*}$box
  }
  $pin setPlacementStatus FIRM
  puts "top_ir: $net_name fed at [dict size $feeds] strap pieces from [llength [dict get $points $net_name]] bump points"
}

foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER  { set_pdnsim_net_voltage -net [$net getName] -voltage $supply }
    GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0.0 }
  }
}

# ============================================================================
# Analysis
# ============================================================================

# Nodes are reported by macro, a bank's sinks under the bank, and the
# standard cells together.
set node_group $sink_owner
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![dict exists $node_group [$inst getName]]} {
    dict set node_group [$inst getName] [$inst getName]
  }
}

set report [open $out_dir/top_ir.rpt w]
puts $report "Static supply drop of $def_file"
puts $report "power file   $power_file"
puts $report [format "bank power   %.2f mW a bank (%s)" $bank_mw $bank_report]
puts $report "bank spread  [expr {$spread_banks ? "at every via landing on the bank pins" : "off"}]"
puts $report [format "supply       %.3f V, limit %.2f %%" $supply $limit_pct]
puts $report ""

set failures 0
foreach net_name $rails {
  set voltage_file $out_dir/$net_name.voltage.csv
  analyze_power_grid -net $net_name -voltage_file $voltage_file \
    -enable_em -em_outfile $out_dir/$net_name.current.csv

  # The drop of a power net is below the supply, that of a ground net above
  # 0 V.
  set ground [expr {[[$block findNet $net_name] getSigType] eq "GROUND"}]
  set worst {}
  set channel [open $voltage_file r]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ","] inst_name terminal layer x y volts
    set drop [expr {$ground ? $volts : $supply - $volts}]
    set group [expr {[dict exists $node_group $inst_name] ? [dict get $node_group $inst_name] : "cells"}]
    if {![dict exists $worst $group] || $drop > [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $drop $inst_name $x $y]
    }
  }
  close $channel

  set rail_worst {0.0}
  dict for {group entry} $worst {
    if {[lindex $entry 0] > [lindex $rail_worst 0]} {
      set rail_worst $entry
    }
  }
  lassign $rail_worst drop inst_name x y
  set drop_pct [expr {100.0 * $drop / $supply}]
  set verdict [expr {$drop_pct > $limit_pct ? "FAIL" : "PASS"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  set line [format "%s %-4s %.2f %% (%.1f mV) at %s (%s, %s), limit %.2f %%" \
    $verdict $net_name $drop_pct [expr {1000 * $drop}] $inst_name $x $y $limit_pct]
  puts "top_ir: $line"
  puts $report $line

  foreach group [lsort [dict keys $worst]] {
    lassign [dict get $worst $group] drop inst_name x y
    puts $report [format "     %-8s worst %.2f %% (%.1f mV) at %s (%s, %s)" \
      $group [expr {100.0 * $drop / $supply}] [expr {1000 * $drop}] $inst_name $x $y]
  }
  if {[dict exists $bank_drop $net_name]} {
    set note [format "note %-4s the bank's own sign-off reads %.2f %% inside the bank, from its pins (not added)" \
      $net_name [dict get $bank_drop $net_name]]
    puts "top_ir: $note"
    puts $report $note
  }
  puts $report ""
}
close $report

if {$failures} {
  puts "top_ir: FAIL $failures of [llength $rails] rails over [format %.2f $limit_pct] %, report $out_dir/top_ir.rpt"
  exit 1
}
puts "top_ir: PASS [llength $rails] rails within [format %.2f $limit_pct] %, report $out_dir/top_ir.rpt"
