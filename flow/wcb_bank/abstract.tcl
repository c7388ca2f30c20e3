# ============================================================================
# abstract.tcl
# Bank LEF abstract and one corner's timing view
# ============================================================================

# Each corner is written in a session of its own: with several corners
# loaded, the fast view takes the slow clock-to-output and hides hold at the
# top. BANK_CORNERS names the one corner of this session.
source [file dirname [info script]]/../common/flow.tcl
set stage_input [flow_setting BANK_ABSTRACT_STAGE final]
set ::env(SDC_TIMING_VIEW) 1
source [file dirname [info script]]/setup.tcl

set corner [lindex $corners 0]

# ============================================================================
# Timing
# ============================================================================

# A routed bank is timed on extracted wires, an earlier stage on placement
# estimates. The SDC is read again afterwards, so the port budgets count
# from the clock arrivals of those wires.
if {$stage_input eq "final"} {
  annotate_extraction $platform/rcx_patterns.rules $build/wcb_bank_$corner.spef
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(BANK_SDC)
set_propagated_clock [all_clocks]

write_timing_model -corner $corner -library_name wcb_bank_$corner -cell_name wcb_bank \
  $build/wcb_bank_$corner.lib

# ============================================================================
# Abstract
# ============================================================================

# Every layer that the bank uses is closed over its whole area, so the top
# routes only M7 and above across it and reaches the pins at the edges.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/wcb_bank.lef
}
