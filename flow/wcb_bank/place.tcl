# ============================================================================
# place.tcl
# Bank placement, scan stitching and timing repair
# ============================================================================

set stage_input floorplan
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/scan.tcl

# A little above the target utilization, so cells spread evenly over the
# band and the logic channels between the arrays.
set density [flow_setting BANK_PLACE_DENSITY 0.70]

# ============================================================================
# Scan chains
# ============================================================================

# A first placement without timing gives the flop locations from which the
# eight chains are cut.
global_placement -density $density -skip_io
stitch_scan_chains 8 {scan_in[%d]} {scan_out[%d]}
report_scan_chains {scan_in[%d]} 8 $build/reports/scan_chains.rpt

# ============================================================================
# Port buffers
# ============================================================================

# Each switching port is isolated by its own buffer, placed at the pin.
# Setup repair in every stage runs with -skip_buffer_removal, so it can
# resize these buffers but not take them out: it did so on late port paths
# and left ports on logic. An output drives 17 fF of spine wire, on which a
# BUFx2 takes about 95 ps at the slow corner, so outputs start at BUFx6f.
buffer_ports -inputs  -buffer_cell BUFx2_ASAP7_75t_R
buffer_ports -outputs -buffer_cell BUFx6f_ASAP7_75t_R

# ============================================================================
# Timing-driven placement
# ============================================================================

global_placement -timing_driven -routability_driven -density $density -skip_io -incremental

# scan_en and the other wide nets get buffer trees from the fanout limit.
set_max_fanout 24 [current_design]
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

# ============================================================================
# Setup repair
# ============================================================================

estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_buffer_removal
detailed_placement
check_placement -verbose

# ============================================================================
# Save
# ============================================================================

save_stage $build place
report_stage $build place
