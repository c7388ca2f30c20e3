# ============================================================================
# scan_order.tcl
# Spine scan chains stitched again by clock leaf
# ============================================================================

# Once the clock tree is built, the flops of a group of chains are stitched
# again in the order of their leaf buffers, so that most links join two flops
# on one leaf net and need no hold padding. Stitched by location alone,
# 13,582 of the spine's 27,297 links ended behind hold buffers.
# The leaves are walked in bands of equal count, west to east and back, and
# the chains keep their lengths.

proc restitch_by_clock_leaf {in_format out_format first_chain chain_count} {
  set flops {}
  for {set chain $first_chain} {$chain < $first_chain + $chain_count} {incr chain} {
    set net [port_inside_net [format $in_format $chain]]
    while {[lindex [set link [follow_scan_link $net]] 0] eq "flop"} {
      set flop [lindex $link 1]
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
    }
  }

  # Leaves
  set leaves {}
  foreach flop $flops {
    set clock_net [[$flop findITerm CLK] getNet]
    set leaf [driver_name $clock_net]
    dict lappend leaves $leaf $flop
  }
  set groups {}
  dict for {leaf members} $leaves {
    set x 0.0
    set y 0.0
    foreach flop $members {
      lassign [$flop getLocation] flop_x flop_y
      set x [expr {$x + $flop_x}]
      set y [expr {$y + $flop_y}]
    }
    set count [llength $members]
    lappend groups [list $members [expr {$x / $count}] [expr {$y / $count}] $count]
  }
  set groups [lsort -real -decreasing -index 2 $groups]

  # Bands
  set total [llength $flops]
  set band_size [expr {double($total) / $chain_count / 2.0}]
  set order {}
  set band {}
  set band_count 0
  set row 0
  foreach group $groups {
    lappend band $group
    incr band_count [lindex $group 3]
    if {$band_count >= $band_size || $group eq [lindex $groups end]} {
      set direction [expr {$row % 2 == 0 ? "-increasing" : "-decreasing"}]
      foreach member_group [lsort -real $direction -index 1 $band] {
        set members {}
        foreach flop [lindex $member_group 0] {
          lappend members [list $flop [lindex [$flop getLocation] 0]]
        }
        foreach member [lsort -integer $direction -index 1 $members] {
          lappend order [lindex $member 0]
        }
      }
      set band {}
      set band_count 0
      incr row
    }
  }

  # Links
  set old_nets {}
  foreach flop $order {
    set term [$flop findITerm SI]
    set net [$term getNet]
    if {$net ne "NULL"} { dict set old_nets [$net getName] 1 }
    $term disconnect
  }
  set links 0
  set shared 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {($chain * $total) / $chain_count}]
    set last  [expr {(($chain + 1) * $total) / $chain_count - 1}]
    set previous_net  [port_inside_net [format $in_format [expr {$first_chain + $chain}]]]
    set previous_leaf ""
    foreach flop [lrange $order $first $last] {
      [$flop findITerm SI] connect $previous_net
      set leaf [driver_name [[$flop findITerm CLK] getNet]]
      if {$leaf eq $previous_leaf} { incr shared }
      incr links
      set previous_leaf $leaf
      set previous_net [output_net $flop QN]
    }
    connect_scan_output [format $out_format [expr {$first_chain + $chain}]] $previous_net
    puts "scan: chain [expr {$first_chain + $chain}] restitched with [expr {$last - $first + 1}] flops"
  }
  set block [ord::get_db_block]
  foreach name [dict keys $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { remove_dead_drivers $net }
  }
  puts "scan: $shared of $links links on one leaf net, [dict size $leaves] leaves"
}

proc driver_name {net} {
  if {$net eq "NULL"} { return "" }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [[$term getInst] getName] }
  }
  return [$net getName]
}
