# ============================================================================
# layout_hooks.tcl
# laypnr options beyond OpenROAD's, read by the layout scripts
# ============================================================================

# laypnr's tree builder spends skew on data paths unless a limit bounds it.
# 30 ps keeps the port registers within the sign-off's ASAP7 window.
set clock_tree_options {-max_skew 30}
