# ============================================================================
# clock.tcl
# Macro clock pins taken off and hung on a register tree
# ============================================================================

# Takes every macro pin off a clock net and returns them as
# {instance pin_name} pairs.
proc detach_macro_clock_pins {clock_net} {
  set pins {}
  foreach term [$clock_net getITerms] {
    set instance [$term getInst]
    if {![[$instance getMaster] isBlock]} continue
    lappend pins [list $instance [[$term getMTerm] getName]]
  }
  foreach pin $pins {
    lassign $pin instance pin_name
    [$instance findITerm $pin_name] disconnect
  }
  puts "clock: [llength $pins] macro clock pins detached"
  return $pins
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return NULL
}

proc input_net_of {instance} {
  foreach term [$instance getITerms] {
    if {[$term isInputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

# True when the net is reached from a port through buffers alone, with no
# clock gate on the way.
proc ungated_clock_net {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [input_net_of $driver]
  }
  return 0
}

# Buffers of the tree that drive register clock pins on the ungated clock,
# as {instance x y}.
proc ungated_leaf_buffers {} {
  set leaves {}
  foreach instance [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$instance getMaster] getName]]} continue
    set output NULL
    foreach term [$instance getITerms] {
      if {[$term isOutputSignal]} { set output [$term getNet] }
    }
    if {$output eq "NULL"} continue
    set drives_registers 0
    foreach term [$output getITerms] {
      if {[[$term getMTerm] getName] eq "CLK" && [string match *DF* [[[$term getInst] getMaster] getName]]} {
        set drives_registers 1
        break
      }
    }
    if {!$drives_registers || ![ungated_clock_net [input_net_of $instance]]} continue
    lassign [$instance getLocation] x y
    lappend leaves [list $instance $x $y]
  }
  return $leaves
}

proc hang_macro_clock_pins {pins buffer_master_name} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master_name]
  set leaves [ungated_leaf_buffers]
  if {![llength $leaves]} {
    error "clock: no leaf buffer on the ungated clock"
  }

  set by_instance {}
  foreach pin $pins {
    lassign $pin instance pin_name
    dict lappend by_instance [$instance getName] $pin_name
  }

  set index 0
  dict for {instance_name pin_names} $by_instance {
    set instance [$block findInst $instance_name]
    set box [[$instance findITerm [lindex $pin_names 0]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    set nearest ""
    set best inf
    foreach leaf $leaves {
      lassign $leaf leaf_instance leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $leaf_instance
      }
    }

    set buffer [odb::dbInst_create $block $master array_clock_buffer_$index]
    set net    [odb::dbNet_create $block array_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [input_net_of $nearest]
    [$buffer findITerm Y] connect $net
    foreach pin_name $pin_names {
      [$instance findITerm $pin_name] connect $net
    }

    # Placed beside the pin edge; detailed placement moves it onto a row.
    set bank_box [$block getCoreArea]
    set x [expr {max([$bank_box xMin], min([$bank_box xMax] - [$master getWidth], $x))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
  }
  puts "clock: $index macros hung on the register tree"
}
