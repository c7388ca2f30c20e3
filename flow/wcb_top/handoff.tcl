# ============================================================================
# handoff.tcl
# Top hand-off views of one mode and corner
# ============================================================================

# Each corner is written in a session of its own, because with several
# corners loaded a fast view takes the slow clock-to-output. TOP_CORNERS
# names the one corner and SIGNOFF_MODE the mode. TOP_SDC is the top's SDC
# without its driving cells, which the model would otherwise count into
# every arc.
set stage_input final
source [file dirname [info script]]/setup.tcl

set corner  [lindex $corners 0]
set mode    [flow_setting SIGNOFF_MODE func]
set handoff $::env(HANDOFF_TOP)
set reports $::env(HANDOFF_REPORTS)
file mkdir $handoff $reports

# ============================================================================
# Parasitics
# ============================================================================

# The func session of a corner extracts the routed top and the scan_shift
# session of that corner reads its file. The kit's rules hold one process
# corner, so the files of the three corners carry the same values.
set spef $handoff/wcb_top_$corner.spef
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# ============================================================================
# Timing model
# ============================================================================

# The SDC is read again on the extracted wires with the tree built, so the
# port budgets count from the mean clock arrival of this layout.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

write_timing_model -corner $corner -library_name wcb_top_${mode}_$corner -cell_name wcb_top \
  $handoff/wcb_top_${mode}_$corner.lib

# ============================================================================
# Budget reference
# ============================================================================

# The register whose clock arrives nearest the mean, from which the port
# budgets count, and that arrival after the edge at the clock port.
set channel [open $reports/reference_${mode}_$corner.txt w]
puts $channel [format "%-10s %-12s %-9s %10s  %s" mode corner clock mean_ps reference_pin]
foreach clock {clk reg_clk} {
  set reference [dict create {*}[at_mean_arrival $clock]]
  set pin -
  if {[dict exists $reference -reference_pin]} {
    set pin [get_full_name [dict get $reference -reference_pin]]
  }
  puts $channel [format "%-10s %-12s %-9s %10.2f  %s" $mode $corner $clock \
                   [mean_clock_arrival $clock $corner] $pin]
}
close $channel

# ============================================================================
# Boundary constraints
# ============================================================================

# The slow session of each mode writes the mode's constraints as they stand
# on this layout, with the driving cells of the full SDC and the budgets'
# reference register resolved.
if {$corner eq "slow"} {
  read_sdc $::env(HANDOFF_FULL_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -digits 2 $handoff/wcb_top_$mode.sdc
}

# ============================================================================
# Abstract
# ============================================================================

# Every signal layer is closed over the die. M8 and M9 carry only the
# supply grid, so their obstructions are the grid's own straps, which the
# chip's grid can line up with, in place of the whole die.
proc grid_rectangles {layers} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set found [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer ni $layers} continue
        dict lappend found $layer [format "%.3f %.3f %.3f %.3f" \
          [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
          [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }
  return $found
}

proc replace_obstructions {file grid} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set output {}
  set in_obstructions 0
  set skip 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
      set in_obstructions 0
    }
    if {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set skip [dict exists $grid $layer]
      if {$skip} {
        lappend output "    LAYER $layer ;"
        foreach rectangle [lsort -unique [dict get $grid $layer]] {
          lappend output "     RECT  $rectangle ;"
        }
        continue
      }
    }
    if {$in_obstructions && $skip && [regexp {^\s*RECT\s} $line]} continue
    lappend output $line
  }
  set channel [open $file w]
  puts -nonewline $channel [join $output \n]
  close $channel
}

if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/wcb_top.lef
  set grid [grid_rectangles {M8 M9}]
  if {[dict size $grid] != 2} {
    error "handoff: no supply grid found on M8 and M9"
  }
  replace_obstructions $handoff/wcb_top.lef $grid
}
