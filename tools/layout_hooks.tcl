# ============================================================================
# layout_hooks.tcl
# laypnr options beyond OpenROAD's, read by the layout scripts
# ============================================================================

# laypnr's tree builder spends skew on data paths unless a limit bounds it.
# 30 ps keeps the port registers within the sign-off's ASAP7 window.
set clock_tree_options {-max_skew 30}

# Setup repair that may only resize cells. With the delay cells free, it
# swaps the hold repair's surplus delay cells on port paths for smaller ones.
set resize_options {-sequence size}

# Setup repair at global routing that changes a few cells at a time, each
# timed, for the ends that sizing leaves.
set few_cell_options {-few_cells}

# Hold repair at global routing that leaves the ends which already meet.
set hold_repair_options {-hold_missed_only}

# laypnr's repair leaves the nets of ports under case analysis unbuffered
# unless asked. scan_en and test_mode are such ports in both modes.
set repair_design_options {-case_ports}

# Repair on extracted wires after detailed routing: laypnr repairs, routes
# and extracts again in rounds and undoes a round that loses.
proc repair_after_route {rules setup_margin hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -repair_args -skip_buffer_removal
}
