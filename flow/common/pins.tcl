# ============================================================================
# pins.tcl
# Port bits and pin slots found by query
# ============================================================================

# Names of a port's bits from bit 0 upwards, or the scalar port itself.
proc port_bits {name} {
  set bits {}
  foreach port [[ord::get_db_block] getBTerms] {
    set port_name [$port getName]
    if {$port_name eq $name} {
      return [list $port_name]
    }
    set prefix "$name\["
    if {[string first $prefix $port_name] == 0} {
      lappend bits [list [string range $port_name [string length $prefix] end-1] $port_name]
    }
  }
  if {![llength $bits]} {
    error "pins: no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Pin slots on every second track of a layer between two coordinates (um),
# leaving out the tracks that a supply strap of the same layer covers. The
# count slots nearest to the centre are returned in ascending order, in
# database units.
proc pin_slots {layer_name low high centre count} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$tech getDbUnitsPerMicron]
  set layer [$tech findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  if {$horizontal} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set clearance [expr {[$layer getPitch] + [$layer getWidth] / 2}]

  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box getTechLayer] ne $layer} continue
        if {$horizontal} {
          lappend straps [list [$box yMin] [$box yMax]]
        } else {
          lappend straps [list [$box xMin] [$box xMax]]
        }
      }
    }
  }

  set low    [expr {round($low * $dbu)}]
  set high   [expr {round($high * $dbu)}]
  set centre [expr {round($centre * $dbu)}]
  set free {}
  for {set index 0} {$index < [llength $tracks]} {incr index 2} {
    set track [lindex $tracks $index]
    if {$track < $low || $track > $high} continue
    set blocked 0
    foreach strap $straps {
      lassign $strap strap_low strap_high
      if {$track > $strap_low - $clearance && $track < $strap_high + $clearance} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend free [list [expr {abs($track - $centre)}] $track]
    }
  }
  if {[llength $free] < $count} {
    error "pins: $count slots wanted on $layer_name, [llength $free] free"
  }
  set nearest [lrange [lsort -integer -index 0 $free] 0 [expr {$count - 1}]]
  return [lsort -integer [lmap slot $nearest {lindex $slot 1}]]
}

# Places each named pin on one edge of the die at the matching slot.
proc place_edge_pins {names side layer_name slots} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach name $names slot $slots {
    switch $side {
      west  { set location [list [$die xMin] $slot] }
      east  { set location [list [$die xMax] $slot] }
      south { set location [list $slot [$die yMin]] }
      north { set location [list $slot [$die yMax]] }
    }
    place_pin -pin_name $name -layer $layer_name -force_to_die_boundary \
      -location [lmap coordinate $location {expr {double($coordinate) / $dbu}}]
  }
}
