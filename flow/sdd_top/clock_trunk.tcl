# Core clock trunk down the spine with a tap for each stripe, ahead of the
# tree builder

source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] .. common clock_wires.tcl]
source [file join [file dirname [info script]] clock_arrivals.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set lanes [lane_partitions]
lassign [keepout_box] keepout_x keepout_y

# Bank clock gates
# The builder would balance each bank clock with the registers, so the gates
# leave core_clk here and are hung on the trunk once the tree stands, early
# by the bank offset (clock_offsets.tcl). Each gate drives a macro clock pin
# of 25 fF, which gives an ICGx1 a slew of almost 400 ps at the slow corner,
# so the gates are sized up to ICGx8DC.
set core_net [[$block findBTerm core_clk] getNet]
set gate_cell [$db findMaster ICGx8DC_ASAP7_75t_L]
set bank_gates 0
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {[regexp {^u_bank\d+\.u_(write|read)_gate\.} [$inst getName]]} {
    $iterm disconnect
    $inst swapMaster $gate_cell
    incr bank_gates
  }
}
if {$bank_gates != 32} {
  utl::error FLW 982 "expected 32 bank clock gates on core_clk, found $bank_gates"
}

# FIFO row gates
# Each FIFO row's 65 flops hang on a gate of their own. Behind an ICGx1 the
# tree builder drew up to three buffer levels, which clocked some rows about
# 40 ps after others at FF and after the partition's output registers that
# feed them, so those outputs needed hold cells. A stronger gate drives its
# row with fewer levels.
set row_gate_cell [$db findMaster ICGx4_ASAP7_75t_R]
set row_gates 0
foreach inst [$block getInsts] {
  if {[string match {u_fifo[0-3].g_row*.u_gate.u_icg} [$inst getName]]} {
    $inst swapMaster $row_gate_cell
    incr row_gates
  }
}
if {$row_gates != 32} {
  utl::error FLW 978 "expected 32 FIFO row gates, found $row_gates"
}

# Partitions' clock pins
# The builder would time a partition by the latest register in its view.
# The pins leave their lane clocks here and are joined again after the tree
# is built (clock_offsets.tcl).
dict for {lane inst} $lanes {
  [$inst findITerm lane_clk] disconnect
}

# Registers by stripe, except that the registers in front of a bank's inputs
# join the tap of the bank's own lane wherever they stand, so that every
# macro sees its input registers on one tap
set bank_registers [dict create]
dict for {bank inst} [sram_banks] {
  foreach clock {wclk rclk} {
    foreach pin [bank_input_registers [$inst getName]/$clock] {
      dict set bank_registers [lindex [split $pin /] 0] [expr {$bank / 4}]
    }
  }
}
set sinks [dict create 0 {} 1 {} 2 {} 3 {}]
set moved 0
foreach iterm [$core_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set stripe [stripe_of [lindex [$inst getLocation] 1]]
  if {[dict exists $bank_registers [$inst getName]]} {
    set lane [dict get $bank_registers [$inst getName]]
    if {$lane != $stripe} {
      incr moved
    }
    set stripe $lane
  }
  dict lappend sinks $stripe $iterm
}
utl::info FLW 994 "[dict size $bank_registers] bank input registers on their lane's tap, $moved of them outside its stripe"

# Spine: the middle of the band between the bank columns
set columns {}
dict for {bank inst} [sram_banks] {
  lappend columns [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}
set columns [lsort -integer -unique $columns]
set spine_x [expr {([lindex $columns 1] + [lindex $columns 2]) / 2}]

# Each tap stands at the mean height of its sinks, below the keep-out
set ceiling [expr {$keepout_y - [dbu 4.0]}]
set tap_y [dict create]
foreach stripe {0 1 2 3} {
  set ys [lmap iterm [dict get $sinks $stripe] { lindex [[$iterm getInst] getLocation] 1 }]
  dict set tap_y $stripe [expr {min([tcl::mathop::+ {*}$ys] / [llength $ys], $ceiling)}]
}

# Trunk cells
# A head buffer under the port drives, through a repeater, a centre node
# halfway down the spine, which drives a node for each pair of stripes, and each pair node drives its
# two stripes' taps. Every tap stands behind the same four cells, and the
# wires from the centre node to the taps are of about one length. The bank
# clocks hang on the centre node (clock_offsets.tcl). The trunk is low-Vt,
# like the builder's own clock buffers.
set trunk_cell [$db findMaster BUFx16f_ASAP7_75t_L]
set tap_cell [$db findMaster BUFx12f_ASAP7_75t_L]

proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_output]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

set port_box [[$block findBTerm core_clk] getBBox]
set head_x [expr {[$port_box xMin] - [dbu 2.0]}]
set head_y [expr {[$port_box yMin] - [dbu 4.0]}]
set head [trunk_buffer core_clk_head $trunk_cell $head_x $head_y $core_net]

set pair_y [dict create]
dict set pair_y south [expr {([dict get $tap_y 0] + [dict get $tap_y 1]) / 2}]
dict set pair_y north [expr {([dict get $tap_y 2] + [dict get $tap_y 3]) / 2}]
set centre_y [expr {([dict get $pair_y south] + [dict get $pair_y north]) / 2}]

# The run from the head to the centre node is about 200 um, too long for one
# wire, so a repeater on the spine halves it. It is shared by every tap.
set spine_run [expr {abs($spine_x - $head_x) + $head_y - $centre_y}]
set repeater_y [expr {$head_y - ($spine_run / 2 - abs($spine_x - $head_x))}]
set spine [trunk_buffer core_clk_spine $trunk_cell $spine_x $repeater_y $head]
set centre [trunk_buffer core_clk_centre $trunk_cell $spine_x $centre_y $spine]

foreach {pair stripes} {south {0 1} north {2 3}} {
  set node [trunk_buffer core_clk_pair_$pair $trunk_cell $spine_x [dict get $pair_y $pair] $centre]
  foreach stripe $stripes {
    set y [dict get $tap_y $stripe]
    set tap [trunk_buffer core_clk_tap_$stripe $tap_cell [expr {$spine_x + [dbu 2.0]}] $y $node]
    foreach iterm [dict get $sinks $stripe] {
      $iterm connect $tap
    }
    utl::info FLW 983 [format "stripe %d: %d sinks on tap at y %.1f um, below the %s pair node" \
      $stripe [llength [dict get $sinks $stripe]] [um $y] $pair]
  }
}
global_connect
set_dont_touch [get_cells {core_clk_head core_clk_spine core_clk_centre core_clk_pair_* core_clk_tap_*}]

# The trunk is routed on M6 and M7, the layers with the least resistance
# below the grid.
set_net_routing -layers M6-M7 [get_nets {core_clk_head_output core_clk_spine_output core_clk_centre_output \
  core_clk_pair_*_output}]
