# ECO 1 on the released top: lane erasure
#
# The cells come from the out-of-context synthesis of the ECO's two new
# modules (module_cells.py tables). Their port bits are tied to the nets of
# the released database found below by register name. Every start cell keeps
# its place; the new cells are legalized around them, hung on the clock leaf
# and scan enable of their nearest register of the same clock, stitched at the
# end of their domain's scan chain, repaired, routed incrementally and filled.

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(ECO_OUT_DIR)
file mkdir $out

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Start cells, their masters and places. They stay locked where they are
# until the end, through every legalization and repair, and then take back
# the status they had.
set start [dict create]
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# Registers of the released design by their RTL name, which the database
# keeps ahead of the synthesis suffix ($_DFF_P_ and the like), with its
# brackets escaped
set start_registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cut [string first "\$" $name]
  if {$cut > 0} {
    dict set start_registers [string map {"\\\[" "\[" "\\\]" "\]"} [string range $name 0 [expr {$cut - 1}]]] $inst
  }
}

proc start_inst {name} {
  if {![dict exists $::start_registers $name]} {
    utl::error FLW 801 "the released design has no register $name"
  }
  return [dict get $::start_registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net == "NULL"} {
    utl::error FLW 802 "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The true value of a register, whose scan flop has an inverted output only:
# an inverter that already hangs on its QN, or a new one beside it
set adapters 0
proc register_value {name} {
  set register [start_inst $name]
  set inverted [pin_net $register QN]
  foreach iterm [$inverted getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INVx* [[$inst getMaster] getName]]} {
      return [pin_net $inst Y]
    }
  }
  set name "eco1_value_$::adapters"
  incr ::adapters
  lappend ::added $name
  set inverter [odb::dbInst_create $::block [$::db findMaster INVx2_ASAP7_75t_R] $name]
  [$inverter findITerm A] connect $inverted
  set value [odb::dbNet_create $::block "${name}_output"]
  [$inverter findITerm Y] connect $value
  $inverter setLocation {*}[inst_xy $register]
  return $value
}

# A register's data input, cut off its old net: the old net feeds the new
# logic, and a new net from the new logic drives the pin
proc splice_data_input {register_name name} {
  set register [start_inst $register_name]
  set iterm [$register findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  set new [odb::dbNet_create $::block $name]
  $iterm connect $new
  return [list $old $new]
}

# One copy of a synthesized module under a prefix. ports maps each port bit
# to a net of the design; the module's other nets are created.
set added {}
set module_of [dict create]
proc add_module {prefix table ports} {
  set channel [open $table]
  gets $channel
  set nets [dict create]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] instance cell pin net
    set name [string map {"[" "\\[" "]" "\\]"} "$prefix.$instance"]
    set inst [$::block findInst $name]
    if {$inst == "NULL"} {
      set master [$::db findMaster $cell]
      if {$master == "NULL"} {
        utl::error FLW 803 "no cell $cell for $name"
      }
      set inst [odb::dbInst_create $::block $master $name]
      lappend ::added $name
      dict set ::module_of $name $prefix
    }
    if {[string match port:* $net]} {
      set bit [string range $net 5 end]
      if {![dict exists $ports $bit]} {
        utl::error FLW 804 "port $bit of $prefix is not tied to the design"
      }
      set target [dict get $ports $bit]
    } else {
      if {![dict exists $nets $net]} {
        dict set nets $net [odb::dbNet_create $::block "$prefix.$net"]
      }
      set target [dict get $nets $net]
    }
    [$inst findITerm $pin] connect $target
  }
  close $channel
}

set tables [dict create {*}$::env(ECO_MODULES)]
set lanes 4

# The erase register in the ring node: its accesses come from the node's
# input register, and its read value joins response bits 3:0 ahead of the
# node's output register
set ports [dict create ring_clk [pin_net [start_inst u_ring.in_valid] CLK]]
dict set ports rst_n [register_value u_ring.u_rst_sync.rst_n]
dict set ports in_valid [register_value u_ring.in_valid]
foreach bit {0 1 2 3 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31} {
  dict set ports "in_data\[$bit\]" [register_value "u_ring.in_data\[$bit\]"]
}
for {set bit 0} {$bit < 4} {incr bit} {
  lassign [splice_data_input "u_ring.ring_out_data\[$bit\]" eco1_response_$bit] old new
  dict set ports "response_in\[$bit\]" $old
  dict set ports "response_out\[$bit\]" $new
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set erase($lane) [odb::dbNet_create $block "eco1_erase_$lane"]
  dict set ports "erase\[$lane\]" $erase($lane)
}
add_module u_ring.u_erase [dict get $tables sdd_erase_register] $ports

# One lane erasure between each FIFO's read register and its write
# crossbar's word register
for {set lane 0} {$lane < $lanes} {incr lane} {
  set ports [dict create clk [pin_net [start_inst u_fifo$lane.rd_valid] CLK]]
  dict set ports rst_n [register_value u_core_rst_sync.rst_n]
  dict set ports erase $erase($lane)
  dict set ports word_valid [register_value u_fifo$lane.rd_valid]
  dict set ports word_frame_start [register_value u_fifo$lane.rd_frame_start]
  for {set bit 0} {$bit < 64} {incr bit} {
    lassign [splice_data_input "u_wxbar$lane.word\[$bit\]" eco1_word_${lane}_$bit] old new
    dict set ports "word_in\[$bit\]" $old
    dict set ports "word_out\[$bit\]" $new
  }
  add_module u_erase$lane [dict get $tables sdd_lane_erase] $ports
}
utl::info FLW 805 "[llength $added] new cells, $adapters of them inverters for registers' values"

# Scan flops for the new registers, as the flow's scan swap makes them
set registers {}
foreach name $added {
  set inst [$block findInst $name]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  lappend registers $name
}
set added [lmap name $added { $block findInst $name }]
set registers [lmap name $registers { $block findInst $name }]
utl::info FLW 806 "[llength $registers] new registers, swapped for scan flops"

# First places: each new cell at the mean of the placed cells that it
# shares a small data net with (clock, scan and fanout nets aside), in rounds,
# so that cells reached only through new cells follow; a cell that reaches
# none takes the mean place of its module's start neighbours. The erase
# levels cross from the ring to the lanes, so a module's cells do not follow
# another module's: each synchronizer stays beside the logic it feeds.
proc other_module {inst neighbour} {
  set own [dict exists $::module_of [$inst getName]]
  set other [dict exists $::module_of [$neighbour getName]]
  expr {$own && $other && [dict get $::module_of [$inst getName]] != [dict get $::module_of [$neighbour getName]]}
}

proc data_neighbours {inst placed} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] in {CLK SE SI}
        || [llength [$net getITerms]] > 8} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour != $inst && [dict exists $placed [$neighbour getName]] && ![other_module $inst $neighbour]} {
        lappend points [dict get $placed [$neighbour getName]]
      }
    }
  }
  return $points
}

proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    lassign $point px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    dict set placed [$inst getName] [inst_xy $inst]
  }
}
set anchors [dict create]
for {set round 0} {$round < 6} {incr round} {
  set found [dict create]
  foreach inst $added {
    if {[dict exists $placed [$inst getName]]} {
      continue
    }
    set points [data_neighbours $inst $placed]
    if {[llength $points]} {
      dict set found [$inst getName] [mean_point $points]
      if {$round == 0} {
        if {[dict exists $module_of [$inst getName]]} {
          dict lappend anchors [dict get $module_of [$inst getName]] {*}$points
        }
      }
    }
  }
  set placed [dict merge $placed $found]
}
foreach inst $added {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    set module [expr {[dict exists $module_of $name] ? [dict get $module_of $name] : ""}]
    if {![dict exists $anchors $module]} {
      utl::error FLW 807 "$name reaches no placed cell"
    }
    dict set placed $name [mean_point [dict get $anchors $module]]
  }
  $inst setLocation {*}[dict get $placed $name]
  $inst setPlacementStatus PLACED
}

# Clock and scan enable: each new register takes the clock leaf and the scan
# enable net of the nearest start register whose clock comes from the same
# port through buffers alone (no clock gate)
set clock_ports [dict create]
proc clock_port {net} {
  set name [$net getName]
  if {[dict exists $::clock_ports $name]} {
    return [dict get $::clock_ports $name]
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      set port [$bterm getName]
    }
  }
  if {$port == ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set input [$inst findITerm A]
        if {$input != "NULL" && [$input getNet] != "NULL"} {
          set port [clock_port [$input getNet]]
        }
      }
    }
  }
  dict set ::clock_ports $name $port
  return $port
}

set scan_registers [dict create]
set new_registers [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set clock [clock_port [pin_net $inst CLK]]
    if {$clock != ""} {
      dict lappend scan_registers $clock $inst
    }
  }
}

foreach inst $registers {
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock == "" || ![dict exists $scan_registers $clock]} {
    utl::error FLW 808 "[$inst getName] has no clock from a port"
  }
  lassign [inst_xy $inst] x y
  set best ""
  foreach other [dict get $scan_registers $clock] {
    lassign [inst_xy $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  [$inst findITerm CLK] connect [pin_net $best CLK]
  [$inst findITerm SE] connect [pin_net $best SE]
  dict lappend new_registers $clock $inst
  utl::info FLW 809 "[$inst getName] on $clock, clocked beside [$best getName]"
}

# Legal places for the new cells, with every start cell locked where it is.
# Fill makes way for them and is placed again at the end.
remove_fillers
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement

# Scan: the new registers of a clock join the end of that clock's chain,
# ahead of the buffer that drives its scan_out port, nearest first from the
# chain's old last flop. A synchronizer's first stage ends no chain.
set chains {}
set channel [open $::env(ECO_CHAINS_IN)]
while {[gets $channel line] >= 0} {
  if {[regexp {^chain (\d+) clock (\S+) flops (\d+) group (\d+) first (\S+) last (\S+)$} $line -> index clock count group first last]} {
    lappend chains [list $index $clock $count $group $first $last]
  }
}
close $channel

set report [open $::env(ECO_CHAINS_OUT) w]
foreach chain $chains {
  lassign $chain index clock count group first last
  if {![dict exists $new_registers $clock]} {
    puts $report "chain $index clock $clock flops $count group $group first $first last $last"
    continue
  }
  set old_last [$block findInst $last]
  if {$old_last == "NULL"} {
    utl::error FLW 810 "chain $index ends at $last, which the database does not hold"
  }
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer == ""} {
    utl::error FLW 811 "scan_out\[$index\] is not driven by a buffer"
  }

  # Farthest from the port's buffer first, so that the chain ends beside it
  lassign [inst_xy $buffer] x y
  set keyed {}
  foreach flop [dict get $new_registers $clock] {
    lassign [inst_xy $flop] fx fy
    lappend keyed [list [expr {abs($fx - $x) + abs($fy - $y)}] [$flop getName] $flop]
  }
  set order [lmap entry [lsort -decreasing -integer -index 0 [lsort -index 1 $keyed]] { lindex $entry 2 }]
  for {set position [expr {[llength $order] - 1}]} {$position >= 0} {incr position -1} {
    if {![string match *.u_sync.meta* [[lindex $order $position] getName]]} {
      set order [concat [lreplace $order $position $position] [list [lindex $order $position]]]
      break
    }
  }

  set net [pin_net $buffer A]
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [pin_net $flop QN]
  }
  [$buffer findITerm A] connect $net
  set count [expr {$count + [llength $order]}]
  set last [[lindex $order end] getName]
  puts $report "chain $index clock $clock flops $count group $group first $first last $last"
  utl::info FLW 812 "chain $index on $clock: [llength $order] new flops, $count in all, ending at $last"
}
close $report

# Repairs of what the change needs: slew, load and fanout of the new nets, and
# setup and hold of the new paths. Start cells and nets are left alone.
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} {
    unset_dont_touch [get_cells [$inst getName]]
  }
}
set added_names [dict create]
foreach inst $added {
  dict set added_names [$inst getName] 1
}

# Start nets that gained a data or scan load of the new cells are repaired
# too, since their slew and load are the change's; clock nets stay as built
foreach net [$block getNets] {
  set free [expr {![dict exists $start_nets [$net getName]]}]
  if {!$free} {
    foreach iterm [$net getITerms] {
      if {[dict exists $added_names [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] != "CLK"} {
        set free 1
      }
      if {[[$iterm getMTerm] getName] == "CLK"} {
        set free 0
        break
      }
    }
  }
  if {$free} {
    unset_dont_touch [get_nets [$net getName]]
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup_margin 10 -hold_margin 10
detailed_placement

unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# Incremental routing: wires of the nets whose pins changed are routed again
set rerouted 0
foreach net [$block getNets] {
  set changed [expr {![dict exists $start_nets [$net getName]]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {![dict exists $start $name] || [dict get $start $name] != [list [[[$iterm getInst] getMaster] getName] [[$iterm getInst] getLocation]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && ![$net isSpecial] && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {$changed && ![$net isSpecial]} {
    incr rerouted
  }
}
utl::info FLW 813 "$rerouted nets routed again"
global_route -end_incremental
detailed_route -output_drc $out/eco1_route_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
dict for {name status} $start_status {
  set inst [$block findInst $name]
  if {$inst != "NULL"} {
    $inst setPlacementStatus $status
  }
}
global_connect
check_placement -verbose

# Figures of the change
set moved 0
set resized 0
set removed 0
dict for {name record} $start {
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    if {![string match FILLER_* $name]} {
      incr removed
    }
    continue
  }
  lassign $record master location
  if {$location != [$inst getLocation] && ![string match FILLER_* $name]} {
    incr moved
    utl::warn FLW 815 "$name moved from $location to [$inst getLocation]"
  }
  if {$master != [[$inst getMaster] getName] && ![string match FILLER_* $name]} {
    incr resized
  }
}
set new_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]] && ![string match FILLER_* [$inst getName]]} {
    incr new_cells
  }
}
set figures [open $out/eco1_figures.txt w]
puts $figures "cells_added $new_cells"
puts $figures "cells_moved $moved"
puts $figures "cells_removed $removed"
puts $figures "cells_resized $resized"
puts $figures "nets_rerouted $rerouted"
close $figures
utl::info FLW 814 "$new_cells cells added, $moved moved, $removed removed, $resized resized, $rerouted nets routed again"

# Timing on the extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/eco1_extracted.spef
read_spef $out/eco1_extracted.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -through [get_pins -of_objects [get_cells {u_erase* u_ring.u_erase.*}]] -digits 1 \
  -format full_clock_expanded > $out/eco1_setup.rpt
report_checks -path_delay min -through [get_pins -of_objects [get_cells {u_erase* u_ring.u_erase.*}]] -digits 1 \
  -format full_clock_expanded > $out/eco1_hold.rpt

write_db $::env(ECO_OUT)
