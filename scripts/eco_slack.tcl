# ============================================================================
# eco_slack.tcl
# Every end's slack as the top ECO times it
# ============================================================================

set stage_input final
source [file dirname [info script]]/../flow/wcb_top/setup.tcl

set output  $::env(ECO_SLACK_OUTPUT)
set limit   [flow_setting ECO_SLACK_LIMIT 100.0]
set checks  [flow_setting ECO_SLACK_CHECKS {slow:max fast:min}]
set mode    [flow_setting SIGNOFF_MODE func]

# ============================================================================
# Constraints and wires
# ============================================================================

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Other wires of the same layout, such as sign-off's own SPEF, can stand in
# for the stage's files, given as pairs of corner and file.
set spef_files [flow_setting ECO_SLACK_SPEF {}]
foreach corner $corners {
  set spef $build/final_$corner.spef
  if {[dict exists $spef_files $corner]} {
    set spef [dict get $spef_files $corner]
  }
  if {![file readable $spef]} {
    error "eco_slack: cannot read $spef"
  }
  read_spef -corner $corner $spef
}
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Ends
# ============================================================================

# The worst path of each end and check role, as eco.tcl finds them. An end
# that two clocks capture keeps its worst slack.
set channel [open $output w]
puts $channel [join {mode corner path_delay role output end slack_ps start} \t]
foreach check $checks {
  lassign [split $check :] corner path_delay
  if {$corner ni $corners} {
    error "eco_slack: corner $corner is not loaded (TOP_CORNERS $corners)"
  }
  set worst [dict create]
  foreach path [find_timing_paths -path_delay $path_delay -corner $corner -slack_max $limit \
                  -group_path_count 10000000 -endpoint_path_count 1] {
    set key   [list [$path check_role] [$path is_output_delay] [get_full_name [$path pin]]]
    set slack [sta::time_sta_ui [$path slack]]
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack [get_full_name [get_property $path startpoint]]]
    }
  }
  set lowest inf
  dict for {key value} $worst {
    lassign $key role is_output pin
    lassign $value slack start
    set lowest [expr {min($lowest, $slack)}]
    puts $channel [join [list $mode $corner $path_delay $role $is_output $pin [format %.4f $slack] $start] \t]
  }
  puts "eco_slack: $mode $corner $path_delay, [dict size $worst] ends under $limit ps, worst $lowest ps"
}
close $channel
