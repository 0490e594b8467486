# Bank clock lead trimmed again on the routed top, judged on extracted wires

source [file join [file dirname [info script]] clock_arrivals.tcl]

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(BANK_ECO_IN)

set ::clock_tree_built 1
read_sdc $::env(BANK_ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set out $::env(BANK_ECO_DIR)
set block [ord::get_db_block]
set db [ord::get_db]

# Each corner reads its own copy of the extraction, since one read for both
# left fast-corner hold a few ps off
proc extract {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(BANK_ECO_SPEF)
  read_parasitics
}

proc read_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(BANK_ECO_SPEF)
  }
}

# Sinks
# The core clock's registers and the 32 macro clock pins, with each pin's
# input registers, as the own offsets check takes them
set registers [clock_registers core_clk]
set register_set [dict create]
foreach pin $registers {
  dict set register_set $pin 1
}
set bank_pins {}
set bank_inputs [dict create]
foreach macro [lsort -dictionary [lmap cell [get_cells -hierarchical u_bank*.u_ram] { get_full_name $cell }]] {
  foreach clock {wclk rclk} {
    set pin $macro/$clock
    lappend bank_pins $pin
    dict set bank_inputs $pin [lmap register [bank_input_registers $pin] {
      expr {[dict exists $register_set $register] ? $register : [continue]}
    }]
  }
}
if {[llength $bank_pins] != 32} {
  utl::error FLW 850 "expected 32 bank clock pins, found [llength $bank_pins]"
}

proc lane_of {pin} {
  regexp {^u_bank(\d+)\.} $pin -> bank
  return [expr {$bank / 4}]
}

# Timer's early and late rising arrival
proc timer_arrivals {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 851 "no rising core_clk arrival at [get_full_name $pin] ($scene)"
  }
  return [list $early $late]
}

# Driver output pins of a sink's clock path from the port down
set ::paths [dict create]
proc driver_path {pin} {
  set driver {}
  foreach candidate [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]]] {
    if {[get_property $candidate direction] == "output"} {
      set driver $candidate
    }
  }
  if {$driver == {}} {
    return {}
  }
  set name [get_full_name $driver]
  if {![dict exists $::paths $name]} {
    set inst [$driver instance]
    if {[get_property $inst is_clock_gate]} {
      set input [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
    } else {
      set input [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
    }
    dict set ::paths $name [concat [driver_path [get_full_name $input]] [list $name]]
  }
  return [dict get $::paths $name]
}

proc common_pin {first second} {
  set common {}
  foreach one $first other $second {
    if {$one != $other} {
      break
    }
    set common $one
  }
  return $common
}

# Registers' arrivals, which the bank feed does not move, measured once a pass
proc register_arrivals {} {
  set ::register_early [dict create]
  set ::register_middle [dict create slow {} fast {}]
  set ::register_late_slow {}
  foreach pin $::registers {
    foreach scene {slow fast} {
      lassign [timer_arrivals $pin $scene] early late
      dict set ::register_early $scene $pin $early
      dict set ::register_middle $scene $pin [expr {($early + $late) / 2.0}]
      if {$scene == "slow"} {
        lappend ::register_late_slow $late
      }
    }
  }
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Figures of the bank clocks, as the own offsets check measures them: each
# pin's lead at FF is the mean over the core clock's registers of their early
# arrival less the pin's late one, plus the late less the early arrival at the
# two paths' last common pin
proc bank_figures {} {
  set ::paths [dict create]
  set figures [dict create]
  set register_paths [dict create]
  foreach pin $::registers {
    dict set register_paths $pin [driver_path $pin]
  }
  set common_credit [dict create]
  foreach scene {slow fast} {
    set middles {}
    foreach pin $::bank_pins {
      lassign [timer_arrivals $pin $scene] early late
      dict set figures $scene $pin [list $early $late [expr {($early + $late) / 2.0}]]
      lappend middles [expr {($early + $late) / 2.0}]
    }
    set register_mean [mean [dict values [dict get $::register_middle $scene]]]
    dict set figures ${scene}_group [expr {$register_mean - [mean $middles]}]
    dict set figures ${scene}_register_mean $register_mean
  }

  # Lead at FF from the common pin
  foreach pin $::bank_pins {
    set bank_path [driver_path $pin]
    set late [lindex [dict get $figures fast $pin] 1]
    set total 0.0
    foreach register $::registers {
      set common [common_pin $bank_path [dict get $register_paths $register]]
      set credit 0.0
      if {$common != {}} {
        if {![dict exists $common_credit $common]} {
          lassign [timer_arrivals $common fast] common_early common_late
          dict set common_credit $common [expr {$common_late - $common_early}]
        }
        set credit [dict get $common_credit $common]
      }
      set total [expr {$total + [dict get $::register_early fast $register] - $late + $credit}]
    }
    dict set figures lead $pin [expr {$total / [llength $::registers]}]
    dict set figures slow_lead $pin [expr {[dict get $figures slow_register_mean] - [lindex [dict get $figures slow $pin] 2]}]
  }

  # Each macro against its input registers at FF, beyond the group's offset
  set scheduled [dict get $figures fast_group]
  foreach pin $::bank_pins {
    set macro [lindex [split $pin /] 0]
    set middle [lindex [dict get $figures fast $pin] 2]
    foreach register [dict get $::bank_inputs $pin] {
      set gap [expr {abs([dict get $::register_middle fast $register] - $middle - $scheduled)}]
      if {![dict exists $figures skew $macro] || $gap > [lindex [dict get $figures skew $macro] 0]} {
        dict set figures skew $macro [list $gap $register]
      }
    }
  }
  return $figures
}

proc least_lead {figures lane} {
  set leads {}
  dict for {pin lead} [dict get $figures lead] {
    if {[lane_of $pin] == $lane} {
      lappend leads $lead
    }
  }
  return [tcl::mathfunc::min {*}$leads]
}

# Worst hold slack into the macros' inputs at FF, and worst setup and hold
proc slacks {} {
  set inputs [get_pins -quiet [lmap pin $::bank_pins { string cat [lindex [split $pin /] 0] /*_in* }]]
  set ends [find_timing_paths -path_delay min -scenes fast -to $inputs -group_path_count 1]
  set bank_hold [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
  with_output_to_variable setup { report_worst_slack -max -digits 2 }
  with_output_to_variable hold { report_worst_slack -min -digits 2 }
  list $bank_hold [lindex $setup end] [lindex $hold end]
}

# The exit check's items, each with its value, its bound and its verdict
proc exit_items {figures} {
  set items {}
  foreach pin $::bank_pins {
    set lead [dict get $figures lead $pin]
    lappend items [list "$pin lead at FF" $lead ">= $::env(BANK_LEAD_LEAST)" [expr {$lead >= $::env(BANK_LEAD_LEAST)}]]
  }
  dict for {macro worst} [dict get $figures skew] {
    lassign $worst gap register
    lappend items [list "$macro skew to its input registers at FF (worst $register)" $gap \
      "<= $::env(BANK_MACRO_SKEW)" [expr {$gap <= $::env(BANK_MACRO_SKEW)}]]
  }
  set group [dict get $figures slow_group]
  lassign $::env(BANK_GROUP_SLOW) low high
  lappend items [list "bank group lead at SS" $group "$low to $high" [expr {$group >= $low && $group <= $high}]]
  set most [tcl::mathfunc::max {*}[dict values [dict get $figures slow_lead]]]
  lappend items [list "most lead of a bank pin at SS" $most "<= $::env(BANK_PIN_SLOW_MOST)" \
    [expr {$most <= $::env(BANK_PIN_SLOW_MOST)}]]
  set late_slow $::register_late_slow
  foreach pin $::bank_pins {
    lappend late_slow [lindex [dict get $figures slow $pin] 1]
  }
  set insertion [tcl::mathfunc::max {*}$late_slow]
  lappend items [list "core_clk insertion at SS" $insertion "<= $::env(CLOCK_INSERTION_MOST)" \
    [expr {$insertion <= $::env(CLOCK_INSERTION_MOST)}]]
  set middles [dict values [dict get $::register_middle slow]]
  set skew [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
  lappend items [list "core_clk skew at SS" $skew "<= $::env(CLOCK_SKEW_MOST)" [expr {$skew <= $::env(CLOCK_SKEW_MOST)}]]
  lassign [slacks] bank_hold setup hold
  lappend items [list "hold into the banks at FF" $bank_hold ">= 0" [expr {$bank_hold != "none" && $bank_hold >= 0}]]
  lappend items [list "worst setup" $setup ">= 0" [expr {$setup >= 0}]]
  lappend items [list "worst hold" $hold ">= 0" [expr {$hold >= 0}]]
  return $items
}

proc write_figures {figures path} {
  set table [open $path w]
  puts $table [join {pin lane lead_fast_ps lead_slow_ps early_fast_ps late_fast_ps} \t]
  foreach pin $::bank_pins {
    lassign [dict get $figures fast $pin] early late
    puts $table [join [list $pin [lane_of $pin] [format %.2f [dict get $figures lead $pin]] \
      [format %.2f [dict get $figures slow_lead $pin]] $early $late] \t]
  }
  close $table
}

# Trim stages of a lane
# From each of the lane's macro clock pins the clock path is followed up to
# the spine repeater's output net. The first cell below that net is the lane's
# first trim stage, which keeps its place and master, because its input net
# also feeds the centre node and the other lanes. The cells that every pin of
# the lane passes below it are the later trim stages, and a cell that drives
# one clock gate alone is a pad.
set spine_net [get_full_name [get_nets -of_objects [get_pins core_clk_spine/Y]]]
proc output_loads {cell} {
  set output [get_nets -of_objects [get_pins -of_objects [get_cells $cell] -filter "direction == output"]]
  return [get_pins -of_objects $output -filter "direction == input"]
}

proc lane_cells {lane} {
  set shared {}
  set pads {}
  set first {}
  foreach pin $::bank_pins {
    if {[lane_of $pin] != $lane} {
      continue
    }
    set cells {}
    set reached 0
    foreach driver [driver_path $pin] {
      if {$reached} {
        lappend cells [get_full_name [[get_pins $driver] instance]]
      }
      if {[get_full_name [get_nets -of_objects [get_pins $driver]]] == $::spine_net} {
        set reached 1
      }
    }
    if {!$reached || [llength $cells] < 2} {
      return {}
    }
    set first [lindex $cells 0]
    set cells [lrange $cells 1 end-1]
    if {$shared == {}} {
      set shared $cells
    } else {
      set shared [lmap cell $shared { expr {$cell in $cells ? $cell : [continue]} }]
    }
    foreach cell $cells {
      set loads [output_loads $cell]
      if {[llength $loads] == 1 && [get_property [[lindex $loads 0] instance] is_clock_gate]} {
        lappend pads $cell
      }
    }
  }
  set pads [lsort -unique $pads]

  # A shared cell that drives a clock gate or a pad is a bank buffer
  set trims {}
  foreach cell $shared {
    set drives_gate 0
    foreach load [output_loads $cell] {
      set inst [$load instance]
      if {[get_property $inst is_clock_gate] || [get_full_name $inst] in $pads} {
        set drives_gate 1
      }
    }
    if {!$drives_gate} {
      lappend trims $cell
    }
  }
  return [list $first $trims $pads]
}

# Edits
proc remove_stage {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  unset_dont_touch [get_cells $name]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] != $inst} {
      set load [$iterm getInst]
      set kept [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm connect $input
      $load setDoNotTouch $kept
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return [list [$input getName]]
}

proc swap_stage {name master} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch 1
  return [lmap iterm [$inst getITerms] { set net [$iterm getNet]; expr {$net == "NULL" || [$net isSpecial] ? [continue] : [$net getName]} }]
}

# Candidate edits of a short lane: each later trim stage or pad taken out,
# or given each stronger buffer of its family
proc candidates {lane} {
  lassign [lane_cells $lane] first trims pads
  set edits {}
  foreach cell [concat $trims $pads] {
    lappend edits [list remove $cell]
    set master [get_property [get_cells $cell] ref_name]
    set stronger 0
    foreach other $::env(BANK_ECO_MASTERS) {
      if {$other == $master} {
        set stronger 1
      } elseif {$stronger} {
        lappend edits [list swap $cell $other]
      }
    }
  }
  return $edits
}

# An edit's effect on the lane's least lead at both corners, timed on the
# present extraction, the edited nets without wires; the extraction is read
# again afterwards
proc predict {lane edit} {
  set block [ord::get_db_block]
  lassign $edit kind cell master
  if {$kind == "remove"} {
    set inst [$block findInst $cell]
    set origin [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [[[$inst findITerm A] getNet] getName] \
      [[[$inst findITerm Y] getNet] getName] [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
        expr {[$iterm getInst] == $inst ? [continue] : [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]}
      }]]
    remove_stage $cell
  } else {
    set old [get_property [get_cells $cell] ref_name]
    swap_stage $cell $master
  }
  set figures [bank_figures]
  set predicted [list [least_lead $figures $lane] [dict get $figures slow_group] \
    [tcl::mathfunc::max {*}[dict values [dict get $figures slow_lead]]]]

  # Undo
  if {$kind == "remove"} {
    lassign $origin old_master location orient input_name output_name loads
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $old_master] $cell]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block $output_name]
    $output setSigType CLOCK
    [$inst findITerm A] connect [$block findNet $input_name]
    [$inst findITerm Y] connect $output
    foreach load $loads {
      lassign $load load_name terminal
      set load_inst [$block findInst $load_name]
      set kept [$load_inst isDoNotTouch]
      $load_inst setDoNotTouch 0
      [$load_inst findITerm $terminal] connect $output
      $load_inst setDoNotTouch $kept
    }
    $inst setDoNotTouch 1
  } else {
    swap_stage $cell $old
  }
  global_connect
  read_parasitics
  return $predicted
}

# A routed pass: the edit, its cells legalised with every other cell held,
# and the wires of its nets routed again
proc routed_pass {edit} {
  set block [ord::get_db_block]
  remove_fillers
  global_route -start_incremental
  lassign $edit kind cell master
  if {$kind == "remove"} {
    set nets [remove_stage $cell]
  } else {
    set nets [swap_stage $cell $master]
  }
  global_connect
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getName] != $cell && [$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::out/pass_route_drc.rpt -verbose 0
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  set channel [open $::out/pass_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  if {$markers} {
    utl::error FLW 852 "the pass left $markers router violations ($::out/pass_route_drc.rpt)"
  }
  extract
}

# Passes
# Each pass measures the routed bank clocks. Every lane whose least lead at
# FF is below BANK_LEAD_AIM gets the one edit that the present extraction
# predicts to bring it nearest above the aim, within the group's bounds at
# SS, or the edit with the most lead where none reaches it. The edit is
# routed and extracted, and the next pass judges it on those wires.
extract
register_arrivals
set figures [bank_figures]
write_figures $figures $out/before.tsv
set aim $::env(BANK_LEAD_AIM)
lassign $::env(BANK_GROUP_SLOW) group_low group_high
set edits_made {}
set exhausted {}
for {set pass 1} {$pass <= $::env(BANK_ECO_PASSES)} {incr pass} {
  set short {}
  foreach lane {0 1 2 3} {
    set least [least_lead $figures $lane]
    utl::info FLW 853 [format "pass %d: lane %d least lead %.1f ps at FF on routed wires" $pass $lane $least]
    if {$least >= $aim || $lane in $exhausted} {
      continue
    }
    if {![llength [candidates $lane]]} {
      utl::info FLW 855 "lane $lane is below the aim and has no trim stage or pad below its first stage"
      lappend exhausted $lane
      continue
    }
    lappend short $lane
  }
  if {![llength $short]} {
    break
  }
  set lane [lindex $short 0]
  foreach other $short {
    if {[least_lead $figures $other] < [least_lead $figures $lane]} {
      set lane $other
    }
  }

  set best {}
  set best_lead {}
  foreach edit [candidates $lane] {
    lassign [predict $lane $edit] lead group most
    utl::info FLW 854 [format "lane %d: %s predicts least lead %.1f ps at FF, group %.1f ps and most %.1f ps at SS" \
      $lane [join $edit] $lead $group $most]
    if {$group > $group_high || $most > $::env(BANK_PIN_SLOW_MOST) || $lead <= [least_lead $figures $lane]} {
      continue
    }
    if {$best == {} || ($lead >= $aim && ($best_lead < $aim || $lead < $best_lead)) || ($best_lead < $aim && $lead > $best_lead)} {
      set best $edit
      set best_lead $lead
    }
  }
  if {$best == {}} {
    utl::info FLW 855 "lane $lane has no edit left that adds lead within the bounds at SS"
    lappend exhausted $lane
    continue
  }
  utl::info FLW 856 [format "pass %d: lane %d %s, predicted least lead %.1f ps" $pass $lane [join $best] $best_lead]
  routed_pass $best
  lappend edits_made $best
  register_arrivals
  set figures [bank_figures]
}

# Exit check on the routed, extracted wires
write_figures $figures $out/after.tsv
set failed 0
set report [open $out/exit_check.rpt w]
puts $report "Edits: [expr {[llength $edits_made] ? [join [lmap edit $edits_made { join $edit }] {, }] : {none}}]"
foreach item [exit_items $figures] {
  lassign $item name value bound ok
  set verdict [expr {$ok ? "pass" : "FAIL"}]
  if {!$ok} {
    incr failed
  }
  set shown [expr {[string is double -strict $value] ? [format %.1f $value] : $value}]
  puts $report [format "%-4s %-70s %8s  %s" $verdict $name $shown $bound]
}
close $report
if {$failed} {
  utl::error FLW 857 "$failed items of the bank clock exit check failed ($out/exit_check.rpt)"
}
write_db $::env(BANK_ECO_OUT)
utl::info FLW 858 "bank clock exit check passed after [llength $edits_made] edits"
