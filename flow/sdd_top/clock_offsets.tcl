# Bank clocks early by the scheduled offset, the partitions' clock pins, then
# timing repair

source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] clock_arrivals.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set offset $::env(BANK_OFFSET)

# Bank clock gates, off the tree since clock_trunk.tcl
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^u_bank\d+\.u_(write|read)_gate\.} [$inst getName]] && [[$inst findITerm CLK] getNet] == "NULL"} {
    lappend gates $inst
  }
}
if {[llength $gates] != 32} {
  utl::error FLW 984 "expected 32 bank clock gates off the tree, found [llength $gates]"
}

# Bank clocks
# The macro pins must lead the registers that drive their inputs by the
# offset. The bank clock buffers hang on the trunk's centre node, one stage
# ahead of the pair nodes that the registers' taps hang on, and that stage
# and the taps give most of the offset. Each lane has a buffer for its
# banks in each column, among their four gates, so that the centre node
# drives the long wires to the outer lanes on M6 and M7 and each buffer
# only a short star. A tap is delayed where a lane's banks lead by too
# little, within the insertion aim, and a gate is padded where its bank
# leads by too much.
set centre [$block findInst core_clk_centre]
set centre_net [[$centre findITerm Y] getNet]
lassign [$centre getLocation] centre_x centre_y
set plans {}
foreach lane {0 1 2 3} {
  foreach side {west east} {
    set side_gates {}
    set xs {}
    set ys {}
    foreach gate $gates {
      regexp {^u_bank(\d+)\.} [$gate getName] -> bank
      lassign [$gate getLocation] x y
      if {$bank / 4 == $lane && ($x < $centre_x) == ($side == "west")} {
        lappend side_gates $gate
        lappend xs $x
        lappend ys $y
        set macro_pin [bank_macro_pin $gate]
        lappend plans [list $gate $macro_pin [bank_input_registers $macro_pin]]
      }
    }
    if {[llength $side_gates] != 4} {
      utl::error FLW 996 "expected 4 bank clock gates of lane $lane on the $side side, found [llength $side_gates]"
    }

    set name bank_clock_${lane}_$side
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] $name]
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / 4}] [expr {[tcl::mathop::+ {*}$ys] / 4}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $centre_net
    set bank_net [odb::dbNet_create $block ${name}_output]
    $bank_net setSigType CLOCK
    [$buffer findITerm Y] connect $bank_net
    foreach gate $side_gates {
      [$gate findITerm CLK] connect $bank_net
    }
    set_dont_touch [get_cells $name]
  }
}
global_connect
estimate_parasitics -placement

# Lanes whose banks still lead by too little have their stripe's tap
# delayed, which moves the input registers later. A stage adds about 25 ps,
# and is added only while the stripe's latest register stays within
# CLOCK_INSERTION_AIM (ps at the slow corner), which leaves room for what
# routing adds. The earliest stripes are then delayed towards the latest
# until core_clk is within CLOCK_SKEW_AIM.
proc bank_leads {plans lane {scene slow}} {
  set leads {}
  foreach plan $plans {
    lassign $plan gate macro_pin registers
    regexp {^u_bank(\d+)\.} [$gate getName] -> bank
    if {$bank / 4 == $lane} {
      lappend leads [expr {[mean_arrival $registers $scene] - [pin_arrival $macro_pin $scene]}]
    }
  }
  return [tcl::mathfunc::min {*}$leads]
}

set core_registers [dict create 0 {} 1 {} 2 {} 3 {}]
foreach pin [clock_registers core_clk] {
  set inst [$block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
  dict lappend core_registers [stripe_of [lindex [$inst getLocation] 1]] $pin
}

# Earliest and latest arrival midway, and latest late arrival, by stripe
proc stripe_arrivals {core_registers} {
  set arrivals [dict create]
  dict for {stripe pins} $core_registers {
    set middle {}
    set late {}
    foreach pin $pins {
      lassign [pin_arrivals $pin slow] early arrival
      lappend middle [expr {($early + $arrival) / 2.0}]
      lappend late $arrival
    }
    dict set arrivals $stripe [list [tcl::mathfunc::min {*}$middle] [tcl::mathfunc::max {*}$middle] \
      [tcl::mathfunc::max {*}$late]]
  }
  return $arrivals
}

set ::tap_delays [dict create 0 {0 0.0} 1 {0 0.0} 2 {0 0.0} 3 {0 0.0}]
proc delay_tap {stripe master} {
  set block [ord::get_db_block]
  set tap [$block findInst core_clk_tap_$stripe]
  lassign [$tap getLocation] x y
  lassign [dict get $::tap_delays $stripe] stages added
  set before [pin_arrival core_clk_tap_$stripe/A slow]

  set name core_clk_tap_delay_${stripe}_$stages
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $stage setLocation [expr {$x - [dbu 2.0]}] $y
  $stage setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block ${name}_output]
  $delayed setSigType CLOCK
  set input [[$tap findITerm A] getNet]
  unset_dont_touch [get_cells core_clk_tap_$stripe]
  [$tap findITerm A] connect $delayed
  set_dont_touch [get_cells core_clk_tap_$stripe]
  [$stage findITerm A] connect $input
  [$stage findITerm Y] connect $delayed
  set_dont_touch [get_cells $name]
  global_connect
  estimate_parasitics -placement
  dict set ::tap_delays $stripe [list [incr stages] [expr {$added + [pin_arrival core_clk_tap_$stripe/A slow] - $before}]]
}

# The last stage of a tap, taken out again
proc undelay_tap {stripe} {
  set block [ord::get_db_block]
  lassign [dict get $::tap_delays $stripe] stages added
  set name core_clk_tap_delay_${stripe}_[expr {$stages - 1}]
  set stage [$block findInst $name]
  set tap [$block findInst core_clk_tap_$stripe]
  set before [pin_arrival core_clk_tap_$stripe/A slow]
  set input [[$stage findITerm A] getNet]
  set delayed [[$stage findITerm Y] getNet]
  unset_dont_touch [get_cells [list core_clk_tap_$stripe $name]]
  [$tap findITerm A] connect $input
  set_dont_touch [get_cells core_clk_tap_$stripe]
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $delayed
  estimate_parasitics -placement
  dict set ::tap_delays $stripe [list [expr {$stages - 1}] [expr {$added + [pin_arrival core_clk_tap_$stripe/A slow] - $before}]]
}

# A full stage is a BUFx4 of about 25 ps, and where that passes the aim a
# short stage, a BUFx12f of about 12 ps. A stage is measured once it is in,
# and taken out again if the stripe's latest register passes the aim.
set stages {BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set stage_delay 25.0
foreach lane {0 1 2 3} {
  while {$offset - [bank_leads $plans $lane] >= 5.0} {
    set added 0
    foreach master $stages {
      delay_tap $lane $master
      lassign [dict get [stripe_arrivals $core_registers] $lane] low high late
      if {$late <= $::env(CLOCK_INSERTION_AIM)} {
        set added 1
        break
      }
      undelay_tap $lane
    }
    if {!$added} {
      break
    }
  }
}

while 1 {
  set arrivals [stripe_arrivals $core_registers]
  set latest [tcl::mathfunc::max {*}[lmap {stripe range} $arrivals { lindex $range 1 }]]
  set earliest ""
  dict for {stripe range} $arrivals {
    if {$earliest == "" || [lindex $range 0] < [lindex [dict get $arrivals $earliest] 0]} {
      set earliest $stripe
    }
  }
  lassign [dict get $arrivals $earliest] low high late
  if {$latest - $low <= $::env(CLOCK_SKEW_AIM) || $high + $stage_delay > $latest} {
    break
  }
  delay_tap $earliest BUFx4_ASAP7_75t_L
}
dict for {stripe delay} $::tap_delays {
  utl::info FLW 993 [format "tap of stripe %d delayed by %.1f ps in %d stages" $stripe [lindex $delay 1] [lindex $delay 0]]
}

# Arrivals down the trunk, for the record
foreach name {core_clk_head core_clk_spine core_clk_centre core_clk_pair_south core_clk_pair_north \
  core_clk_tap_0 core_clk_tap_1 core_clk_tap_2 core_clk_tap_3 bank_clock_0_west bank_clock_0_east \
  bank_clock_1_west bank_clock_1_east bank_clock_2_west bank_clock_2_east bank_clock_3_west bank_clock_3_east} {
  utl::info FLW 995 [format "%s output at %.1f ps slow, %.1f ps fast" $name [pin_arrival $name/Y slow] [pin_arrival $name/Y fast]]
}

# Centre node
# A feed (below) takes a far lane's bank wire off the spine net, which makes
# the centre node and every register behind it earlier once routed: in a
# trial build core_clk's insertion at SS fell from 343.0 to 321.0 ps, while
# the placement estimate, which sees little of the spine wire's delay, kept
# the latest register at the aim. The centre node is therefore delayed as a
# whole by the stages in CLOCK_CENTRE_STAGES, ahead of the bank buffers'
# moves, so that every register comes later and every bank pin gains that
# much lead over the clock's registers at both corners. A BUFx4 stage took
# the routed insertion to 351.4 ps; a BUFx4f stage left 337.9 ps.
proc delay_centre {master index} {
  set block [ord::get_db_block]
  set centre [$block findInst core_clk_centre]
  lassign [$centre getLocation] x y
  set name core_clk_centre_delay_$index
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $stage setLocation [expr {$x - [dbu 2.0]}] [expr {$y + $index * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  $stage setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block ${name}_output]
  $delayed setSigType CLOCK
  set input [[$centre findITerm A] getNet]
  unset_dont_touch [get_cells core_clk_centre]
  [$centre findITerm A] connect $delayed
  set_dont_touch [get_cells core_clk_centre]
  [$stage findITerm A] connect $input
  [$stage findITerm Y] connect $delayed
  set_dont_touch [get_cells $name]
  global_connect
  estimate_parasitics -placement
  return $stage
}
set centre_stages 0
foreach master $::env(CLOCK_CENTRE_STAGES) {
  delay_centre $master $centre_stages
  incr centre_stages
}
utl::info FLW 979 [format "centre node behind %d delay stages, output at %.1f ps slow and %.1f ps fast" \
  $centre_stages [pin_arrival core_clk_centre/Y slow] [pin_arrival core_clk_centre/Y fast]]

# Lanes whose banks lead by too little
# The centre node's wires to the outer lanes' bank buffers are the longest,
# so those banks lead by least, and their taps cannot be delayed further
# within the insertion aim. Such a lane's bank buffers take the spine
# repeater's output instead, one trunk stage ahead of the centre node,
# and the lead is brought back near the offset. A wire is as slow at FF as
# at SS, while cells speed up, so the long wire from the spine to a far lane
# leaves its banks less lead at FF than a near lane's. A lane within
# BANK_SPINE_REACH of the spine repeater is trimmed by LVT delay stages
# beside its bank buffers until its lead at FF is down to the far lanes',
# as each macro's skew to its registers asks. A far lane is trimmed by the
# pads below alone: stages beside its buffers or spread along its wire, or
# repeaters on the shared spine wire, left it less lead at FF still. A lane
# beyond BANK_FEED_REACH gets a feed of its own instead, and no pads.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spine_net [[[$block findInst core_clk_spine] findITerm Y] getNet]

# The spine net's wire is shared with the centre node, and its branch to a
# far lane is a long RC line as slow at FF as at SS: about 66 ps of lane 0's
# bank clock path at FF in run 16, against 19 ps for the spine repeater. A
# feed of its own starts beside the spine repeater, from that repeater's
# input, and a repeater every BANK_FEED_SPAN turns the wire's delay into cell
# delay, which speeds up at FF with the registers' trunk.
proc bank_clock_feed {lane x y} {
  set block [ord::get_db_block]
  set spine [$block findInst core_clk_spine]
  set net [[$spine findITerm A] getNet]
  lassign [$spine getLocation] spine_x spine_y
  set length [expr {abs($x - $spine_x) + abs($y - $spine_y)}]
  set count [expr {int(ceil(double($length) / [dbu $::env(BANK_FEED_SPAN)]))}]
  for {set index 0} {$index < $count} {incr index} {
    set name bank_clock_${lane}_feed_$index
    set stage [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] $name]
    set stage_x [expr {$spine_x + [dbu 3.0] + ($x - $spine_x) * $index / $count}]
    set stage_y [expr {$spine_y + ($y - $spine_y) * $index / $count}]
    $stage setLocation $stage_x $stage_y
    $stage setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_output]
    $output setSigType CLOCK
    [$stage findITerm A] connect $net
    [$stage findITerm Y] connect $output
    set_dont_touch [get_cells $name]
    set net $output
  }
  global_connect
  utl::info FLW 977 [format "lane %d bank clocks fed from the spine repeater's input through %d stages over %.1f um" \
    $lane $count [um $length]]
  return $net
}
set short_lanes {}
foreach lane {0 1 2 3} {
  if {$offset - [bank_leads $plans $lane] >= 5.0} {
    lappend short_lanes $lane
  }
}
# Every short lane takes its new source before any near lane is trimmed.
# Taken one lane at a time, a later lane's move off the centre node changed
# the arrivals that an earlier lane's trim had been set against: in run 19
# lane 2, already trimmed, lost 17 ps at SS on the estimate itself while
# lane 3 was moved and trimmed after it.
set fed_lanes {}
set moved {}
foreach pass {far near} {
  foreach lane $short_lanes {
    set buffers [lmap side {west east} { $block findInst bank_clock_${lane}_$side }]
    set stage_x [expr {[tcl::mathop::+ {*}[lmap buffer $buffers { lindex [$buffer getLocation] 0 }]] / 2}]
    set stage_y [expr {[tcl::mathop::+ {*}[lmap buffer $buffers { lindex [$buffer getLocation] 1 }]] / 2}]
    lassign [[$block findInst core_clk_spine] getLocation] spine_x spine_y
    set near [expr {abs($stage_x - $spine_x) + abs($stage_y - $spine_y) <= [dbu $::env(BANK_SPINE_REACH)]}]
    if {($pass == "near") != $near} {
      continue
    }
    # A lane beyond BANK_FEED_REACH gets a feed of its own beside the spine
    # repeater, from that repeater's input, with repeaters along its wire
    set source $spine_net
    if {!$near && abs($stage_x - $spine_x) + abs($stage_y - $spine_y) > [dbu $::env(BANK_FEED_REACH)]} {
      set source [bank_clock_feed $lane $stage_x $stage_y]
      lappend fed_lanes $lane
    }
    foreach buffer $buffers {
      unset_dont_touch [get_cells [$buffer getName]]
      [$buffer findITerm A] connect $source
    }
    lappend moved [list $lane $near $source $buffers $stage_x $stage_y]
  }
}
estimate_parasitics -placement
set trims [dict create]
foreach entry $moved {
  lassign $entry lane near source
  dict set trims $lane [list $source 0 {}]
}

# A near lane's delay stages bring its lead at FF down to the far lanes'
# least, plus BANK_NEAR_MARGIN, while its lead at SS stays above
# BANK_OFFSET_LEAST. A near lane's first stage takes its two bank buffers
# off the spine net, which makes every register earlier and lowers the far
# lanes' lead, so the near lanes are trimmed again against the lower lead.
# What the routed wires still move is trimmed on the routed top
# (bank_clock_eco.tcl).
foreach round {first second} {
  set far_leads {}
  foreach entry $moved {
    lassign $entry lane near
    if {!$near} {
      lappend far_leads [bank_leads $plans $lane fast]
    }
  }
  foreach entry $moved {
    lassign $entry lane near - buffers stage_x stage_y
    lassign [dict get $trims $lane] source stages chain
    if {[llength $far_leads]} {
      set aim [expr {[tcl::mathfunc::min {*}$far_leads] + $::env(BANK_NEAR_MARGIN)}]
    } else {
      set aim [bank_leads $plans $lane fast]
    }
    set least $::env(BANK_OFFSET_LEAST)
    while {$near && [bank_leads $plans $lane fast] - $aim >= 5.0 && [bank_leads $plans $lane] > $least} {
      set before [bank_leads $plans $lane fast]
      set best ""
      foreach master {BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
        set name bank_clock_${lane}_delay_$stages
        set stage [odb::dbInst_create $block [$db findMaster $master] $name]
        $stage setLocation $stage_x [expr {$stage_y + $stages * $row_height}]
        $stage setPlacementStatus PLACED
        set delayed [odb::dbNet_create $block ${name}_output]
        $delayed setSigType CLOCK
        [$stage findITerm A] connect $source
        [$stage findITerm Y] connect $delayed
        foreach buffer $buffers {
          [$buffer findITerm A] connect $delayed
        }
        global_connect
        estimate_parasitics -placement
        set lead [bank_leads $plans $lane fast]
        if {[bank_leads $plans $lane] >= $least && abs($lead - $aim) < abs($before - $aim) &&
            ($best == "" || abs($lead - $aim) < abs([lindex $best 1] - $aim))} {
          set best [list $master $lead]
        }
        foreach buffer $buffers {
          [$buffer findITerm A] connect $source
        }
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $delayed
      }
      if {$best == ""} {
        break
      }
      set name bank_clock_${lane}_delay_$stages
      set stage [odb::dbInst_create $block [$db findMaster [lindex $best 0]] $name]
      $stage setLocation $stage_x [expr {$stage_y + $stages * $row_height}]
      $stage setPlacementStatus PLACED
      lappend chain $stage
      set delayed [odb::dbNet_create $block ${name}_output]
      $delayed setSigType CLOCK
      [$stage findITerm A] connect $source
      [$stage findITerm Y] connect $delayed
      foreach buffer $buffers {
        [$buffer findITerm A] connect $delayed
      }
      global_connect
      estimate_parasitics -placement
      set source $delayed
      incr stages
    }
    dict set trims $lane [list $source $stages $chain]
  }
}

foreach entry $moved {
  lassign $entry lane near - buffers
  lassign [dict get $trims $lane] source stages chain
  foreach inst [concat $buffers $chain] {
    set_dont_touch [get_cells [$inst getName]]
  }
  utl::info FLW 976 [format "lane %d banks behind %d delay stages, lead %.1f ps at the slow corner and %.1f ps at the fast one" \
    $lane $stages [bank_leads $plans $lane] [bank_leads $plans $lane fast]]
}

# Pad buffers ahead of each gate trim what the taps left over, while they
# bring the lead nearer the offset. The pad is a weak RVT buffer: its delay
# shrinks more from SS to FF than that of the LVT trunk, so it takes less of
# the lead at FF, where hold into the macros is judged. Stronger pads left
# lane 0's banks 5 ps less lead at FF for the same lead at SS.
set pad_masters {BUFx2_ASAP7_75t_R}
proc remove_pad {name} {
  set block [ord::get_db_block]
  set pad [$block findInst $name]
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  unset_dont_touch [get_cells $name]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] != $pad} {
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
}

set pads 0
foreach plan $plans {
  lassign $plan gate macro_pin registers
  set clock_pin [get_pins -of_objects [get_cells [$gate getName]] -filter "lib_pin_name == CLK"]
  lassign [$gate getLocation] x y
  set early [expr {[mean_arrival $registers slow] - [pin_arrival $macro_pin slow]}]
  regexp {^u_bank(\d+)\.} [$gate getName] -> bank
  while {[expr {$bank / 4}] ni $fed_lanes && $early - $offset >= 5.0} {
    set best ""
    foreach master $pad_masters {
      set pad [insert_buffer -buffer_cell $master -load_pins $clock_pin \
        -location [list [um $x] [um $y]] -buffer_name bank_clock_pad -net_name bank_clock_padded]
      estimate_parasitics -placement
      set padded [expr {[mean_arrival $registers slow] - [pin_arrival $macro_pin slow]}]
      remove_pad [get_full_name $pad]
      if {abs($padded - $offset) < abs($early - $offset) && ($best == "" || abs($padded - $offset) < [lindex $best 1])} {
        set best [list $master $padded]
      }
    }
    estimate_parasitics -placement
    if {$best == ""} {
      break
    }
    set pad [insert_buffer -buffer_cell [lindex $best 0] -load_pins $clock_pin \
      -location [list [um $x] [um $y]] -buffer_name bank_clock_pad -net_name bank_clock_padded]
    set_dont_touch $pad
    estimate_parasitics -placement
    set early [expr {[mean_arrival $registers slow] - [pin_arrival $macro_pin slow]}]
    incr pads
  }
  utl::info FLW 986 [format "%s early by %.1f ps against %d registers" $macro_pin $early [llength $registers]]
}
utl::info FLW 987 "$pads pad buffers ahead of the bank clock gates"

# Partitions' clock pins
# The tree builder times a partition by the latest register in its view,
# which would clock the top's lane registers about 120 ps after the
# partition's own port registers. The pin left the tree before it was built.
# It is joined to the port here, and the top's tree is delayed behind it
# until its registers match the pin's arrival plus the partition's earliest
# register, as the view's min_clock_tree_path gives it, with the early
# derate taken off.
foreach lane {0 1 2 3} {
  set port_net [[$block findBTerm lane_clk$lane] getNet]
  set pin [[$block findInst u_lane$lane] findITerm lane_clk]
  $pin connect $port_net
  estimate_parasitics -placement
  set slew [get_property [get_pins u_lane$lane/lane_clk] slew_max]
  set internal [expr {[view_clock_latency $::env(SDD_LANE_LIB_SLOW) lane_clk $slew min_clock_tree_path] / 0.95}]

  set registers [clock_registers lane_clk$lane]
  set port_box [[$block findBTerm lane_clk$lane] getBBox]
  set x [expr {[$port_box xMax] + [dbu 3.0]}]
  set y [$port_box yMin]
  set stages 0
  set tail $port_net
  while 1 {
    set target [expr {[pin_arrival u_lane$lane/lane_clk slow] + $internal}]
    set late [expr {$target - [mean_arrival $registers slow]}]
    if {$late < 8.0} {
      break
    }

    # A delay stage between the port and the top's tree
    set name lane_clock_delay_${lane}_$stages
    set stage [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] $name]
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block ${name}_output]
    $delayed setSigType CLOCK
    foreach iterm [$tail getITerms] {
      if {![$iterm isOutputSignal] && [$iterm getInst] != [$pin getInst]} {
        $iterm connect $delayed
      }
    }
    [$stage findITerm A] connect $tail
    [$stage findITerm Y] connect $delayed
    set_dont_touch [get_cells $name]
    set tail $delayed
    global_connect
    estimate_parasitics -placement
    incr stages
  }

  # Where the top's tree comes out later than the partition's registers, the
  # pin waits behind delay stages of its own instead
  set pin_stages 0
  set pin_net $port_net
  while {$late < -8.0} {
    set name lane_clock_pin_delay_${lane}_$pin_stages
    set stage [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] $name]
    set pin_box [$pin getBBox]
    $stage setLocation [$pin_box xMin] [expr {[$pin_box yMax] + [dbu 2.0]}]
    $stage setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block ${name}_output]
    $delayed setSigType CLOCK
    $pin connect $delayed
    [$stage findITerm A] connect $pin_net
    [$stage findITerm Y] connect $delayed
    set_dont_touch [get_cells $name]
    set pin_net $delayed
    global_connect
    estimate_parasitics -placement
    incr pin_stages
    set target [expr {[pin_arrival u_lane$lane/lane_clk slow] + $internal}]
    set late [expr {$target - [mean_arrival $registers slow]}]
  }
  utl::info FLW 988 [format "lane %d: %d delay stages ahead of the tree and %d ahead of the partition, registers %.1f ps after the partition's port registers" \
    $lane $stages $pin_stages [expr {-$late}]]
}

# Scan chains by clock leaf, now that the arrivals are known, and the
# drivers of their new hops sized
source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement
repair_design_helper

# Constraints again with the tree: port delays now count from the mean
# clock arrival. Scan enable loses its case analysis, so that the repairs
# see the shift paths too. It is held in either mode and only changes
# between shift and capture, so paths from the port itself are not repaired.
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC_FILE)
foreach port $::env(REPAIR_FREE_PORTS) {
  unset_case_analysis [get_ports $port]
  set_false_path -from [get_ports $port]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup and hold at both corners, with the data ports' buffers kept
source [file join [file dirname [info script]] port_buffers.tcl]
set port_buffers [data_port_buffers]
set_dont_touch $port_buffers
repair_timing_helper
unset_dont_touch $port_buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
