# ============================================================================
# handoff_port_timing.tcl
# Flat port timing for the hand-off model check
# ============================================================================

set corner       $::env(PORT_TIMING_CORNER)
set mode         $::env(SIGNOFF_MODE)
set output       $::env(PORT_TIMING_OUTPUT)
set top_netlist  $::env(PORT_TIMING_TOP_NETLIST)
set top_spef     $::env(PORT_TIMING_TOP_SPEF)
set bank_netlist $::env(PORT_TIMING_BANK_NETLIST)
set bank_spef    $::env(PORT_TIMING_BANK_SPEF)
set sdc          $::env(PORT_TIMING_SDC)
set banks        {u_bank0 u_bank1 u_bank2 u_bank3}

proc input_file {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

proc mark {step} {
  puts "port_timing: $step at [expr {[clock seconds] - $::start}] s"
}

proc ps {seconds} {
  expr {$seconds * 1e12}
}

set start [clock seconds]
file mkdir $output

# ============================================================================
# Libraries and netlists
# ============================================================================

# The arrays have a typical view only, which the constraints derate.
mark libraries
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
set code        [dict get {slow SS typical TT fast FF} $corner]
foreach vt {R L SL} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set files [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}VT_${code}_nldm_*.lib*]
    set files [lsearch -all -inline -not $files *_250407.lib*]
    if {[llength $files] != 1} {
      error "expected one $group ${vt}VT $code library, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
}
foreach array {fakeregfile_128x64 fakeram_32x46} {
  read_liberty [input_file $library_dir/$array.lib]
}
read_liberty [input_file $::env(TOP_SENSOR_VIEWS)/thermal_sensor_[dict get {slow ss typical tt fast ff} $corner].lib]

# Every instance of wcb_bank links to the routed bank netlist.
mark netlists
read_verilog [input_file $bank_netlist]
read_verilog [input_file $top_netlist]
link_design wcb_top

# ============================================================================
# Parasitics and constraints
# ============================================================================

# The top's SPEF comes first, since a bank's read after it would leave the
# nets that cross into the bank partly annotated. A port load set after
# read_spef is timed on the wrong wire model until the files are read
# again, so they are read once more behind each SDC.
proc read_parasitics {} {
  read_spef [input_file $::top_spef]
  foreach bank $::banks {
    read_spef -path $bank [input_file $::bank_spef]
  }
}

proc read_constraints {file} {
  read_sdc [input_file $file]
  set_propagated_clock [all_clocks]
  read_parasitics
}

mark parasitics
read_parasitics

mark constraints
set ::clock_tree_built 1
read_constraints $sdc

set summary [open $output/summary.txt w]
puts $summary [format "%-28s %s" run "$mode $corner"]
puts $summary [format "%-28s %.2f" view_setup_worst_ps [sta::worst_slack -max]]
puts $summary [format "%-28s %.2f" view_hold_worst_ps [sta::worst_slack -min]]

# ============================================================================
# Port figures
# ============================================================================

# The timing models leave the clock uncertainty to the integrator's
# constraints, so it is set to zero here. Every figure counts from the
# clock edge at the clock port: the latest (setup) and earliest (hold)
# arrival that an input may have, and the latest and earliest arrival at
# an output.
set_clock_uncertainty 0 [all_clocks]

proc clock_port {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return -
  }
  set names [lmap source [get_property $clock sources] { get_full_name $source }]
  if {[llength $names] != 1 || [string first / [lindex $names 0]] >= 0} {
    return [get_name $clock]
  }
  lindex $names 0
}

proc port_names {ports} {
  lsort [lmap port $ports { get_full_name $port }]
}

mark "port figures"
set table  [open $output/ports.tsv w]
set counts [dict create]
set clock_ports [lmap clock [all_clocks] { clock_port $clock }]
puts $table [join {port direction figure clock value_ps role point} "\t"]

# Path objects are read by their methods, in seconds: their properties
# stop answering after some thousand paths in one session. A path from an
# input port to an output port is counted at the output only, as a
# port-to-port delay.
foreach port [port_names [all_inputs]] {
  if {$port in $clock_ports} continue
  foreach delay {max min} {
    foreach path [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1] {
      if {[$path is_output_delay]} continue
      set edge     [ps [$path target_clk_time]]
      set required [ps [[lindex [$path points] 0] required]]
      if {$delay eq "max"} {
        set figure setup
        set value  [expr {$edge - $required}]
      } else {
        set figure hold
        set value  [expr {$required - $edge}]
      }
      set endpoint [get_full_name [$path pin]]
      puts $table [join [list $port input $figure [clock_port [$path target_clk]] \
                           [format %.2f $value] [$path check_role] $endpoint] "\t"]
      dict incr counts $figure
    }
  }
}

# Each output keeps its worst path from a register of each clock and from
# each input port.
set input_ports [port_names [all_inputs]]
foreach port [port_names [all_outputs]] {
  foreach delay {max min} {
    set worst [dict create]
    foreach path [find_timing_paths -to [get_ports $port] -path_delay $delay \
                    -group_path_count 50 -endpoint_path_count 50 -unique_paths_to_endpoint] {
      set points [$path points]
      set launch [get_full_name [[lindex $points 0] pin]]
      set arrival [ps [$path data_arrival_time]]
      if {$launch in $input_ports} {
        set figure  [expr {$delay eq "max" ? "through_late" : "through_early"}]
        set related $launch
        set value   [expr {$arrival - [ps [[lindex $points 0] arrival]]}]
      } else {
        set figure  [expr {$delay eq "max" ? "late" : "early"}]
        set related [clock_port [get_property $path startpoint_clock]]
        set value   $arrival
      }
      set key [list $figure $related]
      if {![dict exists $worst $key] ||
          ($delay eq "max" && $value > [lindex [dict get $worst $key] 0]) ||
          ($delay eq "min" && $value < [lindex [dict get $worst $key] 0])} {
        dict set worst $key [list $value [$path check_role] $launch]
      }
    }
    dict for {key found} $worst {
      lassign $key figure related
      lassign $found value role launch
      puts $table [join [list $port output $figure $related [format %.2f $value] $role $launch] "\t"]
      dict incr counts $figure
    }
  }
}
close $table
foreach figure {setup hold late early through_late through_early} {
  puts $summary [format "%-28s %d" ${figure}_figures [expr {[dict exists $counts $figure] ? [dict get $counts $figure] : 0}]]
}

# ============================================================================
# Full constraints
# ============================================================================

# The same design with the driving cells of the full constraints, whose
# worst slack can be set beside that of the flat timing runs. The file
# sets every value of the first one again and adds the drivers.
if {[info exists ::env(PORT_TIMING_FULL_SDC)] && $::env(PORT_TIMING_FULL_SDC) ne ""} {
  mark "full constraints"
  read_constraints $::env(PORT_TIMING_FULL_SDC)
  puts $summary [format "%-28s %.2f" full_setup_worst_ps [sta::worst_slack -max]]
  puts $summary [format "%-28s %.2f" full_hold_worst_ps [sta::worst_slack -min]]
}
puts $summary [format "%-28s %d" session_seconds [expr {[clock seconds] - $start}]]
close $summary
mark done
