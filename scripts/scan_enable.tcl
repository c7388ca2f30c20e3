# ============================================================================
# scan_enable.tcl
# Scan enable tree and timing of the routed bank
# ============================================================================

set stage_input final
source [file dirname [info script]]/../flow/wcb_bank/setup.tcl
read_spef $build/final.spef

# The port budgets count from the built tree's mean clock arrival.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(BANK_SDC)
set_propagated_clock [all_clocks]

set block  [ord::get_db_block]
set report [open $build/reports/scan_enable.rpt w]

# ============================================================================
# Tree
# ============================================================================

# scan_en is followed through buffers and inverters. Every scan flop and
# every clock gate must hang on the tree, and only on a buffered branch.
set level_nets [list [[$block findBTerm scan_en] getNet]]
set level 0
set loads {}
set widest 0
while {[llength $level_nets]} {
  set next_nets {}
  foreach net $level_nets {
    set fanout 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      incr fanout
      set instance [$term getInst]
      set master   [[$instance getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        lappend next_nets [[$instance findITerm Y] getNet]
      } else {
        dict lappend loads "[regsub {x.*} $master {}]/[[$term getMTerm] getName]" $level
      }
    }
    set widest [expr {max($widest, $fanout)}]
  }
  set level_nets $next_nets
  incr level
}

set scan_flops 0
set clock_gates 0
foreach instance [$block getInsts] {
  set master [[$instance getMaster] getName]
  if {[string match SDFH* $master]} { incr scan_flops }
  if {[string match ICG* $master]}  { incr clock_gates }
}

puts $report "scan_en tree: [expr {$level - 1}] buffer levels, widest net $widest loads"
puts $report [format "%-12s %8s %10s %10s" load count "min level" "max level"]
dict for {pin levels} $loads {
  set levels [lsort -integer $levels]
  puts $report [format "%-12s %8d %10d %10d" $pin [llength $levels] [lindex $levels 0] [lindex $levels end]]
}
puts $report "scan flops $scan_flops, clock gates $clock_gates"

set faults {}
if {![dict exists $loads SDFH/SE] || [llength [dict get $loads SDFH/SE]] != $scan_flops} {
  lappend faults "not every scan flop's SE is on scan_en"
}
if {![dict exists $loads ICG/SE] || [llength [dict get $loads ICG/SE]] != $clock_gates} {
  lappend faults "not every clock gate's SE is on scan_en"
}
if {[lindex [lsort -integer [concat {*}[dict values $loads]]] 0] == 0} {
  lappend faults "scan_en drives a load without a buffer"
}

# ============================================================================
# Timing
# ============================================================================

# In func scan_en arrives 185.2 ps after the mean clock, so its worst setup
# and hold paths show what the tree leaves of the cycle.
close $report
foreach load_pin {SDFH*/SE ICG*/SE} {
  set pins [get_pins -of_objects [get_cells -filter "ref_name =~ [lindex [split $load_pin /] 0]"] \
    -filter "name == SE"]
  foreach delay {max min} {
    report_checks -from [get_ports scan_en] -to $pins -path_delay $delay -fields {fanout slew} \
      >> $build/reports/scan_enable.rpt
  }
}

if {[llength $faults]} {
  error "scan_enable: [join $faults {; }]"
}
