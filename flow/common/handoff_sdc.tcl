# Constraints of a level in one mode as the level above loads them around the
# block: clocks, the mode's case analysis, neighbours and port budgets

lassign $argv source slow_arrivals fast_arrivals out name mode grade

proc read_arrivals {file} {
  set arrivals [dict create]
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {$line != ""} {
      dict set arrivals {*}[split $line \t]
    }
  }
  close $channel
  return $arrivals
}
set slow [read_arrivals $slow_arrivals]
set fast [read_arrivals $fast_arrivals]

# The level's constraints are read in an interpreter of their own, in which
# every constraint command writes itself out or is dropped
set lines {}
interp create reader

proc word {value} {
  if {[regexp {^\[.*\]$} $value] || ([string is list $value] && [llength $value] == 1 && ![regexp {[][{}$\\"]} $value])} {
    return $value
  }
  return "{$value}"
}

proc keep {command args} {
  lappend ::lines [join [concat $command [lmap value $args { word $value }]]]
}

proc query {command args} {
  if {![llength $args]} {
    return "\[$command\]"
  }
  return "\[$command {[join [concat {*}$args]]}\]"
}

# Exceptions are kept where they name ports only. Those between clocks or on
# the level's own cells hold only inside it.
proc exception {command args} {
  set objects [lsearch -all -inline -regexp $args {^\[}]
  if {[llength $objects] && [llength [lsearch -all -inline -not -glob $objects {\[get_ports *}]] == 0} {
    keep $command {*}$args
  }
}

proc drop {args} {}

# Derates are kept where they apply to the whole design, and dropped where
# they name the level's own cells
proc derate {args} {
  if {![llength [lsearch -all -inline -regexp $args {^\[}]]} {
    keep set_timing_derate {*}$args
  }
}

# A budget from the registers' mean clock arrival is moved to the clock port,
# with the mean arrival at SS for -max and at FF for -min. An input's data
# comes that much later after the clock port's edge, and an output's data is
# captured that much later outside.
proc budget {command args} {
  set clock ""
  set from_mean 0
  set limit ""
  set kept {}
  set values {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set value [lindex $args $index]
    switch -- $value {
      -clock { set clock [lindex $args [incr index]] }
      -mean_arrival { set from_mean 1 }
      -max - -min { set limit $value }
      default {
        if {[string is double -strict $value]} {
          set delay $value
        } else {
          lappend kept $value
        }
      }
    }
  }
  foreach side [expr {$limit == "" ? {-max -min} : $limit}] {
    set shifted $delay
    if {$from_mean} {
      set arrivals [expr {$side == "-max" ? $::slow : $::fast}]
      set sign [expr {$command == "set_input_delay" ? 1 : -1}]
      set shifted [format %.1f [expr {$delay + $sign * [dict get $arrivals $clock]}]]
    }
    keep $command -clock $clock $side $shifted {*}$kept
  }
}

proc helper {file} {
  if {[file tail $file] != "sdc.tcl"} {
    error "$file is sourced by the constraints and is not known here"
  }
  reader alias at_mean_arrival mean_arrival
}
proc mean_arrival {clock} {
  list -clock $clock -mean_arrival
}

foreach command {create_clock set_clock_uncertainty set_case_analysis set_load set_driving_cell} {
  reader alias $command keep $command
}
foreach command {get_ports get_clocks get_pins get_cells get_lib_cells all_clocks all_inputs all_outputs} {
  reader alias $command query $command
}
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
  reader alias $command exception $command
}
reader alias set_clock_groups drop
reader alias set_timing_derate derate
foreach command {set_input_delay set_output_delay} {
  reader alias $command budget $command
}
set channel [open $source]
set text [read $channel]
close $channel
reader alias source helper

# An unbraced bus pattern such as lane0_symbols[*] calls a command named *
reader eval {proc * {} { return {[*]} }}
reader eval $text

# Header with the arrivals that the budgets were moved by
set channel [open $out w]
puts $channel "# $name, [regsub {^grade} $grade {speed grade }], $mode mode, for the level above (ps, fF)"
puts $channel "# Port budgets count from the clock port. The mean clock arrival at the block's"
puts $channel "# registers is added to input delays and taken from output delays, at SS for"
puts $channel "# -max and at FF for -min:"
dict for {clock arrival} $slow {
  puts $channel "#   $clock $arrival ps at SS, [dict get $fast $clock] ps at FF"
}
puts $channel ""
puts $channel [join $lines \n]
close $channel
