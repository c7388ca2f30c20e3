# ============================================================================
# floorplan.tcl
# Bank outline, arrays, power grid, taps and pins
# ============================================================================

set stage_input synth
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/pins.tcl
source [file dirname [info script]]/../common/scan.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / $::dbu}
}

# ============================================================================
# Outline
# ============================================================================

# The core is two rows of arrays (33.6 um each) and a logic band of about
# 73 um between them, so its height is fixed at 520 rows. Its width follows
# from the area at the target utilization, counted as the sign-off counts
# it: cells as placed (synthesis plus scan flops, port, tie and repair
# buffers, measured as 1.215 times the synthesized area), taps and arrays
# over the core. The array halos are left out of that count.
set row_height     0.270
set site_width     0.054
set core_rows      520
set core_height    [expr {$core_rows * $row_height}]
set core_margin    1.080
set utilization    0.62
set placed_growth  [flow_setting BANK_PLACED_GROWTH 1.215]
set tap_share      0.01

set cell_area  0.0
set array_area 0.0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set width  [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  if {[$master isBlock]} {
    set array_area [expr {$array_area + $width * $height}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
set core_area  [expr {($cell_area * ($placed_growth + $tap_share) + $array_area) / $utilization}]
set core_sites [expr {int(ceil($core_area / $core_height / $site_width))}]

# The core must at least hold the north row of three array pairs beside the
# tag column and its register strip, with a 10 um gap between them.
set regfile [[ord::get_db] findMaster fakeregfile_128x64]
set tagram  [[ord::get_db] findMaster fakeram_32x46]
set least_width [expr {15.12 + [microns [$tagram getWidth]] + 10.0 \
  + 3 * (2 * [microns [$regfile getWidth]] + 10.0)}]
set core_sites [expr {max($core_sites, int(ceil($least_width / $site_width)))}]

# The east core edge lands on the 144 nm pin grid of the arrays (a site
# count of 4 modulo 8 from the 1.08 um margin), so the east arrays stand
# flush with it.
set core_sites [expr {$core_sites + (12 - $core_sites % 8) % 8}]
set core_width [expr {$core_sites * $site_width}]
puts [format "floorplan: cells %.0f um2, arrays %.0f um2, core %.2f x %.2f um" \
  $cell_area $array_area $core_width $core_height]

set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$core_left + $core_width}]
set core_top    [expr {$core_bottom + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Arrays
# ============================================================================

# Every pin of both array kinds lies on the west edge of the unturned macro
# (M4), so an array stands upright and a pair is an MY array beside an R0
# array with their pin edges facing across a logic channel of about 10 um.
# Pairs sit back to back, flush with the core's north and east edges (north
# row) and south and east edges (south row), so no short row is left
# between them. The south row's single array faces west onto the open band.
#
# Array pins must meet the M3 and M5 tracks, which repeat together every
# 144 nm, in the same way on every column: with some offsets the router's
# vias on a pin column met the array's own M4 supply bars and 300 to 1,100
# spacing faults stayed on that column. An MY array's pin edge therefore
# ends 8 nm past a 144 nm step and an R0 array's back edge on one, which
# gave clean columns and channels of 10.064 um. Vertically the arrays keep
# to the 48 nm M4 pitch, so their pins lie on M4 tracks.

set pin_channel     10.0
set track_step      0.048
set pin_grid        0.144
set pin_edge_offset 0.008

proc array_instance {name} {
  set instance [[ord::get_db_block] findInst $name]
  if {$instance eq "NULL"} {
    error "floorplan: no array $name"
  }
  return $instance
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

proc place_array {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [array_instance $name] setPlacementStatus FIRM
}

set data_width  [microns [[[array_instance u_data0.u_array] getMaster] getWidth]]
set data_height [microns [[[array_instance u_data0.u_array] getMaster] getHeight]]

set north_y [snap_down [expr {$core_top - $data_height}] $track_step]
set south_y [snap_up $core_bottom $track_step]

# North row, east to west: three pairs of data words 0 to 5
set north_pairs {
  {u_data0.u_array u_data1.u_array}
  {u_data2.u_array u_data3.u_array}
  {u_data4.u_array u_data5.u_array}
}
# South row, east to west: data words 6 and 7, check bytes and mask 0, then
# mask 1 on its own
set south_pairs {
  {u_data6.u_array u_data7.u_array}
  {u_check.u_array u_mask0.u_array}
}

# Largest x at or below the given one that suits an MY array's pin edge
proc clear_pin_edge {x} {
  expr {[snap_down [expr {$x - $::pin_edge_offset}] $::pin_grid] + $::pin_edge_offset}
}

proc place_array_row {pairs y} {
  set back [snap_down $::core_right $::pin_grid]
  foreach pair $pairs {
    lassign $pair west_array east_array
    place_array $east_array [expr {$back - $::data_width}] $y R0
    set pin_edge [clear_pin_edge [expr {$back - $::data_width - $::pin_channel}]]
    set back [expr {$pin_edge - $::data_width}]
    place_array $west_array $back $y MY
  }
  return $back
}

place_array_row $north_pairs $north_y
set south_west_edge [place_array_row $south_pairs $south_y]
place_array u_mask1.u_array [expr {$south_west_edge - $data_width}] $south_y R0

# Tag arrays in a column near the spine-side (west) edge, facing east onto
# the band, with a 15 um strip for the chain registers between them and the
# edge. The strip is wider than 14 um so its rows get taps.
set tag_strip   15.12
set tag_height  [microns [[[array_instance u_tag0.u_array] getMaster] getHeight]]
set tag_width   [microns [[[array_instance u_tag0.u_array] getMaster] getWidth]]
set tag_x       [expr {[clear_pin_edge [expr {$core_left + $tag_strip + $tag_width}]] - $tag_width}]
set band_centre [expr {($core_bottom + $core_top) / 2}]
set tag_y       [snap_down [expr {$band_centre - 2 * $tag_height}] $track_step]
# The tag height (11.2 um) is off the M4 pitch, so each tag starts on the
# next track but one: a gap of one track left the M4 bars of neighbouring
# tags too close.
foreach way {3 2 1 0} {
  place_array u_tag${way}.u_array $tag_x $tag_y MY
  set tag_y [snap_up [expr {$tag_y + $tag_height + $track_step}] $track_step]
}

# ============================================================================
# Rows and taps
# ============================================================================

# Rows keep 2 um from the array edges, so the router has room to leave the
# 144 pins of each pin column (with 1 um, 270 spacing faults stayed at the
# pin columns). Taps stand every 25 um, inside the kit's 30 um reach, and
# close every row.
set array_halo  2.0
set tap_cell    TAPCELL_ASAP7_75t_R
set row_halo_y  [expr {2 * $row_height}]
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $array_halo -halo_width_y $row_halo_y

# ============================================================================
# Power grid
# ============================================================================

# The grid ends on M6: M1 and M2 rails on every row, vertical M5 straps and
# horizontal M6 straps, which the top reaches from M7. Array supply pins are
# M4 bars across each macro and join wide M5 straps of the array's own.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core M5 strap pairs
# The rails are 18 nm wide, so a large clock buffer 2 um or more from a
# strap loses several millivolts along them. Pairs therefore stand every
# 4.5 um, and one more pair closes each row that ends at an array halo.
# A pair is placed by the centre of its first (VSS) strap.
set strap_width    0.12
set strap_spacing  0.072
set strap_pitch    4.5
set strap_offset   0.3
set pair_width     [expr {2 * $strap_width + $strap_spacing}]
set end_inset      0.05
set pair_clearance [expr {$pair_width + $strap_spacing + 0.2}]

set halo_spans {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] in $array_masters} {
    set box [$instance getBBox]
    lappend halo_spans [list [expr {[microns [$box xMin]] - $array_halo}] \
      [expr {[microns [$box xMax]] + $array_halo}]]
  }
}

proc crosses_halo {low high} {
  foreach span $::halo_spans {
    if {$high > [lindex $span 0] + 1e-6 && $low < [lindex $span 1] - 1e-6} {
      return 1
    }
  }
  return 0
}

set end_pairs {}
foreach span $halo_spans {
  lassign $span west east
  foreach centre [list [expr {$west - $end_inset - $pair_width + $strap_width / 2}] \
                       [expr {$east + $end_inset + $strap_width / 2}]] {
    set low  [expr {$centre - $strap_width / 2}]
    set high [expr {$low + $pair_width}]
    if {$low < $core_left || $high > $core_right || [crosses_halo $low $high]} continue
    lappend end_pairs [format %.3f $centre]
  }
}
set end_pairs [lsort -real -unique $end_pairs]

set strap_pairs $end_pairs
for {set centre [expr {$core_left + $strap_offset}]} \
    {$centre - $strap_width / 2 + $pair_width <= $core_right} \
    {set centre [expr {$centre + $strap_pitch}]} {
  set clear 1
  foreach end_pair $end_pairs {
    if {abs($centre - $end_pair) < $pair_clearance} {
      set clear 0
    }
  }
  if {$clear} {
    lappend strap_pairs $centre
  }
}

define_pdn_grid -name bank_grid -voltage_domains CORE -pins M6
add_pdn_stripe -grid bank_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach centre $strap_pairs {
  add_pdn_stripe -grid bank_grid -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset [expr {$centre - $core_left}] -number_of_straps 1
}
add_pdn_stripe -grid bank_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid bank_grid -layers {M1 M2}
add_pdn_connect -grid bank_grid -layers {M2 M5}
add_pdn_connect -grid bank_grid -layers {M5 M6}

# Array grids
# Three pairs of 0.408 um M5 straps are centred on each array, clear of its
# pin edge, and join every M4 bar and M6 strap that they cross. The tag
# arrays draw twice the current density of the register files, so their
# pairs stand closer. The core straps keep only 1 um from an array, not the
# row halo, so the pairs that close the rows stay. The count is given,
# because the grid otherwise repeats the pairs to the array's edge and lays
# a fourth across the tag array's pin column, where its M4 landings end
# 24 nm from the wires on the pins (M4.S.2).
set array_strap_width   0.408
set array_strap_spacing 0.192
set array_pair_width    [expr {2 * $array_strap_width + $array_strap_spacing}]
set grid_halo_x         1.0

foreach {grid master pitch} [list regfile_grid $regfile 2.4 tag_grid $tagram 1.6] {
  set offset [expr {([microns [$master getWidth]] - 2 * $pitch - $array_pair_width \
    + $array_strap_width) / 2}]
  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells [$master getName] \
    -halo [list $grid_halo_x $row_halo_y $grid_halo_x $row_halo_y]
  add_pdn_stripe -grid $grid -layer M5 -width $array_strap_width \
    -spacing $array_strap_spacing -pitch $pitch -offset $offset -number_of_straps 3
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}

pdngen

# ============================================================================
# Pins
# ============================================================================

# The rq bus runs on M4 and the up bus on M6, each at every second track.
# A bit has the same height on both edges (rq_in on the west, rq_out on the
# east; up_out on the west, up_in on the east), so abutted banks join with
# straight wires. Mask and the data words 6 and 7 go to the south row, the
# other words to the north row, and the control fields, with the set index
# for the tag arrays, take the middle of the band.
proc bus_order {bus fields_south fields_middle fields_north} {
  set names {}
  foreach field [concat $fields_south $fields_middle $fields_north] {
    lassign $field name low high
    set bits [port_bits ${bus}_$name]
    if {$low ne ""} {
      set bits [lrange $bits $low $high]
    }
    lappend names {*}$bits
  }
  return $names
}

set rq_west [bus_order rq_in \
  {{mask} {data 384 511}} \
  {{valid} {hop} {op} {token} {up_credit} {line}} \
  {{data 0 383}}]
set up_west [bus_order up_out \
  {{data 384 511}} \
  {{error} {req_credit} {valid} {hop} {op} {token} {line}} \
  {{data 0 383}}]

set band_low  [expr {$south_y + $data_height + 0.5}]
set band_high [expr {$north_y - 0.5}]
set rq_slots  [pin_slots M4 $band_low $band_high $band_centre [llength $rq_west]]
set up_slots  [pin_slots M6 $core_bottom $core_top $band_centre [llength $up_west]]

place_edge_pins $rq_west west M4 $rq_slots
place_edge_pins [string map {rq_in_ rq_out_} $rq_west] east M4 $rq_slots
place_edge_pins $up_west west M6 $up_slots
place_edge_pins [string map {up_out_ up_in_} $up_west] east M6 $up_slots

# Clock, reset, test and scan ports enter on the north edge at the
# spine-side corner, above the chain register strip. Neighbouring pins skip
# a slot, and the clock is kept apart from the rest.
set test_names [concat [port_bits scan_in] [port_bits scan_out] scan_en test_mode rst_n]
set north_slots [pin_slots M5 [expr {$core_left + 1.0}] [expr {$core_left + 10.0}] \
  $core_left [expr {2 * [llength $test_names] + 6}]]
set test_slots {}
for {set index 0} {$index < [llength $test_names]} {incr index} {
  lappend test_slots [lindex $north_slots [expr {2 * $index}]]
}
place_edge_pins $test_names north M5 $test_slots
place_edge_pins clk north M5 [list [lindex $north_slots end-2]]

# ============================================================================
# Scan flops
# ============================================================================

# Flops become scan flops now that the outline is fixed, so placement sizes
# them. The two reset synchronizer stages stay plain, out of the chains.
replace_scan_flops scan_en {u_sync*}

# ============================================================================
# Save
# ============================================================================

save_stage $build floorplan
report_stage $build floorplan
