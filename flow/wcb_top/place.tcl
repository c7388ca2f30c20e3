# ============================================================================
# place.tcl
# Top placement, spine scan chains, tie cells and timing repair
# ============================================================================

set stage_input floorplan
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/scan.tcl

set block [ord::get_db_block]

set repair_design_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

# The spine is the only large area of rows, so the density applies there.
set density [flow_setting TOP_PLACE_DENSITY 0.60]

# ============================================================================
# Scan chains
# ============================================================================

# The spine's flops form chains 32 to 39. The register port's flops on
# reg_clk get chain 39 of their own, so that no chain crosses between the
# asynchronous clocks; the sensor flops shift on clk through the sensor
# clock mux and join the clk chains. A first placement without timing gives
# the flop locations from which the chains are cut.
global_placement -density $density

set register_flops {}
foreach register [all_registers -clock reg_clk -cells] {
  dict set register_flops [[sta::sta_to_db_inst $register] getName] 1
}
set core_flops {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {[string match SDFH* [[$instance getMaster] getName]] && ![dict exists $register_flops $name]} {
    lappend core_flops $name
  }
}
stitch_scan_chains 7 {scan_in[%d]} {scan_out[%d]} 5.0 32 $core_flops
stitch_scan_chains 1 {scan_in[%d]} {scan_out[%d]} 5.0 39 [dict keys $register_flops]
report_scan_chains {scan_in[%d]} 8 $build/reports/scan_chains.rpt 32

# ============================================================================
# Timing-driven placement
# ============================================================================

global_placement -timing_driven -routability_driven -density $density -incremental

# The timing-driven placement keeps the buffers of its own repair, and they
# join no region. They are bound to the spine before the port buffers and
# ties exist, since otherwise they count among the cells that stay free and
# are legalized into the channel rows over the inner banks.
bind_to_spine {}

# ============================================================================
# Port buffers
# ============================================================================

# Each switching port is isolated by its own buffer, placed at the pin. The
# buffers are added after global placement so that they stay there. Placed
# with the rest, they are spread into whatever rows are empty, up to 250 um
# from their pins.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# buffer_ports leaves out inputs under case analysis, which test_mode and
# scan_en are in both modes. Each gets its buffer at its pin here, so that
# repair buffers the wire behind it like any other net. Unbuffered, test_mode
# reached the far bank with a 2.26 ns slew.
set units [[$block getTech] getDbUnitsPerMicron]
foreach port {test_mode scan_en} {
  set terminal [$block findBTerm $port]
  set pin_box [[lindex [$terminal getBPins] 0] getBBox]
  set location [list [expr {[$pin_box xCenter] / double($units)}] [expr {[$pin_box yCenter] / double($units)}]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[$terminal getNet] getName] -location $location
}

# ============================================================================
# Tie cells
# ============================================================================

# Every constant input gets its own tie cell beside its pin. For the outer
# banks' up_in ports that puts the ties in the 8 um channels outside them.
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_R/H
set placed_cells [unbound_cells]

# ============================================================================
# Electrical repair
# ============================================================================

# scan_en and test_mode are held by case analysis in both modes. The layout
# tool's options must let repair buffer their nets too, or their thousands of
# loads stay on the port buffer.
set_max_fanout 24 [current_design]
estimate_parasitics -placement
repair_design {*}$repair_design_options
bind_to_spine $placed_cells
detailed_placement
improve_placement

# ============================================================================
# Setup repair
# ============================================================================

estimate_parasitics -placement
repair_timing -setup -setup_margin 0
bind_to_spine $placed_cells
detailed_placement
check_placement -verbose

# ============================================================================
# Floorplan checks
# ============================================================================

# No cell may stand in the sensor's keep-out.
set sensor [$block findInst u_tsense]
set sensor_box [$sensor getBBox]
set halo [$sensor getHalo]
set keep_out [list [expr {[$sensor_box xMin] - [$halo xMin]}] [expr {[$sensor_box yMin] - [$halo yMin]}] \
                   [expr {[$sensor_box xMax] + [$halo xMax]}] [expr {[$sensor_box yMax] + [$halo yMax]}]]
set intruders {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} continue
  set box [$instance getBBox]
  lassign $keep_out x0 y0 x1 y1
  if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
    lappend intruders [$instance getName]
  }
}
if {[llength $intruders]} {
  error "cells in the sensor keep-out: [lrange $intruders 0 9]"
}

# The tie cells of the outer banks' up_in ports stand outside those banks.
foreach {bank side} {u_bank0 west u_bank3 east} {
  set bank_box [[$block findInst $bank] getBBox]
  set misplaced 0
  set ties 0
  foreach iterm [[$block findInst $bank] getITerms] {
    if {![string match up_in* [[$iterm getMTerm] getName]]} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set tie_box [[$driver getInst] getBBox]
    incr ties
    if {($side eq "west" && [$tie_box xMax] > [$bank_box xMin]) ||
        ($side eq "east" && [$tie_box xMin] < [$bank_box xMax])} {
      incr misplaced
    }
  }
  puts "ties: $bank has $ties tied up_in pins, $misplaced of them with the tie outside the $side channel"
}

# ============================================================================
# Save
# ============================================================================

# New buffers, ties and tree cells take their supply pins from the rules of
# the floorplan.
global_connect

save_stage $build place
report_stage $build place

# ============================================================================
# Static drop estimate
# ============================================================================

# Each rail is fed at the bump points that the floorplan wrote. The banks
# count with their planned power on the sustained workload and the sensor
# with its 0.4 mA from VDDA, so the figures are estimates. The kit gives M8
# and M9 no resistance, which the drop analysis cannot work with; the
# extraction rules' values are set here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set bank_power [expr {[flow_setting TOP_BANK_POWER_MW 44.0] / 1000.0}]
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  set_pdnsim_inst_power -inst $bank -power $bank_power -corner slow
}
set_pdnsim_inst_power -inst u_tsense -power 0.00028 -corner slow

set rail_voltage {VDD 0.63 VSS 0.0 VDDA 0.7}
file mkdir $build/ir
set points [open $build/bump_points.toml r]
while {[gets $points line] >= 0} {
  if {[regexp {^(\w+) = \[} $line -> net_name]} {
    set sources($net_name) [open $build/ir/sources_$net_name.csv w]
  } elseif {[regexp {\["M9", ([0-9.]+), ([0-9.]+)\]} $line -> x y]} {
    puts $sources($net_name) "$x, $y, 1, [dict get $rail_voltage $net_name]"
  }
}
close $points
foreach net_name [array names sources] {
  close $sources($net_name)
}

foreach net_name {VDD VSS VDDA} {
  analyze_power_grid -net $net_name -corner slow -vsrc $build/ir/sources_$net_name.csv \
    -voltage_file $build/ir/voltage_$net_name.csv
}
