# The top after ECO 2 as a database: the patched netlist with the new wires,
# its scan chains, and the timing of the new logic on extracted wires

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_ROUTED_DEF)
set block [ord::get_db_block]
set out $::env(ECO_OUT_DIR)
global_connect

# Every cell of the released top keeps its master, place and orientation
set def_orients {N R0 S R180 FN MY FS MX W R90 E R270 FW MY90 FE MX90}
set renamed [dict create]
set channel [open $::env(ECO_RENAMED)]
foreach {old new} [read $channel] {
  dict set renamed $old $new
}
close $channel
set released [open $::env(ECO_RELEASED_DEF)]
set moved 0
set checked 0
set in_components 0
while {[gets $released line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \) (\S+)} $line -> name master x y orient]} {
    set name [string map {"\\\\" "\\"} $name]
    if {[dict exists $renamed $name]} {
      set name [dict get $renamed $name]
    }
    set inst [$block findInst $name]
    incr checked
    if {$inst == "NULL" || [[$inst getMaster] getName] != $master || [$inst getLocation] != [list $x $y]
        || [$inst getOrient] != [dict get $def_orients $orient]} {
      incr moved
      utl::warn FLW 831 "$name is not where release 1.3 placed it"
    }
  }
}
close $released
if {$checked == 0} {
  utl::error FLW 832 "no cell read from $::env(ECO_RELEASED_DEF)"
}
if {$moved > 0 || $checked != [llength [$block getInsts]]} {
  utl::error FLW 833 "$moved of $checked cells moved, [llength [$block getInsts]] in the database"
}
utl::info FLW 834 "$checked cells where release 1.3 placed them"

# Scan chains, traced from each scan input through scan flops and buffers
# to its scan output. A chain of the partitions enters its macro and is
# left out. Every chain keeps its length but the ring domain's, which gains
# the flag's flop. The order after the tree is not in the stitch step's
# report, so its first and last flops are not compared.
proc scan_next {net depth} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] == "SI" && [string match SDF* [[$inst getMaster] getName]]} {
      return [list flop $inst]
    }
    if {[[$inst getMaster] getName] == "sdd_lane"} {
      return [list partition $inst]
    }
  }
  if {$depth < 10} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] == "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set found [scan_next [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        if {[lindex $found 0] != "none"} {
          return $found
        }
      }
    }
  }
  return [list none [$net getName]]
}

set released_chains [dict create]
set channel [open $::env(ECO_CHAINS_IN)]
while {[gets $channel line] >= 0} {
  if {[regexp {^chain (\d+) clock (\S+) flops (\d+) group \S+ first (\S+) last (\S+)} $line -> index clock count first last]} {
    dict set released_chains $index [list $clock $count $first $last]
  }
}
close $channel

set chains [open $out/scan_chains.txt w]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set flops {}
  set found [scan_next [$bterm getNet] 0]
  while {[lindex $found 0] == "flop"} {
    set flop [lindex $found 1]
    lappend flops [$flop getName]
    set found [scan_next [[$flop findITerm QN] getNet] 0]
  }
  if {[lindex $found 0] == "partition"} {
    continue
  }
  if {$found != [list port "scan_out\[$index\]"]} {
    utl::error FLW 835 "the chain from scan_in\[$index\] stops at $found, [llength $flops] flops in"
  }
  if {![dict exists $released_chains $index]} {
    utl::error FLW 836 "release 1.3 has no chain $index"
  }
  lassign [dict get $released_chains $index] clock count first last
  set grown [expr {$clock == "ring_clk" ? 1 : 0}]
  if {[llength $flops] != $count + $grown} {
    utl::error FLW 837 "chain $index has [llength $flops] flops against $count in release 1.3"
  }
  puts $chains "chain $index clock $clock flops [llength $flops] group 0 first [lindex $flops 0] last [lindex $flops end]"
  utl::info FLW 838 "chain $index on $clock: [llength $flops] flops"
}
close $chains

# Timing of the new logic on extracted wires
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/eco2_extracted.spef
read_spef $out/eco2_extracted.spef
report_checks -path_delay max -through [get_pins -of_objects [get_nets eco2_*]] -digits 1 \
  -format full_clock_expanded > $out/eco2_setup.rpt
report_checks -path_delay min -through [get_pins -of_objects [get_nets eco2_*]] -digits 1 \
  -format full_clock_expanded > $out/eco2_hold.rpt
report_checks -path_delay min -to [get_pins {u_ring.level\[5\]$_DFF_P_/SI u_ring.address_error$_DFF_P_/SI}] -digits 1 \
  -format full_clock_expanded > $out/eco2_scan_hop.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $::env(ECO_OUT)
