# ============================================================================
# floorplan.tcl
# Top outline, banks, sensor, pins and supply grid
# ============================================================================

set stage_input synth
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/scan.tcl
source [file dirname [info script]]/../common/pins.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc snap {value step {origin 0.0}} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# ============================================================================
# Outline
# ============================================================================

# West to east: channel, u_bank0, channel, u_bank1, channel, spine, channel,
# u_bank2, channel, u_bank3, channel. The outer channels hold the tie cells of
# the outer banks' up_in ports and the west-edge port buffers. The north and
# south channels carry the L2 and controller wires that overhang the spine and
# the west-edge wires to the spine.
set bank_master   [[$block findInst u_bank0] getMaster]
set bank_width    [microns [$bank_master getWidth]]
set bank_height   [microns [$bank_master getHeight]]
set channel       8.0
set spine_width   130.0
set edge_channel  11.25
set core_margin   0.54

set site_width    0.054
set row_height    0.27

set spine_west    [expr {3 * $channel + 2 * $bank_width}]
set die_width     [expr {2 * $spine_west + $spine_width}]
set die_width     [expr {ceil($die_width / $site_width - 1e-6) * $site_width}]
set row_count     [expr {round(($bank_height + 2 * $edge_channel - 2 * $core_margin) / $row_height)}]
set die_height    [expr {$row_count * $row_height + 2 * $core_margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site asap7sc7p5t

source $platform/openRoad/make_tracks.tcl

# ============================================================================
# Bump plan
# ============================================================================

# Bumps of each rail stand 40 um apart in both directions, VDD and VSS in
# alternate columns 20 um apart, in four rows. An M9 strap of the column's
# rail runs under every bump column. The two VDDA bumps take free sites of
# the 20 um grid between rows 0 and 1, over the spine centre, where they sit
# between the M9 straps.
set column_pitch  20.0
set row_pitch     40.0
set bump_rows     4
set bump_pad      16.0
set column_count  [expr {int(($die_width - $bump_pad) / $column_pitch) + 1}]
set bump_x0       [expr {($die_width - ($column_count - 1) * $column_pitch) / 2.0}]
set bump_y0       [expr {($die_height - ($bump_rows - 1) * $row_pitch) / 2.0}]

set spine_centre  [expr {$spine_west + $spine_width / 2.0}]
set feed_column   [expr {round(($spine_centre - $bump_x0) / $column_pitch) - 1}]
set feed_x        [lmap step {0.5 1.5} {expr {$bump_x0 + ($feed_column + $step) * $column_pitch}}]
set feed_y        [expr {$bump_y0 + $row_pitch / 2}]

# ============================================================================
# Banks
# ============================================================================

# Each bank's spine-side edge is its own west edge, so the west pair is
# mirrored. The origins sit on the site grid and on a row boundary.
set bank_y [snap $edge_channel $row_height $core_margin]
set bank_plan [list \
  u_bank0 $channel                                         MY \
  u_bank1 [expr {2 * $channel + $bank_width}]              MY \
  u_bank2 [expr {$spine_west + $spine_width + $channel}]   R0 \
  u_bank3 [expr {$spine_west + $spine_width + 2 * $channel + $bank_width}] R0]

# Returns how far, in database units, the pins of an instance on vertical
# layers lie off the top's tracks.
proc vertical_pin_error {instance} {
  set error 0
  foreach iterm [$instance getITerms] {
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      if {[$layer getDirection] ne "VERTICAL"} continue
      set grid  [$::block findTrackGrid $layer]
      set start [lindex [$grid getGridX] 0]
      set pitch [expr {[lindex [$grid getGridX] 1] - $start}]
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set error [expr {max($error, abs(($centre - $start) % $pitch))}]
    }
  }
  return $error
}

# A mirrored bank's pins on vertical layers (clock, reset and scan on M5)
# move with its width, so each bank steps along the site grid until they
# are on track as well.
foreach {name x orientation} $bank_plan {
  set instance [$block findInst $name]
  set x [snap $x $site_width $core_margin]
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8} {
    set location [list [expr {$x + $step * $site_width}] $bank_y]
    $instance setPlacementStatus PLACED
    place_macro -macro_name $name -location $location -orientation $orientation -exact
    if {[vertical_pin_error $instance] == 0} break
  }
  if {[vertical_pin_error $instance] != 0} {
    error "$name: no site in reach puts its vertical pins on track"
  }
  $instance setPlacementStatus FIRM
}

# The bank's boundary pins lie on its own M4 and M6 tracks. Shift the top's
# tracks on those layers onto them, so that the wires between banks and to
# the spine run straight and on track.
foreach layer_name {M4 M6} {
  set layer   [$tech findLayer $layer_name]
  set pitch   [microns [$layer getPitchY]]
  set pin_y   {}
  foreach iterm [[$block findInst u_bank2] getITerms] {
    foreach shape [$iterm getGeometries] {
      lassign $shape layer_shape box
      if {[$layer_shape getName] eq $layer_name} {
        set pin_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        break
      }
    }
    if {$pin_y ne ""} break
  }
  if {$pin_y eq ""} continue
  set grid [$block findTrackGrid $layer]
  set x_origin [microns [lindex [$grid getGridX] 0]]
  odb::dbTrackGrid_destroy $grid
  set offset [expr {$pin_y - floor($pin_y / $pitch) * $pitch}]
  make_tracks $layer_name -x_offset $x_origin -x_pitch [microns [$layer getPitchX]] \
    -y_offset $offset -y_pitch $pitch
}

set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Thermal sensor
# ============================================================================

# The sensor sits in the spine just above the controller pin field, below
# the two bumps that feed its VDDA, with five rows under its keep-out for
# the buffers of the controller pins beneath it. Its 4 um halo is kept free of
# cells by a placement blockage and of other nets' M1 to M4 wiring by routing
# blockages. Each sensor signal pin keeps one open M3 track across the north
# halo, which ends at that pin, so only the sensor's own nets can use it.
set sensor        [$block findInst u_tsense]
set sensor_master [$sensor getMaster]
set sensor_width  [microns [$sensor_master getWidth]]
set sensor_height [microns [$sensor_master getHeight]]
set sensor_halo   4.0
set feed_middle   [expr {([lindex $feed_x 0] + [lindex $feed_x 1]) / 2}]

# The core M7 straps of VDD and VSS alternate every half pitch from the
# offset, centre to centre. The sensor's VDDA pins rise on M7 (see the VDDA
# feed plan), so the sensor stands, near the middle of its feed bumps, where
# its first VDDA pin lies midway between two of these straps. A riser on a
# strap's place takes that strap out, and with it the sensor's way up to VSS.
set m7_width      0.544
set m7_pitch      10.0
set m7_offset     2.0
set vdda_pin_x    {}
foreach mpin [[$sensor_master findMTerm VDDA] getMPins] {
  foreach box [$mpin getGeometry] {
    lappend vdda_pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
set vdda_pin_x    [lsort -real $vdda_pin_x]
set first_pin     [expr {$feed_middle - $sensor_width / 2 + [lindex $vdda_pin_x 0]}]
set strap_origin  [expr {$core_margin + $m7_offset + $m7_pitch / 4}]
set first_pin     [expr {$strap_origin + round(($first_pin - $strap_origin) / ($m7_pitch / 2)) * ($m7_pitch / 2)}]
set sensor_x      [snap [expr {$first_pin - [lindex $vdda_pin_x 0]}] $site_width $core_margin]
set sensor_south  6.0
set sensor_y      [snap $sensor_south $row_height $core_margin]

place_macro -macro_name u_tsense -location [list $sensor_x $sensor_y] -orientation R0 -exact
$sensor setPlacementStatus FIRM

# The instance halo keeps rows, taps and supply rails out of the keep-out.
set halo_dbu [expr {round($sensor_halo * $dbu)}]
odb::dbBox_create $sensor $halo_dbu $halo_dbu $halo_dbu $halo_dbu

set halo_box [list [expr {$sensor_x - $sensor_halo}] [expr {$sensor_y - $sensor_halo}] \
                   [expr {$sensor_x + $sensor_width + $sensor_halo}] \
                   [expr {$sensor_y + $sensor_height + $sensor_halo}]]
create_blockage -region $halo_box -inst u_tsense

proc block_layer {layer_name x0 y0 x1 y1} {
  set layer [$::tech findLayer $layer_name]
  odb::dbObstruction_create $::block $layer \
    [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
}

lassign $halo_box halo_x0 halo_y0 halo_x1 halo_y1
set sensor_top [expr {$sensor_y + $sensor_height}]
foreach layer_name {M1 M2 M4} {
  block_layer $layer_name $halo_x0 $halo_y0 $halo_x1 $halo_y1
}

# M3 is blocked around the sensor and across the north halo, less one track
# over each signal pin.
set m3_pitch  [microns [[$tech findLayer M3] getPitchX]]
set m3_width  [microns [[$tech findLayer M3] getWidth]]
block_layer M3 $halo_x0 $halo_y0 $halo_x1 $sensor_top
set pin_x {}
foreach iterm [$sensor getITerms] {
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
  foreach shape [$iterm getGeometries] {
    lassign $shape layer_shape box
    if {[$layer_shape getName] eq "M3"} {
      lappend pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
}
set corridor_edge $halo_x0
foreach x [lsort -real $pin_x] {
  set corridor_west [expr {$x - $m3_pitch + $m3_width / 2}]
  block_layer M3 $corridor_edge $sensor_top $corridor_west $halo_y1
  set corridor_edge [expr {$x + $m3_pitch - $m3_width / 2}]
}
block_layer M3 $corridor_edge $sensor_top $halo_x1 $halo_y1

# ============================================================================
# Rows and taps
# ============================================================================

# Rows stop four sites short of the banks' sides and one row short of their
# north and south edges, so that no rail lies on a bank. Rows cut at the
# sides themselves leave M1 and M2 rails that end 1 nm inside the banks'
# obstructions, which the router counts as shorts. The 8 um channels keep
# their rows, which take a tap at each end.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [expr {4 * $site_width}] \
  -halo_width_y $row_height

# ============================================================================
# Scan flops
# ============================================================================

# Flops become scan flops now that the outline is fixed, so placement sizes
# the spine with them. Synchronizers stay plain.
replace_scan_flops scan_en {*u_sync*}

# ============================================================================
# Spine region
# ============================================================================

# The spine's logic stays between the inner banks. Left free, the placer
# pulls the register port and the reset synchronizers into the 8 um channel at
# the west edge, 270 um from the core they serve, and the synchronized core
# reset then misses its cycle. Port buffers, tie cells and repair buffers,
# which come later, are not bound to the region.
#
# The region stops eight rows short of the north and south edges, which are
# left to the buffers of the L2 and controller pins above them. Otherwise the
# spine fills to its edges and the buffers of the middle pins move to the
# channels beside the spine corners, 80 um from their pins.
set port_strip [expr {round(8 * $row_height * $dbu)}]
set spine_box [list [[[$block findInst u_bank1] getBBox] xMax] \
                    [expr {[[$block getCoreArea] yMin] + $port_strip}] \
                    [[[$block findInst u_bank2] getBBox] xMin] \
                    [expr {[[$block getCoreArea] yMax] - $port_strip}]]
set spine_region [odb::dbRegion_create $block spine]
$spine_region setRegionType INCLUSIVE
odb::dbBox_create $spine_region {*}$spine_box
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  $spine_region addInst $instance
}

# ============================================================================
# Pins
# ============================================================================

# L2 pins take the middle third of the north edge and controller pins the
# middle third of the south edge, in byte lanes: data byte, mask bit and
# returning data byte of lane b stand together, lanes 0 to 31 west of the
# control pins and 32 to 63 east of them. Lane b of the L2 side lies straight
# above lane b of the controller side, so that load data crosses the spine
# in one column. Pins alternate between two layers.
proc lane_ports {request mask response} {
  set ports {}
  for {set lane 0} {$lane < 64} {incr lane} {
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend ports "${request}\[[expr {8 * $lane + $bit}]\]"
    }
    lappend ports "${mask}\[$lane\]"
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend ports "${response}\[[expr {8 * $lane + $bit}]\]"
    }
  }
  return $ports
}

# Places ports evenly along one edge between two coordinates, on the tracks of
# the given layers in turn.
proc spread_pins {ports edge from to layers} {
  set count [llength $ports]
  set step  [expr {($to - $from) / $count}]
  set index 0
  foreach port $ports {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set layer      [$::tech findLayer $layer_name]
    set along      [expr {$from + ($index + 0.5) * $step}]
    if {$edge in {north south}} {
      set grid  [$::block findTrackGrid $layer]
      set along [snap $along [microns [$layer getPitchX]] [microns [lindex [$grid getGridX] 0]]]
      set location [list $along [expr {$edge eq "north" ? $::die_height : 0.0}]]
    } else {
      set grid  [$::block findTrackGrid $layer]
      set along [snap $along [microns [$layer getPitchY]] [microns [lindex [$grid getGridY] 0]]]
      set location [list [expr {$edge eq "east" ? $::die_width : 0.0}] $along]
    }
    place_pin -pin_name $port -layer $layer_name -location $location -force_to_die_boundary
    incr index
  }
}

set third       [expr {$die_width / 3.0}]
set l2_lanes    [lane_ports l2_req_data l2_req_mask l2_rsp_data]
set mc_lanes    [lane_ports mc_req_data mc_req_mask mc_rsp_data]
set l2_control  [concat l2_req_valid l2_req_ready [port_bits l2_req_type] [port_bits l2_req_id] \
                        [port_bits l2_req_addr] l2_rsp_valid [port_bits l2_rsp_id] [port_bits l2_rsp_status]]
set mc_control  [concat mc_req_valid mc_req_ready [port_bits mc_req_type] [port_bits mc_req_id] \
                        [port_bits mc_req_addr] mc_rsp_valid [port_bits mc_rsp_id] [port_bits mc_rsp_status]]
set half_lanes  [expr {[llength $l2_lanes] / 2}]

suppress_message PPL 70

spread_pins [concat [lrange $l2_lanes 0 [expr {$half_lanes - 1}]] $l2_control \
                        [lrange $l2_lanes $half_lanes end]] \
  north $third [expr {2 * $third}] {M5 M7}
spread_pins [concat [lrange $mc_lanes 0 [expr {$half_lanes - 1}]] $mc_control \
                        [lrange $mc_lanes $half_lanes end]] \
  south $third [expr {2 * $third}] {M5 M7}

# West edge: the register port in the south half, reached through the south
# channel, and clock, reset and scan in the north half, reached through the
# north channel. Scan chains come in pairs of input and output.
set register_pins [concat reg_clk reg_rst_n reg_req reg_write reg_ack \
                          [port_bits reg_addr] [port_bits reg_wdata] [port_bits reg_rdata]]
set scan_pins {}
for {set chain 0} {$chain < 40} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set control_pins [concat $scan_pins test_mode scan_en rst_n clk]

set west_middle [expr {$die_height / 2.0}]
spread_pins $register_pins west $bank_y [expr {$west_middle - 2.0}] {M4 M6}
spread_pins $control_pins  west [expr {$west_middle + 2.0}] [expr {$bank_y + $bank_height}] {M4 M6}

# ============================================================================
# Supply grid
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD  -pin_pattern {^VDD$} -power
add_global_connection -net VSS  -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern {^u_tsense$} -pin_pattern {^VDDA$} -power
global_connect

set_voltage_domain -name Core -power VDD -ground VSS -secondary_power VDDA

# ----------------------------------------------------------------------------
# VDDA feed plan
# ----------------------------------------------------------------------------

# VDDA climbs from the sensor's M6 straps on an M7 riser over each VDDA pin
# to an M8 bar, which joins two M9 feed straps under the VDDA bumps. The
# sensor draws 0.4 mA, so single-cut vias at the crossings are ample. The
# core grid keeps clear of these shapes through blockages that are taken out
# again once it is built.
set riser_width   0.544
set bar_height    1.6
set feed_width    4.0
set clearance     1.0
set riser_gap     0.5

set bar    [list [expr {[lindex $feed_x 0] - $feed_width / 2}] [expr {$feed_y - $bar_height / 2}] \
                 [expr {[lindex $feed_x 1] + $feed_width / 2}] [expr {$feed_y + $bar_height / 2}]]
set feeds  [lmap x $feed_x {list [expr {$x - $feed_width / 2}] [expr {$feed_y - $bump_pad / 2 + 1.0}] \
                                 [expr {$x + $feed_width / 2}] [expr {$feed_y + $bump_pad / 2 - 1.0}]}]
set risers {}
foreach mpin [[$sensor_master findMTerm VDDA] getMPins] {
  foreach box [$mpin getGeometry] {
    set x [expr {$sensor_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend risers [list [expr {$x - $riser_width / 2}] [expr {$sensor_y + [microns [$box yMin]]}] \
                         [expr {$x + $riser_width / 2}] [lindex $bar 3]]
  }
}

proc grown {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

set feed_blockages [list [block_layer M8 {*}[grown $bar $clearance]]]
foreach feed $feeds {
  lappend feed_blockages [block_layer M9 {*}[grown $feed $clearance]]
}
# The risers stand between the core M7 straps. A full micron of clearance
# took out the VSS straps beside them over the whole die height, and with
# them the only way up from the sensor's VSS strap. A riser whose clearance
# reaches a strap's place stops the floorplan.
foreach riser $risers {
  lassign [grown $riser $riser_gap] x0 y0 x1 y1
  set strap [expr {round((($x0 + $x1) / 2 - $core_margin - $m7_offset) / ($m7_pitch / 2))}]
  foreach k [list [expr {$strap - 1}] $strap [expr {$strap + 1}]] {
    set centre [expr {$core_margin + $m7_offset + $k * $m7_pitch / 2}]
    if {$x1 > $centre - $m7_width / 2 && $x0 < $centre + $m7_width / 2} {
      error [format "floorplan: the VDDA riser at x %.3f to %.3f um takes the core M7 strap at %.3f um" $x0 $x1 $centre]
    }
  }
  lappend feed_blockages [block_layer M7 $x0 $y0 $x1 $y1]
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2, a mesh of M5 and M6 in the spine and channels, M7 over
# the whole die (over the banks it lands on their M6 pins), then M8 and M9.
# M9 offsets put a strap of the right rail under every bump column. The
# rules allow no M9 shape over 4 um wide, so the straps are 3.8 um wide. A
# second strap beside it under the same bump was left out by the grid
# builder, 1.2 and 2 um apart.
set core_x [lindex [[$block getCoreArea] ll] 0]
set m9_offset [expr {$bump_x0 - [microns $core_x]}]

define_pdn_grid -name core -starts_with POWER

add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins
add_pdn_stripe -layer M5 -width 0.12  -spacing 2.58  -pitch 5.4  -offset 0.3   -nets {VDD VSS}
add_pdn_stripe -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4  -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch -offset $m7_offset -nets {VDD VSS}
add_pdn_stripe -layer M8 -width 2.0   -spacing 3.0   -pitch 10.0 -offset 2.0   -nets {VDD VSS} -extend_to_boundary
add_pdn_stripe -layer M9 -width 3.8   -spacing 16.2  -pitch 40.0 -offset $m9_offset -nets {VDD VSS} -extend_to_boundary

# Via arrays above M6 need cut pitches, or the default arrays break the cut
# spacing rules of V6 and V8.
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}
add_pdn_connect -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -layers {M7 M8}
add_pdn_connect -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Bank and sensor grids
# ----------------------------------------------------------------------------

# Each bank's grid ends in horizontal M6 pins. The core M7 straps cross them
# and drop onto them here. The halo keeps the channels' M1 to M6 supply
# shapes as far from the banks as the rows, since an M6 strap otherwise ends
# 36 nm from the side of u_bank3, short of the wide-wire spacing.
define_pdn_grid -name banks -macro -cells wcb_bank -grid_over_boundary \
  -halo [list [expr {4 * $site_width}] $row_height]
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.34 0.08}

# Over the sensor, M6 straps of VDDA and VSS cross its M5 supply pins.
define_pdn_grid -name sensor -macro -instances u_tsense -grid_over_boundary -halo $sensor_halo
add_pdn_stripe -grid sensor -layer M6 -width 0.544 -spacing 2.456 -pitch 6.0 -offset 4.73 -nets {VDDA VSS}
add_pdn_connect -grid sensor -layers {M5 M6}
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

foreach blockage $feed_blockages {
  odb::dbObstruction_destroy $blockage
}

# ----------------------------------------------------------------------------
# VDDA feed
# ----------------------------------------------------------------------------

proc supply_wire {net_name} {
  set net [$::block findNet $net_name]
  set wires [$net getSWires]
  if {[llength $wires]} {
    return [lindex $wires 0]
  }
  return [odb::dbSWire_create $net ROUTED]
}

proc add_supply_shape {net_name layer_name x0 y0 x1 y1} {
  odb::dbSBox_create [supply_wire $net_name] [$::tech findLayer $layer_name] \
    [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] STRIPE
}

# Fills the overlap of two crossing straps with single-cut vias.
proc add_supply_vias {net_name via_name box pitch} {
  set via  [$::tech findVia $via_name]
  set wire [supply_wire $net_name]
  lassign $box x0 y0 x1 y1
  set margin [expr {$pitch / 2.0}]
  for {set x [expr {$x0 + $margin}]} {$x <= $x1 - $margin + 1e-6} {set x [expr {$x + $pitch}]} {
    for {set y [expr {$y0 + $margin}]} {$y <= $y1 - $margin + 1e-6} {set y [expr {$y + $pitch}]} {
      odb::dbSBox_create $wire $via [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}] STRIPE
    }
  }
}

proc overlap {first second} {
  lassign $first  a0 b0 a1 b1
  lassign $second c0 d0 c1 d1
  return [list [expr {max($a0, $c0)}] [expr {max($b0, $d0)}] [expr {min($a1, $c1)}] [expr {min($b1, $d1)}]]
}

set vdda_m6 {}
foreach wire [[$block findNet VDDA] getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
      lappend vdda_m6 [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
}

add_supply_shape VDDA M8 {*}$bar
foreach feed $feeds {
  add_supply_shape VDDA M9 {*}$feed
  add_supply_vias VDDA VIA89 [overlap $feed $bar] 0.114
}
foreach riser $risers {
  add_supply_shape VDDA M7 {*}$riser
  add_supply_vias VDDA VIA78 [overlap $riser $bar] 0.1
  foreach strap $vdda_m6 {
    add_supply_vias VDDA VIA67 [overlap $riser $strap] 0.1
  }
}

# The feed straps are the VDDA pins of the top, as the M8 and M9 straps of
# the core grid are for VDD and VSS.
set vdda_net  [$block findNet VDDA]
set vdda_term [odb::dbBTerm_create $vdda_net VDDA]
$vdda_term setIoType INOUT
$vdda_term setSigType POWER
foreach feed $feeds {
  set pin [odb::dbBPin_create $vdda_term]
  lassign $feed x0 y0 x1 y1
  odb::dbBox_create $pin [$tech findLayer M9] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $pin setPlacementStatus FIRM
}

# ============================================================================
# Supply sources
# ============================================================================

# Sign-off feeds each rail at points on its M9 straps under every bump pad:
# three across the strap and three along it.
proc on_strap {net_name x y} {
  set x [expr {round($x * $::dbu)}]
  set y [expr {round($y * $::dbu)}]
  foreach wire [[$::block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

proc add_sources {net_name x y across} {
  foreach dx $across {
    foreach dy {-6.0 0.0 6.0} {
      set point [list [expr {$x + $dx}] [expr {$y + $dy}]]
      if {![on_strap $net_name {*}$point]} {
        error "bump source ($point) of $net_name is not on an M9 strap of its net"
      }
      dict lappend ::sources $net_name $point
    }
  }
}

set sources {VDD {} VSS {} VDDA {}}
for {set row 0} {$row < $bump_rows} {incr row} {
  for {set column 0} {$column < $column_count} {incr column} {
    set net_name [expr {$column % 2 ? "VSS" : "VDD"}]
    add_sources $net_name [expr {$bump_x0 + $column * $column_pitch}] [expr {$bump_y0 + $row * $row_pitch}] {-1.5 0.0 1.5}
  }
}
foreach x $feed_x {
  add_sources VDDA $x $feed_y {-1.0 0.0 1.0}
}

set channel [open $build/bump_points.toml w]
puts $channel "# Bump feed points of the top level: layer, x and y in um"
puts $channel "\[power.sources\]"
dict for {net_name points} $sources {
  set entries [lmap point $points {format {["M9", %.3f, %.3f]} {*}$point}]
  puts $channel "$net_name = \[\n  [join $entries ",\n  "]\n\]"
}
close $channel

# ============================================================================
# Checks and database
# ============================================================================

foreach net_name {VDD VSS VDDA} {
  check_power_grid -net $net_name -floorplanning
}

save_stage $build floorplan
report_stage $build floorplan
