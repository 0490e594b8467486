# Spare cells for metal-only ECOs, beside the logic of each unit

# A group of spares stands at the mean place of each region's registers,
# its inputs tied low by a tie cell of its own and its outputs open. The
# kit has no two-input multiplexer, so an AOI22 with a spare inverter
# stands in for one. The logic spares are kept from the repairs. The spare
# flop is not, because a dont_touch flop stops the tree builder. It takes
# its region's clock, so that the tree reaches it and an ECO can use it as
# it stands, with its data, scan input and scan enable tied low.
set spare_masters {
  inverter INVx2_ASAP7_75t_R 3
  buffer BUFx2_ASAP7_75t_R 2
  nand2 NAND2x1_ASAP7_75t_R 3
  nor2 NOR2x1_ASAP7_75t_R 2
  xor2 XOR2x1_ASAP7_75t_R 1
  aoi21 AOI21x1_ASAP7_75t_R 1
  oai21 OAI21x1_ASAP7_75t_R 1
  aoi22 AOI22x1_ASAP7_75t_R 1
  flop SDFHx1_ASAP7_75t_R 1
}

# Regions: a name, and the registers whose mean place it takes
set spare_regions {}
set spare_clocks [dict create]
foreach lane {0 1 2 3} {
  lappend spare_regions fifo$lane "u_fifo$lane.g_row*"
  lappend spare_regions write_xbar$lane "u_wxbar$lane.word*"
  lappend spare_regions bank_inputs$lane "u_wxbar$lane.bank_* u_wxbar$lane.data_q* u_wxbar$lane.mask_q*"
  lappend spare_regions read_xbar$lane "u_rxbar$lane.*"
  dict set spare_clocks fifo$lane lane_clk$lane
}
lappend spare_regions sequencer_south "u_seq.*" sequencer_north "u_seq.*" ring_west "u_ring.*" ring_east "u_ring.*"
dict set spare_clocks ring_west ring_clk
dict set spare_clocks ring_east ring_clk

set block [ord::get_db_block]
set db [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Register places by region
set places [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  foreach {region patterns} $spare_regions {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict lappend places $region [$inst getLocation]
        break
      }
    }
  }
}

set spare_count 0
set spare_area 0.0
foreach {region patterns} $spare_regions {
  if {![dict exists $places $region]} {
    utl::error FLW 948 "no register matches the spare region $region ($patterns)"
  }
  set xs [lmap place [dict get $places $region] { lindex $place 0 }]
  set ys [lmap place [dict get $places $region] { lindex $place 1 }]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  # Two groups of one region stand apart, across its mean place
  switch -glob $region {
    *_south { set y [expr {$y - 6 * $row_height}] }
    *_north { set y [expr {$y + 6 * $row_height}] }
    *_west { set x [expr {$x - [ord::microns_to_dbu 3.0]}] }
    *_east { set x [expr {$x + [ord::microns_to_dbu 3.0]}] }
  }

  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${region}_tie]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set low [odb::dbNet_create $block spare_${region}_low]
  [$tie findITerm L] connect $low
  set kept [list spare_${region}_tie]
  incr spare_count
  set spare_area [expr {$spare_area + [[$tie getMaster] getWidth] * [[$tie getMaster] getHeight]}]

  set row 1
  foreach {kind master count} $spare_masters {
    for {set number 0} {$number < $count} {incr number} {
      set name spare_${region}_${kind}_$number
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      $inst setLocation $x [expr {$y + ($row % 4) * $row_height}]
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] == "CLK"} {
          set clock core_clk
          if {[dict exists $spare_clocks $region]} {
            set clock [dict get $spare_clocks $region]
          }
          $iterm connect [[$block findBTerm $clock] getNet]
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      if {$kind != "flop"} {
        lappend kept $name
      }
      incr row
      incr spare_count
      set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }
  }
  set_dont_touch [get_cells $kept]
  set_dont_touch [get_nets spare_${region}_low]
}
global_connect
utl::info FLW 949 [format "%d spare cells in %d regions, %.1f um2" $spare_count [expr {[llength $spare_regions] / 2}] \
  [expr {$spare_area / pow([$block getDbUnitsPerMicron], 2)}]]
