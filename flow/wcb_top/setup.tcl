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
