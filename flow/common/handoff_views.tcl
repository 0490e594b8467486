# Hand-off views of a finished level for one speed grade in one mode at one corner

set out $::env(VIEW_OUT)
set work $::env(VIEW_WORK)
set name $::env(VIEW_NAME)
set cell $::env(VIEW_CELL)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set grade $::env(VIEW_GRADE)
set view ${name}_${grade}_${mode}_$corner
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

  # The keep-out is left open in the abstract wherever the database keeps it
  # free: on every layer that holds a routing obstruction over it (M1 to M7
  # at the top), and on the implant layers, since it holds no cells. Layers
  # above it (M8 and M9) stay obstructed, because the block's straps cross it.
  set scale [$block getDbUnitsPerMicron]
  set keepouts [dict create]
  set boxes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set rect [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $scale} }]
    dict lappend keepouts [[$box getTechLayer] getName] $rect
    if {$rect ni $boxes} {
      lappend boxes $rect
    }
  }
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] == "IMPLANT" && [llength $boxes]} {
      dict set keepouts [$layer getName] $boxes
    }
  }
  set channel [open $out/$name.lef]
  set text [read $channel]
  close $channel
  set lines {}
  set layer ""
  set obstructed {}
  set in_obstructions 0
  foreach line [split $text \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
      set in_obstructions 0
    }
    if {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      lappend obstructed $layer
      lappend lines $line
      continue
    }
    if {!$in_obstructions || ![dict exists $keepouts $layer] ||
        ![regexp {^(\s*)RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $line -> indent x0 y0 x1 y1]} {
      lappend lines $line
      continue
    }
    set pieces [list [list $x0 $y0 $x1 $y1]]
    foreach cut [dict get $keepouts $layer] {
      lassign $cut cx0 cy0 cx1 cy1
      set remaining {}
      foreach piece $pieces {
        lassign $piece px0 py0 px1 py1
        if {$cx0 >= $px1 || $cx1 <= $px0 || $cy0 >= $py1 || $cy1 <= $py0} {
          lappend remaining $piece
          continue
        }
        # West and east of the cut at full height, then south and north of it
        if {$cx0 > $px0} { lappend remaining [list $px0 $py0 $cx0 $py1] }
        if {$cx1 < $px1} { lappend remaining [list $cx1 $py0 $px1 $py1] }
        set left [expr {max($px0, $cx0)}]
        set right [expr {min($px1, $cx1)}]
        if {$cy0 > $py0} { lappend remaining [list $left $py0 $right $cy0] }
        if {$cy1 < $py1} { lappend remaining [list $left $cy1 $right $py1] }
      }
      set pieces $remaining
    }
    foreach piece $pieces {
      lappend lines "${indent}RECT  [join [lmap value $piece { format %.3f $value }] { }] ;"
    }
  }
  set channel [open $out/$name.lef w]
  puts -nonewline $channel [join $lines \n]
  close $channel

  # Each cut layer must now be open over its keep-out, and every other
  # obstruction layer must still be there
  set covers [dict create]
  set layer ""
  foreach line [split [string range [join $lines \n] [string first "\n  OBS" [join $lines \n]] end] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      continue
    }
    if {[regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> x0 y0 x1 y1]} {
      dict lappend covers $layer [list $x0 $y0 $x1 $y1]
    }
  }
  set checked 0
  dict for {layer cuts} $keepouts {
    foreach cut $cuts {
      lassign $cut cx0 cy0 cx1 cy1
      foreach rect [expr {[dict exists $covers $layer] ? [dict get $covers $layer] : {}}] {
        lassign $rect x0 y0 x1 y1
        if {$x0 < $cx1 && $x1 > $cx0 && $y0 < $cy1 && $y1 > $cy0} {
          utl::error FLW 942 "the abstract still obstructs $layer over the keep-out $cut"
        }
      }
      incr checked
    }
  }
  foreach layer $obstructed {
    if {![dict exists $covers $layer]} {
      utl::error FLW 945 "the abstract no longer obstructs $layer"
    }
  }
  utl::info FLW 943 "the keep-out is open in the abstract on the $checked layers that the database keeps free there"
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
foreach master $::env(VIEW_TYPICAL_MACROS) {
  lappend macros {*}[get_cells -hierarchical -quiet -filter "ref_name == $master" *]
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

  # No timing model from this session. Having extracted the parasitics, it
  # times a few output loads and the last digits apart from a session that
  # reads the SPEF, and every timing view must rest on the SPEF handed off.
  exit
}

# Timing model, with the grade, the corner, the mode and the estimates in its header
write_timing_model -library_name $view -cell_name $cell $work/$view.lib
set channel [open $work/$view.lib]
set text [read $channel]
close $channel
set first [string first \n $text]
set header "/* $cell, [regsub {^grade} $grade {speed grade }], mode $mode, corner $::env(VIEW_CORNER_NAME), from $sources.\n   $note */"
set channel [open $out/$view.lib w]
puts -nonewline $channel "[string range $text 0 $first]$header\n[string range $text [expr {$first + 1}] end]"
close $channel
report_checks -path_delay min_max -format end -group_path_count 5 > $work/$view.paths.rpt
