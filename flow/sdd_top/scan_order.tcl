# Scan chains ordered by clock leaf once the trees are built

# The chains were stitched by location before the trees existed, so they
# hop between the leaves of different clock gates (a FIFO row has one) and
# every hop onto a later leaf needed hold cells in shift mode. Here each
# chain keeps its flops, ports and ends, and takes its flops leaf by leaf:
# the leaves from the latest clock arrival at the fast corner to the
# earliest, so that a hop between leaves lands on an earlier clock, and
# within a leaf by the nearest next flop. Needs clock_arrivals.tcl.

proc scan_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# The flop whose SI the chain reaches from a net, through buffers only, and
# the buffers passed on the way
proc scan_next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] == "SI"} {
      return [list [$iterm getInst] {}]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [scan_is_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output == "NULL"} {
        continue
      }
      lassign [scan_next_flop $output] flop buffers
      if {$flop != "NULL"} {
        return [list $flop [concat [list $inst] $buffers]]
      }
    }
  }
  return [list NULL {}]
}

# Buffers left without a load are taken out, back towards their driver
proc scan_remove_unloaded {buffer} {
  set output [[$buffer findITerm Y] getNet]
  if {$output != "NULL"} {
    if {[llength [$output getBTerms]]} {
      return
    }
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
  }
  set input [[$buffer findITerm A] getNet]
  odb::dbInst_destroy $buffer
  incr ::scan_removed
  if {$output != "NULL"} {
    odb::dbNet_destroy $output
  }
  if {$input != "NULL"} {
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal] && [scan_is_buffer [$iterm getInst]]} {
        scan_remove_unloaded [$iterm getInst]
      }
    }
  }
}

proc scan_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/scan_order.txt w]
foreach pair $::env(SCAN_CHAINS) {
  set index [lindex [split $pair :] 1]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  # The chain as stitched, and the nets at its ends
  set flops {}
  set passed {}
  set net [$scan_in getNet]
  set head ""
  while 1 {
    lassign [scan_next_flop $net] flop buffers
    if {$flop == "NULL"} {
      break
    }
    if {$head == ""} {
      set head [[$flop findITerm SI] getNet]
    }
    lappend flops $flop
    set passed [concat $passed $buffers]
    set net [[$flop findITerm QN] getNet]
  }
  set last_net $net
  set tail_net [$scan_out getNet]
  set tail_iterm ""
  while {$tail_net != $last_net} {
    set driver ""
    foreach iterm [$tail_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "" || ![scan_is_buffer $driver]} {
      utl::error FLW 946 "scan_out\[$index\] is not reached from its chain's last flop through buffers"
    }
    set tail_iterm [$driver findITerm A]
    set tail_net [$tail_iterm getNet]
  }

  # Leaves by clock arrival at the fast corner, latest first
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set keyed {}
  dict for {leaf members} $leaves {
    set pins [lmap flop $members { get_full_name [sta_pin [$flop findITerm CLK]] }]
    lappend keyed [list [mean_arrival $pins fast] $leaf]
  }
  # The leaf nearest to scan_out goes last, whatever its arrival, so that
  # the chain's last flop stands by its port: one hop may then need delay.
  set out_box [$scan_out getBBox]
  set out_x [expr {([$out_box xMin] + [$out_box xMax]) / 2}]
  set out_y [expr {([$out_box yMin] + [$out_box yMax]) / 2}]
  set port_distance {}
  dict for {leaf members} $leaves {
    set distances [lmap flop $members {
      lassign [$flop getLocation] x y
      expr {abs($x - $out_x) + abs($y - $out_y)}
    }]
    lappend port_distance [list [tcl::mathfunc::min {*}$distances] $leaf]
  }
  set last_leaf [lindex [lsort -real -index 0 $port_distance] 0 1]

  # Likewise the leaf nearest to scan_in, other than the last, goes first,
  # from its flop nearest the port. Taken by arrival alone, chain 20 began at
  # a flop 237 ps of repeaters away from its port, the thinnest input path at
  # grade 2. Its scan_in and scan_out stand 1 um apart, so the leaf nearest
  # to both stays last.
  set in_box [$scan_in getBBox]
  set in_x [expr {([$in_box xMin] + [$in_box xMax]) / 2}]
  set in_y [expr {([$in_box yMin] + [$in_box yMax]) / 2}]
  set in_distance {}
  dict for {leaf members} $leaves {
    if {$leaf == $last_leaf} {
      continue
    }
    set distances [lmap flop $members {
      lassign [$flop getLocation] x y
      expr {abs($x - $in_x) + abs($y - $in_y)}
    }]
    lappend in_distance [list [tcl::mathfunc::min {*}$distances] $leaf]
  }
  set first_leaf [lindex [lsort -real -index 0 $in_distance] 0 1]
  set sequence {}
  if {$first_leaf != ""} {
    lappend sequence $first_leaf
  }
  foreach entry [lsort -real -decreasing -index 0 $keyed] {
    if {[lindex $entry 1] ni [list $first_leaf $last_leaf]} {
      lappend sequence [lindex $entry 1]
    }
  }
  lappend sequence $last_leaf

  set order {}
  set previous ""
  foreach leaf $sequence {
    set left [dict get $leaves $leaf]
    if {$leaf == $last_leaf} {
      # Towards the port
      set keyed_flops [lmap flop $left {
        lassign [$flop getLocation] x y
        list [expr {abs($x - $out_x) + abs($y - $out_y)}] $flop
      }]
      set order [concat $order [lmap entry [lsort -real -decreasing -index 0 $keyed_flops] { lindex $entry 1 }]]
      continue
    }
    while {[llength $left]} {
      set best 0
      if {$previous == ""} {
        set nearest ""
        for {set position 0} {$position < [llength $left]} {incr position} {
          lassign [[lindex $left $position] getLocation] x y
          set distance [expr {abs($x - $in_x) + abs($y - $in_y)}]
          if {$nearest == "" || $distance < $nearest} {
            set nearest $distance
            set best $position
          }
        }
      } else {
        set nearest ""
        for {set position 0} {$position < [llength $left]} {incr position} {
          set distance [scan_distance $previous [lindex $left $position]]
          if {$nearest == "" || $distance < $nearest} {
            set nearest $distance
            set best $position
          }
        }
      }
      set previous [lindex $left $best]
      lappend order $previous
      set left [lreplace $left $best $best]
    }
  }

  # The last flop drives scan_out, so it must drive no other port and not be
  # a synchronizer's first stage (SCAN_NOT_LAST)
  if {$tail_iterm == ""} {
    $scan_out disconnect
  }
  for {set position [expr {[llength $order] - 1}]} {$position >= 0} {incr position -1} {
    set flop [lindex $order $position]
    set not_last 0
    foreach pattern $::env(SCAN_NOT_LAST) {
      if {[string match $pattern [$flop getName]]} {
        set not_last 1
      }
    }
    if {!$not_last && [llength [[[$flop findITerm QN] getNet] getBTerms]] == 0} {
      set order [concat [lreplace $order $position $position] [list $flop]]
      break
    }
  }

  # Stitch again
  set net $head
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  if {$tail_iterm == ""} {
    $scan_out connect $net
  } else {
    $tail_iterm connect $net
  }
  set ::scan_removed 0
  foreach name [lsort -unique [lmap buffer $passed { $buffer getName }]] {
    set buffer [$block findInst $name]
    if {$buffer != "NULL"} {
      scan_remove_unloaded $buffer
    }
  }
  set removed $::scan_removed

  set hops 0
  for {set position 1} {$position < [llength $order]} {incr position} {
    if {[[[lindex $order $position] findITerm CLK] getNet] != [[[lindex $order [expr {$position - 1}]] findITerm CLK] getNet]} {
      incr hops
    }
  }
  puts $report "chain $index flops [llength $order] leaves [dict size $leaves] leaf_changes $hops buffers_removed $removed"
  utl::info FLW 947 "chain $index: [llength $order] flops on [dict size $leaves] leaves, $hops leaf changes, $removed scan buffers removed"
}
close $report
