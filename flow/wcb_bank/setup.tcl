# ============================================================================
# setup.tcl
# Bank libraries, design, layers and constraints
# ============================================================================

set platform     $::env(PLATFORM_DIR)
set build        $::env(BANK_BUILD)
set library_dir  $platform/lib/NLDM
set lef_dir      $platform/lef
set array_masters {fakeregfile_128x64 fakeram_32x46}

source [file dirname [info script]]/../common/flow.tcl

# ============================================================================
# Timing views
# ============================================================================

# The slow corner (SS, 0.63 V, 100 C) sets setup and the fast corner (FF,
# 0.77 V, 25 C) hold. A stage that writes one corner's view names it alone.
set corners [flow_setting BANK_CORNERS {slow fast}]
set corner_code {slow SS typical TT fast FF}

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
  foreach master $array_masters {
    read_liberty -corner $corner $library_dir/$master.lib
  }
}

suppress_message STA 1212

# ============================================================================
# Physical views and design
# ============================================================================

# A stage starts from the database of the stage before it, which holds the
# physical views, or else from the synthesized netlist.
if {$stage_input eq "synth"} {
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $array_masters {
    read_lef $lef_dir/$master.lef
  }
  read_verilog $build/synth.v
  link_design wcb_bank
} else {
  load_stage $build $stage_input
}

# ============================================================================
# Cell choice
# ============================================================================

# Tiny drives crowd the pins and DFFHQx4 has no scan twin. The delay cells
# HB*xp67 are freed only for hold repair (hold_cells), since repair would
# otherwise take them as small buffers on late paths.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
if {"SL" ni [flow_setting BANK_VT {R L}]} {
  lappend dont_use_cells *_ASAP7_75t_SL
}
set_dont_use $dont_use_cells
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Hold repair, setup repair with the delay cells barred, and hold repair
# again where the setup pass took hold back. Neither hold pass may break
# setup. The second pass runs only when needed, because each pass also pads
# about 1,000 ends that meet hold narrowly.
proc repair_hold_keeping_setup {hold_margin setup_margin} {
  global hold_cells
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  set_dont_use $hold_cells
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
  if {[sta::worst_slack -min] < $hold_margin} {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
    set_dont_use $hold_cells
  }
}

# Input capture registers that miss setup from an input get one more buffer
# on their clock pin and the SLVT flop, if their clock arrival at the slow
# corner lies no more than latency_limit after the mean (offsets before the
# mean are negative). The buffer is the SLVT BUFx2 (about 20 ps at the slow
# corner), or, if early_limit is given and no register on the tap lies after
# it, the LVT one (about 26 ps). Clock gates are left alone, since a tap on
# one would delay every register behind it.
proc clock_latency_at {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc tap_input_capture_registers {net_prefix latency_limit {early_limit ""}} {
  set block [ord::get_db_block]
  set slow_mean [mean_clock_arrival clk slow]
  set late_clock_pins {}
  set latest {}
  foreach path [find_timing_paths -from [get_ports {rq_in_* up_in_*}] -path_delay max \
                  -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![string match */D $endpoint]} continue
    set register [file dirname $endpoint]
    set clock_term [$block findITerm $register/CLK]
    if {$clock_term eq "NULL"} continue
    set offset [clock_latency_at [get_pins $register/CLK] slow]
    if {$offset eq ""} continue
    set offset [expr {$offset - $slow_mean}]
    if {$offset > $latency_limit} continue
    puts [format "tap: %s at %+.1f ps from the mean, slack %.1f ps" $register $offset \
            [get_property $path slack]]
    set net_name [[$clock_term getNet] getName]
    dict lappend late_clock_pins $net_name $register/CLK
    if {![dict exists $latest $net_name] || [dict get $latest $net_name] < $offset} {
      dict set latest $net_name $offset
    }
    set master [[$clock_term getInst] getMaster]
    regsub {_ASAP7_75t_(R|L)$} [$master getName] {_ASAP7_75t_SL} fast_master
    if {$fast_master ne [$master getName]} {
      replace_cell [get_cells $register] [get_lib_cells */$fast_master]
    }
  }

  set index 0
  dict for {net_name pin_names} $late_clock_pins {
    set buffer_cell BUFx2_ASAP7_75t_SL
    if {$early_limit ne "" && [dict get $latest $net_name] <= $early_limit} {
      set buffer_cell BUFx2_ASAP7_75t_L
    }
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins [lsort -unique $pin_names]] \
      -buffer_name ${net_prefix}_$index -net_name ${net_prefix}_$index
    incr index
  }
  foreach net [$block getNets] {
    if {[string match ${net_prefix}_* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  puts "tap: [llength [concat {*}[dict values $late_clock_pins]]] input capture registers on $index delayed taps"
  return $index
}

# ============================================================================
# Layers and parasitics
# ============================================================================

# The bank routes on M1 to M6 and its clock on M4 to M6. The layers need
# tracks, so the floorplan stage sets them once it has made the tracks.
set signal_layers M2-M6
set clock_layers  M4-M6
if {$stage_input ne "synth"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# The kit's correlated layer and wire values are read where they lie. The
# clock routes on M4 to M6, so its wires are estimated as M5 (19 ohm/um)
# rather than by the kit's clock average (51 ohm/um).
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# ============================================================================
# Constraints
# ============================================================================

read_sdc $::env(BANK_SDC)
