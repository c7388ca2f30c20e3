# ============================================================================
# flow.tcl
# Stage settings, databases and reports shared by the levels
# ============================================================================

proc flow_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ============================================================================
# Stage databases
# ============================================================================

# Every stage leaves an .odb for the next stage of the layout tool and a DEF
# and netlist for OpenROAD, sign-off and the top level, which cannot read
# that .odb.
proc save_stage {directory stage} {
  write_db      $directory/$stage.odb
  write_def     $directory/$stage.def
  write_verilog $directory/$stage.v
}

proc load_stage {directory stage} {
  read_db $directory/$stage.odb
}

# ============================================================================
# Parasitics
# ============================================================================

# Extracted wires reach the timer through a SPEF file, as in sign-off.
proc annotate_extraction {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
}

# ============================================================================
# Reports
# ============================================================================

proc report_stage {directory stage} {
  set report $directory/reports/$stage.rpt
  file mkdir [file dirname $report]
  set instances [[ord::get_db_block] getInsts]
  set cell_count 0
  set slvt_count 0
  set cell_area 0.0
  foreach instance $instances {
    set master [$instance getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isFiller]} continue
    incr cell_count
    if {[string match *_SL [$master getName]]} { incr slvt_count }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cell_area [expr {$cell_area / double($dbu * $dbu)}]

  set channel [open $report w]
  puts $channel "stage           $stage"
  puts $channel "cells           $cell_count"
  puts $channel [format "cell_area_um2   %.1f" $cell_area]
  puts $channel [format "slvt_pct        %.1f" [expr {100.0 * $slvt_count / max(1, $cell_count)}]]
  puts $channel [format "setup_wns_ps    %.1f" [sta::worst_slack -max]]
  puts $channel [format "setup_tns_ps    %.1f" [sta::total_negative_slack -max]]
  puts $channel [format "hold_wns_ps     %.1f" [sta::worst_slack -min]]
  close $channel

  report_design_area
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} > $directory/reports/${stage}_setup.rpt
  report_checks -path_delay max -group_path_count 200 -format end > $directory/reports/${stage}_ends.rpt
  report_checks -path_delay min -group_path_count 10 > $directory/reports/${stage}_hold.rpt
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
