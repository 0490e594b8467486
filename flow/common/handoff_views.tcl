# Hand-off views of a finished level in one mode at one corner

set out $::env(VIEW_OUT)
set work $::env(VIEW_WORK)
set name $::env(VIEW_NAME)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set view ${name}_${mode}_$corner
file mkdir $out $work

# Cell libraries of the corner, and the views of the level's blocks
set cell_libs {}
set block_libs {}
foreach lib $::env(VIEW_LIBS) {
  if {[string match asap7sc7p5t_* [file tail $lib]]} {
    lappend cell_libs $lib
  } else {
    lappend block_libs [file tail $lib]
  }
}
set sources "[llength $cell_libs] cell libraries of the corner"
if {[llength $block_libs]} {
  append sources ", and [join $block_libs {, }]"
}

# One corner a session, because with several loaded the fast view gets the
# slow corner's clock-to-output
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
set block [ord::get_db_block]

# Abstract and netlist, by the first session
if {$::env(VIEW_ABSTRACT)} {
  write_abstract_lef -bloat_occupied_layers $out/$name.lef
  file copy -force $::env(VIEW_NETLIST) $out/$name.v

  # Every routing obstruction of the database (the top's keep-out) must be
  # covered in the abstract on its own layer, since the level above routes by
  # the abstract alone.
  set channel [open $out/$name.lef]
  set text [read $channel]
  close $channel
  set covers [dict create]
  set layer ""
  foreach line [split [string range $text [string first "\n  OBS" $text] end] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      continue
    }
    if {[regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> x0 y0 x1 y1]} {
      dict lappend covers $layer [list $x0 $y0 $x1 $y1]
    }
  }
  set scale [$block getDbUnitsPerMicron]
  set checked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    set wanted [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $scale} }]
    lassign $wanted x0 y0 x1 y1
    set covered 0
    foreach rect [expr {[dict exists $covers $layer] ? [dict get $covers $layer] : {}}] {
      lassign $rect left bottom right top
      if {$left <= $x0 && $bottom <= $y0 && $right >= $x1 && $top >= $y1} {
        set covered 1
      }
    }
    if {!$covered} {
      utl::error FLW 942 "the obstruction on $layer at $wanted is missing from $out/$name.lef"
    }
    incr checked
  }
  utl::info FLW 943 "$checked routing obstructions of the database stand in the abstract"
}

# Parasitics, extracted by the first session. The platform's rules hold one
# RC corner, so every corner reads the same file.
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(VIEW_ABSTRACT)} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(VIEW_SPEF)
}
read_spef $::env(VIEW_SPEF)

# The mode's constraints without driving cells, which would be counted into
# every arc. The level above adds its own source latency.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Mean clock arrival at the registers, from which the hand-off constraints
# give the port budgets
set table [open $work/$view.arrivals w]
foreach clock [all_clocks] {
  puts $table "[get_name $clock]\t[format %.1f [mean_clock_arrival [get_name $clock]]]"
}
close $table

# Ports whose arcs pass through a macro with a typical model only
set macros {}
foreach cell $::env(VIEW_TYPICAL_MACROS) {
  lappend macros {*}[get_cells -hierarchical -quiet -filter "ref_name == $cell" *]
}
set estimated {}
if {[llength $macros]} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs [get_pins -of_objects $macros -filter "direction == input"]
  foreach start [get_fanin -to $inputs -startpoints_only] {
    set port [get_full_name $start]
    if {[llength [get_ports -quiet $port]] && $port ni $clock_ports} {
      lappend estimated $port
    }
  }
  set outputs [get_pins -of_objects $macros -filter "direction == output"]
  foreach end [get_fanout -from $outputs -endpoints_only] {
    set port [get_full_name $end]
    if {[llength [get_ports -quiet $port]]} {
      lappend estimated $port
    }
  }
}

utl::info FLW 944 "[llength $macros] macros with a typical model only, [llength [lsort -unique $estimated]] ports timed through them"

# Buses by name, each with its range of bits
set buses [dict create]
foreach port [lsort -unique $estimated] {
  if {[regexp {^(.*)\[(\d+)\]$} $port -> bus bit]} {
    dict lappend buses $bus $bit
  } else {
    dict set buses $port {}
  }
}
set names {}
dict for {bus bits} $buses {
  if {[llength $bits]} {
    set bits [lsort -integer $bits]
    lappend names "$bus\[[lindex $bits end]:[lindex $bits 0]\] ([llength $bits] bits)"
  } else {
    lappend names $bus
  }
}
if {[llength $names]} {
  set note "Arcs of these ports pass through [join $::env(VIEW_TYPICAL_MACROS) {, }], whose model is\
    typical only, timed at every corner with the derates of the level's constraints, so they are estimates:\
    [join $names {, }]."
} else {
  set note "No arc passes through a macro with a typical model only."
}
if {$::env(VIEW_ABSTRACT)} {
  set channel [open $out/${name}_estimates.txt w]
  puts $channel $note
  foreach port [lsort -unique $estimated] {
    puts $channel $port
  }
  close $channel
}

# Timing model, with the corner, the mode and the estimates in its header
write_timing_model -library_name $view -cell_name $name $work/$view.lib
set channel [open $work/$view.lib]
set text [read $channel]
close $channel
set first [string first \n $text]
set header "/* $name, mode $mode, corner $::env(VIEW_CORNER_NAME), from $sources.\n   $note */"
set channel [open $out/$view.lib w]
puts -nonewline $channel "[string range $text 0 $first]$header\n[string range $text [expr {$first + 1}] end]"
close $channel
report_checks -path_delay min_max -format end -group_path_count 5 > $work/$view.paths.rpt
