# ============================================================================
# scan.tcl
# Scan flop replacement and chain stitching by location
# ============================================================================

# The kit's scan flops (SDFHx1 to SDFHx4) have QN only, like the DFFHQN
# flops that synthesis maps to, so every chain link inverts. A flop whose
# name matches one of the skip patterns, such as a synchronizer, keeps its
# plain master.

proc replace_scan_flops {enable_port skip_patterns} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set enable_net [port_net $enable_port]
  set replaced 0

  foreach instance [$block getInsts] {
    set master_name [[$instance getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} continue
    set name [$instance getName]
    set skip 0
    foreach pattern $skip_patterns {
      if {[string match $pattern $name]} { set skip 1 }
    }
    if {$skip} continue

    # The masters differ in pin count, so the instance is made again under
    # its own name with the same nets.
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$instance findITerm $pin] getNet]
    }
    set location [$instance getLocation]
    set orient   [$instance getOrient]
    set status   [$instance getPlacementStatus]
    odb::dbInst_destroy $instance

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable_net
    if {$status ne "NONE"} {
      $scan_flop setOrient $orient
      $scan_flop setLocation {*}$location
      $scan_flop setPlacementStatus $status
    }
    incr replaced
  }
  puts "scan: $replaced flops replaced by scan flops"

  open_clock_gates $enable_net
  return $replaced
}

# Synthesis ties the test enable (SE) of the clock gates that it infers low,
# as the RTL does for the sensor clock gate, so a flop behind a closed gate
# would hold its value during shift. Every gate whose SE is not already on
# scan_en or test_mode is moved to the scan enable net, and a tie cell left
# without loads is removed.
proc open_clock_gates {enable_net} {
  set block [ord::get_db_block]
  set test_nets [list $enable_net]
  set test_port [$block findBTerm test_mode]
  if {$test_port ne "NULL" && [$test_port getNet] ne "NULL"} {
    lappend test_nets [$test_port getNet]
  }

  set opened 0
  set gates 0
  foreach instance [$block getInsts] {
    if {![string match ICG* [[$instance getMaster] getName]]} continue
    incr gates
    set test_enable [$instance findITerm SE]
    set old_net [$test_enable getNet]
    if {$old_net in $test_nets} continue
    if {$old_net ne "NULL"} {
      $test_enable disconnect
      remove_dead_drivers $old_net
    }
    $test_enable connect $enable_net
    incr opened
  }
  puts "scan: $opened of $gates clock gates opened by [$enable_net getName]"
}

# The net that a port reaches inside, behind its port buffer if it has one.
proc port_inside_net {port_name} {
  set net [port_net $port_name]
  set terms [$net getITerms]
  if {[llength $terms] == 1} {
    set cell [[lindex $terms 0] getInst]
    if {[string match BUF* [[$cell getMaster] getName]]} {
      return [output_net $cell Y]
    }
  }
  return $net
}

proc port_net {port_name} {
  set block [ord::get_db_block]
  set port  [$block findBTerm $port_name]
  set net   [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $port connect $net
  }
  return $net
}

proc output_net {instance pin} {
  set term [$instance findITerm $pin]
  set net  [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$instance getName]_scan_$pin"]
    $term connect $net
  }
  return $net
}

# ============================================================================
# Stitching
# ============================================================================

# Chains are cut from the placed scan flops in horizontal bands of equal
# count, chain 0 at the top. Each band is walked in an even number of
# sub-rows, west to east and back, so that a chain starts and ends at the
# west edge, where the scan ports are. The scan output is freed from the
# constant that the netlist gives it.

proc stitch_scan_chains {chain_count in_format out_format {row_height 5.0} {first_chain 0} {flop_names {}}} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

  set wanted {}
  foreach name $flop_names {
    dict set wanted $name 1
  }
  set flops {}
  foreach instance [$block getInsts] {
    if {![string match SDFH* [[$instance getMaster] getName]]} continue
    if {[dict size $wanted] && ![dict exists $wanted [$instance getName]]} continue
    lassign [$instance getLocation] x y
    lappend flops [list $instance $x $y]
  }
  set flops [lsort -integer -decreasing -index 2 $flops]
  set total [llength $flops]

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {($chain * $total) / $chain_count}]
    set last  [expr {(($chain + 1) * $total) / $chain_count - 1}]
    set band  [lrange $flops $first $last]

    set top    [lindex $band 0 2]
    set bottom [lindex $band end 2]
    set rows   [expr {max(2, 2 * int(round(($top - $bottom) / ($row_height * $dbu) / 2.0)))}]
    set step   [expr {max(1.0, double($top - $bottom + 1) / $rows)}]
    set order {}
    for {set row 0} {$row < $rows} {incr row} {
      set members {}
      foreach flop $band {
        set index [expr {min($rows - 1, int(($top - [lindex $flop 2]) / $step))}]
        if {$index == $row} { lappend members $flop }
      }
      if {$row % 2 == 0} {
        lappend order {*}[lsort -integer -increasing -index 1 $members]
      } else {
        lappend order {*}[lsort -integer -decreasing -index 1 $members]
      }
    }

    set previous_net [port_inside_net [format $in_format [expr {$first_chain + $chain}]]]
    foreach flop $order {
      set instance [lindex $flop 0]
      [$instance findITerm SI] connect $previous_net
      set previous_net [output_net $instance QN]
    }
    connect_scan_output [format $out_format [expr {$first_chain + $chain}]] $previous_net
    puts "scan: chain $chain has [llength $order] flops"
  }
}

# The last flop drives the scan output's port buffer, or the port itself
# where it has none.
proc connect_scan_output {port_name net} {
  set port [[ord::get_db_block] findBTerm $port_name]
  set port_net [$port getNet]
  set buffer NULL
  if {$port_net ne "NULL" && [llength [$port_net getITerms]] == 1} {
    set cell [[lindex [$port_net getITerms] 0] getInst]
    if {[string match BUF* [[$cell getMaster] getName]]} { set buffer $cell }
  }
  if {$buffer ne "NULL"} {
    set input [$buffer findITerm A]
    set old_net [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set old_net $port_net
    $port disconnect
    $port connect $net
  }
  if {$old_net ne "NULL"} {
    remove_dead_drivers $old_net
  }
}

# The buffer or tie cell that held a scan output at 0 is removed once its
# net feeds nothing.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} { incr loads } elseif {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$loads > 0} return
    set next NULL
    if {$driver ne "NULL"} {
      foreach term [$driver getITerms] {
        if {[$term isInputSignal]} { set next [$term getNet] }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# ============================================================================
# Report
# ============================================================================

# Lengths of the chains, followed through the buffers and inverters that
# repair puts on a link. A chain must end at its own scan output and hold
# no synchronizer flop, so the report stops the flow otherwise.
proc report_scan_chains {in_format chain_count report {first_chain 0}} {
  set block   [ord::get_db_block]
  set channel [open $report w]
  set faults  {}
  for {set chain $first_chain} {$chain < $first_chain + $chain_count} {incr chain} {
    set net [[$block findBTerm [format $in_format $chain]] getNet]
    set length 0
    set last NULL
    while {[lindex [set link [follow_scan_link $net]] 0] eq "flop"} {
      set last [lindex $link 1]
      incr length
      if {[string match *u_sync* [$last getName]]} {
        lappend faults "chain $chain holds synchronizer [$last getName]"
      }
      set net [[$last findITerm QN] getNet]
    }
    set output [expr {[lindex $link 0] eq "port" ? [[lindex $link 1] getName] : "none"}]
    puts $channel "chain $chain length $length output $output"
    if {$output ne [string map {scan_in scan_out} [format $in_format $chain]]} {
      lappend faults "chain $chain ends at $output"
    }
  }
  close $channel
  if {[llength $faults]} {
    error "scan: [join $faults {; }]"
  }
}

# The next scan flop on a chain link as {flop instance}, else the scan
# output that the link reaches as {port bterm}, else {none}. A link can also
# feed functional logic and output ports, so a flop is looked for first.
proc follow_scan_link {net} {
  set pending [list $net]
  set result none
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set instance [$term getInst]
      if {[[$term getMTerm] getName] eq "SI"} {
        return [list flop $instance]
      }
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$instance getMaster] getName]]} {
        foreach output [$instance getITerms] {
          if {[$output isOutputSignal]} { lappend pending [$output getNet] }
        }
      }
    }
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]] && $result eq "none"} {
        set result [list port $port]
      }
    }
  }
  return $result
}
