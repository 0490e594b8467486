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
proc bank_leads {plans lane} {
  set leads {}
  foreach plan $plans {
    lassign $plan gate macro_pin registers
    regexp {^u_bank(\d+)\.} [$gate getName] -> bank
    if {$bank / 4 == $lane} {
      lappend leads [expr {[mean_arrival $registers slow] - [pin_arrival $macro_pin slow]}]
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

# A full stage is a BUFx4 of about 25 ps, and where that would pass the aim
# a short stage, a BUFx12f of about 12 ps, is tried
set stages {BUFx4_ASAP7_75t_L 25.0 BUFx12f_ASAP7_75t_L 12.0}
set stage_delay 25.0
foreach lane {0 1 2 3} {
  while {$offset - [bank_leads $plans $lane] >= 5.0} {
    lassign [dict get [stripe_arrivals $core_registers] $lane] low high late
    set chosen ""
    foreach {master delay} $stages {
      if {$late + 1.05 * $delay <= $::env(CLOCK_INSERTION_AIM)} {
        set chosen $master
        break
      }
    }
    if {$chosen == ""} {
      break
    }
    delay_tap $lane $chosen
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

# Pad buffers ahead of each gate trim what the taps left over. A pad is
# about 20 ps at SS, so one that takes the lead further from the offset than
# it was is taken out again.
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
  while {$early - $offset >= 5.0} {
    set pad [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $clock_pin \
      -location [list [um $x] [um $y]] -buffer_name bank_clock_pad -net_name bank_clock_padded]
    set_dont_touch $pad
    estimate_parasitics -placement
    set padded [expr {[mean_arrival $registers slow] - [pin_arrival $macro_pin slow]}]
    if {abs($padded - $offset) >= abs($early - $offset)} {
      remove_pad [get_full_name $pad]
      estimate_parasitics -placement
      break
    }
    set early $padded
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

# Setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
