# Clock arrivals at register and macro clock pins, and each macro's input registers

source [file join [file dirname [info script]] load_timing.tcl]

# Macro clock pins, and the inputs that each one checks. Macros are known by
# their cell names, since the timer reads no LEF that would mark them.
set macros {}
foreach cell $::env(TARGET_MACROS) {
  lappend macros {*}[get_cells -hierarchical -quiet -filter "ref_name == $cell" *]
}
set macro_inputs [dict create]
foreach inst $macros {
  foreach edge [get_timing_edges -of_objects $inst] {
    if {[$edge role] in {setup hold}} {
      dict set macro_inputs [get_full_name [$edge from_pin]] [get_full_name [$edge to_pin]] 1
    }
  }
}

# Register clock pins, without clock gates
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [$pin instance]
  if {[get_property $inst is_clock_gate] || [get_property $inst ref_name] in $::env(TARGET_MACROS)} {
    continue
  }
  lappend sinks $pin register
}
foreach name [dict keys $macro_inputs] {
  lappend sinks [get_pins $name] macro
}

# Rising arrival, early and late, of each clock at each pin
set traced_sinks {}
set table [open $::env(TARGET_OUT)/arrivals.tsv w]
puts $table [join {corner clock pin cell kind early_ps late_ps} \t]
foreach {pin kind} $sinks {
  set name [get_full_name $pin]
  set cell [get_property [$pin instance] ref_name]
  foreach corner {slow fast} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    set found 0
    foreach {- clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
      puts $table [join [list $corner $clock $name $cell $kind $early $late] \t]
      if {$corner == "fast" && $clock in [split $::env(TARGET_TRACE_CLOCKS)]} {
        lappend traced_sinks $pin
      }
      set found 1
    }
    if {!$found} {
      puts $table [join [list $corner - $name $cell $kind - -] \t]
    }
  }
}
close $table

# Clock path of each sink of the traced clocks, as the output pins of the tree
# cells from the port down, and the arrivals at those pins. Two sinks' last
# common pin is where the timer's clock reconvergence pessimism removal credits
# a check between them.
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

set tree_paths [dict create]
proc tree_path {pin} {
  set driver [tree_driver $pin]
  if {$driver == {}} {
    return {}
  }
  set name [get_full_name $driver]
  if {![dict exists $::tree_paths $name]} {
    dict set ::tree_paths $name [concat [tree_path [tree_input $driver]] [list $name]]
  }
  return [dict get $::tree_paths $name]
}

set table [open $::env(TARGET_OUT)/clock_paths.tsv w]
puts $table [join {pin path} \t]
foreach pin [lsort -unique $traced_sinks] {
  puts $table "[get_full_name $pin]\t[tree_path $pin]"
}
close $table

set table [open $::env(TARGET_OUT)/tree_arrivals.tsv w]
puts $table [join {corner pin early_ps late_ps} \t]
foreach name [lsort [dict keys $tree_paths]] {
  foreach corner {slow fast} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins $name] }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no rising clock arrival at $name ($corner)"
    }
    puts $table [join [list $corner $name $early $late] \t]
  }
}
close $table

# Launching registers of each macro clock pin's inputs
set table [open $::env(TARGET_OUT)/macro_inputs.tsv w]
puts $table [join {clock_pin register_pin} \t]
dict for {clock_pin inputs} $macro_inputs {
  foreach start [get_fanin -to [get_pins [dict keys $inputs]] -startpoints_only] {
    if {[get_property $start is_register_clock]} {
      puts $table "$clock_pin\t[get_full_name $start]"
    }
  }
}
close $table
