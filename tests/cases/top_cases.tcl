#!/usr/bin/env tclsh
# ============================================================================
# top_cases.tcl
# Writes the bad top-level layouts for the top check
# ============================================================================

# Every case is the same small layout, laid out as the placed top is, with
# one planned property broken. Coordinates are in database units (1 nm).

# ============================================================================
# Reference layout
# ============================================================================

set bank_y         11340
set sensor_width   20000
set sensor_height  12000
set halo           4000
set pin_x0         3969
set pin_pitch      864
set pin_count      15
set m3_clearance   27

set reference {
  die             {640278 164970}
  u_bank0         {8208 FN}
  u_bank1         {131760 FN}
  u_bank2         {393120 N}
  u_bank3         {516672 N}
  sensor          {300132 5940}
  halo_cell       {}
  halo_layers     {M1 M2 M4}
  closed_pins     {}
  supply_layers   {M8 M9}
  broken_chain    {}
}

# Port, layer and location
set reference_pins {
  clk             M6  {35 153500}
  rst_n           M4  {42 152000}
  test_mode       M4  {42 151000}
  scan_en         M4  {42 150000}
  reg_clk         M4  {42 40000}
  l2_req_valid    M5  {313884 164928}
  mc_req_valid    M5  {313884 42}
}

# ============================================================================
# Writer
# ============================================================================

proc pin_entry {name layer location} {
  lassign $location x y
  set box [expr {$layer in {M5 M7} ? "( -12 -42 ) ( 12 42 )" : "( -42 -12 ) ( 42 12 )"}]
  if {$layer eq "M8"} { set box "( -1000 -1000 ) ( 1000 1000 )" }
  set direction [expr {[string match scan_out* $name] ? "OUTPUT" : "INPUT"}]
  return "    - $name + NET $name + DIRECTION $direction + USE SIGNAL\n      + PORT\n        + LAYER $layer $box\n        + FIXED ( $x $y ) N ;"
}

proc write_case {file_name expected changes {pin_changes {}}} {
  set plan [dict merge $::reference $changes]
  set pins [dict create]
  foreach {name layer location} $::reference_pins {
    dict set pins $name [list $layer $location]
  }
  foreach {name layer location} $pin_changes {
    dict set pins $name [list $layer $location]
  }
  lassign [dict get $plan die] width height
  lassign [dict get $plan sensor] sx sy
  set hx0 [expr {$sx - $::halo}]
  set hy0 [expr {$sy - $::halo}]
  set hx1 [expr {$sx + $::sensor_width + $::halo}]
  set hy1 [expr {$sy + $::sensor_height + $::halo}]
  set sensor_top [expr {$sy + $::sensor_height}]

  # Components
  set components {}
  foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    if {[dict get $plan $bank] eq ""} continue
    lassign [dict get $plan $bank] x orient
    lappend components "    - $bank wcb_bank + FIXED ( $x $::bank_y ) $orient ;"
  }
  lappend components "    - u_tsense thermal_sensor + FIXED ( $sx $sy ) N + HALO $::halo $::halo $::halo $::halo ;"
  for {set chain 32} {$chain < 40} {incr chain} {
    set x [expr {280000 + ($chain - 32) * 5022}]
    lappend components "    - scan_flop_$chain SDFHx1_ASAP7_75t_R + PLACED ( $x 80190 ) N ;"
  }
  if {[dict get $plan halo_cell] ne ""} {
    lappend components "    - halo_buffer BUFx2_ASAP7_75t_R + PLACED ( [join [dict get $plan halo_cell]] ) N ;"
  }

  # Pins
  set pin_lines {}
  dict for {name entry} $pins {
    lappend pin_lines [pin_entry $name {*}$entry]
  }
  for {set chain 32} {$chain < 40} {incr chain} {
    set y [expr {136000 + ($chain - 32) * 1536}]
    lappend pin_lines [pin_entry "scan_in\[$chain\]" M4 [list 42 $y]]
    lappend pin_lines [pin_entry "scan_out\[$chain\]" M4 [list 42 [expr {$y + 768}]]]
  }

  # Sensor keep-out, with one open M3 track over each signal pin
  set blockages {}
  foreach layer [dict get $plan halo_layers] {
    lappend blockages "    - LAYER $layer RECT ( $hx0 $hy0 ) ( $hx1 $hy1 ) ;"
  }
  lappend blockages "    - LAYER M3 RECT ( $hx0 $hy0 ) ( $hx1 $sensor_top ) ;"
  set edge $hx0
  for {set pin 0} {$pin < $::pin_count} {incr pin} {
    if {$pin in [dict get $plan closed_pins]} continue
    set centre [expr {$sx + $::pin_x0 + $pin * $::pin_pitch}]
    lappend blockages "    - LAYER M3 RECT ( $edge $sensor_top ) ( [expr {$centre - $::m3_clearance}] $hy1 ) ;"
    set edge [expr {$centre + $::m3_clearance}]
  }
  lappend blockages "    - LAYER M3 RECT ( $edge $sensor_top ) ( $hx1 $hy1 ) ;"
  lappend blockages "    - PLACEMENT + COMPONENT u_tsense RECT ( $hx0 $hy0 ) ( $hx1 $hy1 ) ;"

  # Supply straps
  set supplies {}
  foreach {net use connection offset} {
    VDD   POWER   {}                   0
    VSS   GROUND  {( u_tsense VSS )}   20000
    VDDA  POWER   {( u_tsense VDDA )}  40000
  } {
    set shapes {}
    if {"M8" in [dict get $plan supply_layers]} {
      lappend shapes "M8 2000 + SHAPE STRIPE ( 0 [expr {50000 + $offset}] ) ( $width * )"
    }
    if {"M9" in [dict get $plan supply_layers]} {
      lappend shapes "M9 6000 + SHAPE STRIPE ( [expr {100000 + $offset}] 0 ) ( * $height )"
    }
    lappend supplies "    - $net $connection + ROUTED [join $shapes { NEW }] + USE $use ;"
  }

  # Signal nets, the scan chains among them
  set nets {}
  dict for {name entry} $pins {
    lappend nets "    - $name ( PIN $name ) + USE SIGNAL ;"
  }
  for {set chain 32} {$chain < 40} {incr chain} {
    lappend nets "    - scan_in\[$chain\] ( PIN scan_in\[$chain\] ) ( scan_flop_$chain SI ) + USE SIGNAL ;"
    if {$chain == [dict get $plan broken_chain]} {
      lappend nets "    - scan_link_$chain ( scan_flop_$chain QN ) + USE SIGNAL ;"
      lappend nets "    - scan_out\[$chain\] ( PIN scan_out\[$chain\] ) + USE SIGNAL ;"
    } else {
      lappend nets "    - scan_out\[$chain\] ( scan_flop_$chain QN ) ( PIN scan_out\[$chain\] ) + USE SIGNAL ;"
    }
  }

  set channel [open [file join [file dirname [info script]] $file_name] w]
  puts $channel "# expect: $expected"
  puts $channel "VERSION 5.8 ;"
  puts $channel "DIVIDERCHAR \"/\" ;"
  puts $channel "BUSBITCHARS \"\[\]\" ;"
  puts $channel "DESIGN wcb_top ;"
  puts $channel "UNITS DISTANCE MICRONS 1000 ;"
  puts $channel "DIEAREA ( 0 0 ) ( $width $height ) ;"
  foreach {section lines} [list COMPONENTS $components PINS $pin_lines BLOCKAGES $blockages \
                                SPECIALNETS $supplies NETS $nets] {
    puts $channel "$section [llength $lines] ;"
    puts $channel [join $lines "\n"]
    puts $channel "END $section"
  }
  puts $channel "END DESIGN"
  close $channel
}

# ============================================================================
# Cases
# ============================================================================

write_case top_die_size.def        "die size 720.0 x 165.0 um"              {die {720000 164970}}
write_case top_bank_missing.def    "u_bank3 is missing"                     {u_bank3 {}}
write_case top_bank_orient.def     "u_bank1 orientation R0, planned MY"     {u_bank1 {131760 N}}
write_case top_bank_order.def      "order u_bank1, u_bank0, u_bank2"        {u_bank0 {131760 FN} u_bank1 {8208 FN}}
write_case top_wide_channel.def    "channel u_bank0 to u_bank1 is 14.20 um" {u_bank0 {2000 FN}}
write_case top_sensor_north.def    "u_tsense south edge 40.00 um"           {sensor {300132 40000}}
write_case top_sensor_channel.def  "u_tsense spans x 250.00 to 270.00 um"   {sensor {250000 5940}}
write_case top_halo_cell.def       "cells within 4.0 um of u_tsense"        {halo_cell {298000 3240}}
write_case top_halo_open.def       "M2 over the sensor halo is open"        {halo_layers {M1 M4}}
write_case top_sensor_pin.def      "sensor pin DONE has no open track"      {closed_pins {2}}
write_case top_supply_layer.def    "VDD has no M9 straps"                   {supply_layers {M8}}
write_case top_scan_break.def      "chain 35 does not end at scan_out\[35\]" {broken_chain 35}

write_case top_pin_side.def   "l2_req_valid on the south edge, planned on the north edge" {} \
  {l2_req_valid M5 {313884 42}}
write_case top_pin_third.def  "mc_req_valid at x 100.00 um, outside the middle third" {} \
  {mc_req_valid M5 {100000 42}}
write_case top_pin_west.def   "scan_en on the north edge, planned on the west edge" {} \
  {scan_en M5 {20000 164928}}
write_case top_pin_layer.def  "signal pins or nets above M7, first reg_clk" {} \
  {reg_clk M8 {1000 40000}}
