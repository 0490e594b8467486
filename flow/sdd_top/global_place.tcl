# Keep-out, port buffers and scan chains after the timing-driven global placement

source [file join [file dirname [info script]] outline.tcl]

# Cells out of the keep-out
# The global placer treats the keep-out's blockage as density only, and may
# leave a cell inside it that only legalization would clear. Such a cell is
# moved here the shorter way out, west or south, to 0.5 um beyond the edge,
# so that the placed database already keeps the keep-out empty.
set block [ord::get_db_block]
lassign [keepout_box] keepout_x keepout_y
set margin [dbu 0.5]
set moved 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $keepout_x || [$box yMax] <= $keepout_y} {
    continue
  }
  lassign [$inst getLocation] x y
  set west [expr {[$box xMax] - $keepout_x + $margin}]
  set south [expr {[$box yMax] - $keepout_y + $margin}]
  if {$west < $south} {
    $inst setLocation [expr {$x - $west}] $y
  } else {
    $inst setLocation $x [expr {$y - $south}]
  }
  incr moved
}
utl::info FLW 975 "$moved cells moved out of the keep-out"

source [file join [file dirname [info script]] port_buffers.tcl]
buffer_bare_inputs BUFx3_ASAP7_75t_R

source [file join [file dirname [info script]] .. common scan_stitch.tcl]

# Chains with their ports on the north edge
# The shared stitch brings both ends of a chain to the west edge of its
# band. The core and ring chains have their ports on the north edge, beside
# core_clk, so they are ordered again: down along the west half of their
# flops and back up along the east half.
proc north_snake {flops band_height upward} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set band [expr {int($y / $band_height)}]
    if {!$upward} {
      set band [expr {-$band}]
    }
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $flop]
  }
  set order [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap entry $order { lindex $entry 2 }]
}

set die [$block getDieArea]
set band_height [dbu 5.0]
foreach pair $::env(SCAN_CHAINS) {
  set index [lindex [split $pair :] 1]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {[[$scan_in getBBox] yMax] < [$die yMax]} {
    continue
  }

  # The chain's flops, followed from scan_in
  set flops {}
  set net [$scan_in getNet]
  while {$net != "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] == "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next == "NULL"} {
      break
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }

  set middle [lindex [lsort -integer [lmap flop $flops { lindex [$flop getLocation] 0 }]] [expr {[llength $flops] / 2}]]
  set west {}
  set east {}
  foreach flop $flops {
    if {[lindex [$flop getLocation] 0] < $middle} {
      lappend west $flop
    } else {
      lappend east $flop
    }
  }
  set order [concat [north_snake $west $band_height 0] [north_snake $east $band_height 1]]

  # The same rule for the last flop as in the shared stitch, with scan_out
  # taken off the old last flop first
  $scan_out disconnect
  for {set position [expr {[llength $order] - 1}]} {$position >= 0} {incr position -1} {
    set flop [lindex $order $position]
    set net [[$flop findITerm QN] getNet]
    if {![scan_matches SCAN_NOT_LAST [$flop getName]] && [llength [$net getBTerms]] == 0} {
      set order [concat [lreplace $order $position $position] [list $flop]]
      break
    }
  }

  set net [$scan_in getNet]
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [scan_net_of $block [$flop findITerm QN]]
  }
  $scan_out connect $net
  utl::info FLW 981 "chain $index ordered from the north edge: first [[lindex $order 0] getName], last [[lindex $order end] getName]"
}

source [file join [file dirname [info script]] spare_cells.tcl]
