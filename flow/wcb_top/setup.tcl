# ============================================================================
# setup.tcl
# Top-level libraries, corners, layers and wire parasitics
# ============================================================================

set platform     $::env(PLATFORM_DIR)
set build        $::env(TOP_BUILD)
set bank_views   $::env(TOP_BANK_VIEWS)
set sensor_views $::env(TOP_SENSOR_VIEWS)
set library_dir  $platform/lib/NLDM
set lef_dir      $platform/lef

source [file dirname [info script]]/../common/flow.tcl

# ============================================================================
# Physical views and design
# ============================================================================

# The banks and the thermal sensor are hard macros, read by their abstracts.
if {$stage_input eq "synth"} {
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $bank_views/wcb_bank.lef
  read_lef $sensor_views/thermal_sensor.lef
  read_verilog $::env(TOP_NETLIST)
  link_design wcb_top
} else {
  load_stage $build $stage_input
}

# ============================================================================
# Timing views
# ============================================================================

# The slow corner (SS, 0.63 V, 100 C) sets setup and the fast corner (FF,
# 0.77 V, 25 C) hold.
set corners     [flow_setting TOP_CORNERS {slow fast}]
set corner_code {slow SS typical TT fast FF}
set sensor_code {slow ss typical tt fast ff}

define_corners {*}$corners
foreach corner $corners {
  set code [dict get $corner_code $corner]
  foreach vt {R L SL} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      foreach file [glob $library_dir/asap7sc7p5t_${group}_${vt}VT_${code}_nldm_*.lib*] {
        if {[string match *_250407.lib* $file]} continue
        read_liberty -corner $corner $file
      }
    }
  }
  read_liberty -corner $corner $bank_views/wcb_bank_$corner.lib
  read_liberty -corner $corner $sensor_views/thermal_sensor_[dict get $sensor_code $corner].lib
}

suppress_message STA 1212

# ============================================================================
# Cell choice
# ============================================================================

# Tiny drives crowd the pins and DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
if {"SL" ni [flow_setting TOP_VT {R L}]} {
  lappend dont_use_cells *_ASAP7_75t_SL
}
set_dont_use $dont_use_cells

# The delay cells are freed only for hold repair, since setup repair would
# otherwise take them as small buffers on late paths.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ============================================================================
# Layers and parasitics
# ============================================================================

# Signals stay on M2 to M7; over the banks only M7 is free. M8 and M9 carry
# the supply straps alone. The layers need tracks, which the floorplan makes.
set signal_layers M2-M7
set clock_layers  M4-M7
if {$stage_input ne "synth"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

source $platform/setRC.tcl

# ============================================================================
# Constraints
# ============================================================================

read_sdc $::env(TOP_SDC)

# ============================================================================
# Spine region
# ============================================================================

proc unbound_cells {} {
  set names {}
  foreach instance [[ord::get_db_block] getInsts] {
    if {[$instance getRegion] eq "NULL"} {
      dict set names [$instance getName] 1
    }
  }
  return $names
}

# Cells that repair adds join no region, and the legalizer keeps such cells
# out of the spine region, so those in or near the spine end up in the empty
# channel rows over the inner banks, where their wires crowd the spine
# corners. New cells in the spine or up to 40 um beside it join its region
# before they are legalized. New cells in the rows above and below the spine,
# which are left to the port buffers, stay free, as do the cells named in
# kept (port buffers, ties and clock tree cells).
proc bind_to_spine {kept} {
  set block  [ord::get_db_block]
  set region [$block findRegion spine]
  set box    [lindex [$region getBoundaries] 0]
  set reach  [expr {40 * [$block getDbUnitsPerMicron]}]
  set count  0
  foreach instance [$block getInsts] {
    if {[$instance getRegion] ne "NULL" || [dict exists $kept [$instance getName]]} continue
    set master [$instance getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match TIE* [$master getName]]} continue
    lassign [$instance getLocation] x y
    set beside [expr {$x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach}]
    set port_rows [expr {$x >= [$box xMin] && $x <= [$box xMax] && ($y < [$box yMin] || $y >= [$box yMax])}]
    if {$beside && !$port_rows} {
      $region addInst $instance
      incr count
    }
  }
  puts "bind_to_spine: $count new cells bound to the spine region"
}
