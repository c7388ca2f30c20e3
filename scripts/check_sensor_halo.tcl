#!/usr/bin/env tclsh
# ============================================================================
# check_sensor_halo.tcl
# Routed wiring kept out of the sensor halo
# ============================================================================

# Usage: scripts/check_sensor_halo.tcl DEF

if {[info commands ord::get_db] eq ""} {
  # Run from the shell, the script starts itself again inside OpenROAD. A
  # pass is read from the last line alone, so a crash counts as a failure.
  set ::env(CHECK_ARGUMENTS) $argv
  set status [catch {exec openroad -no_init -no_splash -exit [info script] 2>@1} output]
  set lines [split [string trimright $output] "\n"]
  foreach line $lines {
    if {![regexp {^(\[INFO|\[WARNING ODB|read |child process exited)} $line]} {
      puts $line
    }
  }
  if {$status || ![string match "check_sensor_halo: * keeps the sensor halo clear" [lindex $lines end]]} {
    puts "check_sensor_halo: failed"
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

# Only the sensor's own signal nets and its supplies may be wired on M1 to
# M4 within 4 um of the sensor, or over it.
set sensor_halo    4.0
set halo_layers    {M1 M2 M3 M4}
set sensor_supply  {VDDA VSS}
set listed_limit   10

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
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set sensor [$block findInst u_tsense]
if {$sensor eq "NULL" || [[$sensor getMaster] getName] ne "thermal_sensor"} {
  puts "FAIL  u_tsense is missing or not a thermal_sensor"
  exit 1
}

# ============================================================================
# Keep-out and allowed nets
# ============================================================================

set box [$sensor getBBox]
set margin [expr {round($sensor_halo * $dbu)}]
set keep_out [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                   [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]

set allowed {}
foreach net_name $sensor_supply {
  dict set allowed $net_name 1
}
set sensor_nets 0
foreach term [$sensor getITerms] {
  if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
  set net [$term getNet]
  if {$net ne "NULL"} {
    dict set allowed [$net getName] 1
    incr sensor_nets
  }
}

# ============================================================================
# Wiring in the keep-out
# ============================================================================

proc in_keep_out {x0 y0 x1 y1} {
  lassign $::keep_out kx0 ky0 kx1 ky1
  return [expr {$x1 > $kx0 && $x0 < $kx1 && $y1 > $ky0 && $y0 < $ky1}]
}

# A via counts when either of its metal layers is one of the halo layers.
proc via_on_halo_layers {via} {
  foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
    if {[$layer getName] in $::halo_layers} {
      return 1
    }
  }
  return 0
}

set intrusions {}
proc intrusion {net_name kind layer_name shape} {
  lappend ::intrusions [format "%s %s on %s at (%.3f %.3f %.3f %.3f)" $net_name $kind $layer_name \
    [expr {[$shape xMin] / double($::dbu)}] [expr {[$shape yMin] / double($::dbu)}] \
    [expr {[$shape xMax] / double($::dbu)}] [expr {[$shape yMax] / double($::dbu)}]]
}

set shape_count 0
foreach net [$block getNets] {
  set net_name [$net getName]
  if {[dict exists $allowed $net_name]} continue

  # Signal wiring, path by path
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set step  [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $step]} {
        set shape [$step cget -shape]
        incr shape_count
        if {![in_keep_out [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} continue
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          if {[via_on_halo_layers $via]} {
            intrusion $net_name via [$via getName] $shape
          }
        } elseif {[[$shape getTechLayer] getName] in $halo_layers} {
          intrusion $net_name wire [[$shape getTechLayer] getName] $shape
        }
      }
    }
  }

  # Supply wiring of other nets
  foreach special [$net getSWires] {
    foreach shape [$special getWires] {
      incr shape_count
      if {![in_keep_out [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} continue
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        if {[via_on_halo_layers $via]} {
          intrusion $net_name "supply via" [$via getName] $shape
        }
      } elseif {[[$shape getTechLayer] getName] in $halo_layers} {
        intrusion $net_name "supply wire" [[$shape getTechLayer] getName] $shape
      }
    }
  }
}

lassign $keep_out kx0 ky0 kx1 ky1
set keep_out_text [format "(%.3f %.3f %.3f %.3f)" [expr {$kx0 / double($dbu)}] [expr {$ky0 / double($dbu)}] \
                     [expr {$kx1 / double($dbu)}] [expr {$ky1 / double($dbu)}]]
if {[llength $intrusions]} {
  fail "[llength $intrusions] shapes of other nets on [join $halo_layers {, }] in the sensor keep-out $keep_out_text"
  foreach line [lrange $intrusions 0 [expr {$listed_limit - 1}]] {
    puts "      $line"
  }
} else {
  pass "no wire or via of other nets on [join $halo_layers {, }] in the sensor keep-out $keep_out_text\
        ($shape_count shapes, $sensor_nets sensor signal nets allowed)"
}

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
  puts "check_sensor_halo: $failures failures in $def_file"
  exit 1
}
puts "check_sensor_halo: $def_file keeps the sensor halo clear"
exit 0
