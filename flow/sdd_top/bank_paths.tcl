# Clock paths of the bank clock pins, and of each pin's worst input register,
# at one corner, stage by stage from the port, with the increment of each
# wire and each cell apart. The record of a bank lead compares these tables
# between builds and between the placement estimate and the routed wires.
#
# BANK_PATHS_ODB      database of the top
# BANK_PATHS_WIRES    placement, extracted (the flow's extraction), or a SPEF
#                     file that both corners read
# BANK_PATHS_SCENE    slow or fast
# BANK_PATHS_OUT      TSV of every stage of every path

source [file join [file dirname [info script]] clock_arrivals.tcl]

define_corners slow fast
foreach lib $::env(TOP_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TOP_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(BANK_PATHS_ODB)
set ::clock_tree_built 1
read_sdc $::env(TOP_REPORT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set wires $::env(BANK_PATHS_WIRES)
if {$wires == "placement"} {
  source [file join [file dirname [info script]] .. common clock_wires.tcl]
  estimate_parasitics -placement
} elseif {$wires == "extracted"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $::env(BANK_PATHS_OUT)].spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $wires
  }
}
set scene $::env(BANK_PATHS_SCENE)

# The driver of a pin's net, and the input of that driver's cell that the
# clock passes (a clock gate's CLK)
proc tree_driver {pin} {
  foreach candidate [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $candidate direction] == "output"} {
      return $candidate
    }
  }
  return {}
}

proc tree_input {driver} {
  set inst [$driver instance]
  if {[get_property $inst is_clock_gate]} {
    return [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
  }
  return [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
}

# Pins of a clock path from the first cell's input down to the sink
proc clock_path {sink} {
  set pins [list $sink]
  set pin $sink
  while 1 {
    set driver [tree_driver $pin]
    if {$driver == {}} {
      break
    }
    set input [tree_input $driver]
    set pins [linsert $pins 0 $input $driver]
    set pin $input
  }
  return $pins
}

proc arrivals {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 860 "no rising clock arrival at [get_full_name $pin] ($scene)"
  }
  return [list $early $late]
}

set table [open $::env(BANK_PATHS_OUT) w]
puts $table [join {bank_pin path step pin cell kind early_ps late_ps incr_early_ps incr_late_ps} \t]
proc write_path {table bank_pin label sink scene} {
  set previous {}
  set step 0
  foreach pin [clock_path $sink] {
    lassign [arrivals $pin $scene] early late
    set cell [get_property [$pin instance] ref_name]
    if {[get_property $pin direction] == "output"} {
      set kind cell
    } else {
      set kind wire
    }
    if {$previous == {}} {
      set kind start
      set previous [list $early $late]
    }
    lassign $previous last_early last_late
    puts $table [join [list $bank_pin $label $step [get_full_name $pin] $cell $kind $early $late \
      [format %.3f [expr {$early - $last_early}]] [format %.3f [expr {$late - $last_late}]]] \t]
    set previous [list $early $late]
    incr step
  }
}

# Every bank clock pin with its worst hold path's launching register
set_cmd_units -time ps
foreach macro [lsort -dictionary [lmap cell [get_cells -hierarchical u_bank*.u_ram] { get_full_name $cell }]] {
  foreach clock {wclk rclk} {
    set bank_pin [get_pins $macro/$clock]
    if {$clock == "wclk"} {
      set names {wen_in waddr_in* wdata_in* wmask_in*}
    } else {
      set names {ren_in raddr_in*}
    }
    set inputs [get_pins [lmap name $names { string cat $macro / $name }]]
    set ends [find_timing_paths -path_delay min -scenes $scene -to $inputs -group_path_count 1]
    set start [get_full_name [[lindex $ends 0] startpoint]]
    set register [get_pins -of_objects [get_cells -of_objects [get_pins $start]] -filter "lib_pin_name == CLK"]
    write_path $table $macro/$clock bank $bank_pin $scene
    write_path $table $macro/$clock [get_full_name $register] $register $scene
  }
}
close $table

# The lead that the clock scripts trim by: the mean of a pin's input
# registers less the pin, both midway between early and late
set table [open [file rootname $::env(BANK_PATHS_OUT)]_trim.tsv w]
puts $table [join {bank_pin trim_lead_slow_ps trim_lead_fast_ps} \t]
foreach macro [lsort -dictionary [lmap cell [get_cells -hierarchical u_bank*.u_ram] { get_full_name $cell }]] {
  foreach clock {wclk rclk} {
    set pin $macro/$clock
    set registers [bank_input_registers $pin]
    puts $table [join [list $pin [format %.2f [expr {[mean_arrival $registers slow] - [pin_arrival $pin slow]}]] \
      [format %.2f [expr {[mean_arrival $registers fast] - [pin_arrival $pin fast]}]]] \t]
  }
}
close $table
utl::info FLW 861 "clock paths of 32 bank pins written to $::env(BANK_PATHS_OUT)"
