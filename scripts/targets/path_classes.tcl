# Worst paths of each class of the flat level in one mode: worst slack, the
# failing endpoints, the worst path's lines, and for every failing endpoint
# the delay of each cell on its worst path (for the estimate of the SLVT
# share that would close the class)

source [file join [file dirname [info script]] load_timing.tcl]

set out $::env(TARGET_OUT)
set classes $::env(TARGET_CLASSES)
set most_ends 4000
set hold_margin 60

# The ports that have their own class, by pattern
proc class_objects {kind patterns} {
  switch $kind {
    cells { return [get_cells -quiet $patterns] }
    pins { return [get_pins -quiet $patterns] }
    ports { return [get_ports -quiet $patterns] }
    clocks { return [get_clocks -quiet $patterns] }
    default { error "unknown object kind $kind" }
  }
}

# A class is a name, a check (setup or hold), a corner and its selectors,
# each "-from|-to|-through kind patterns"
set table [open $out/classes.tsv w]
puts $table [join {class check corner slack_ps failing ends_read startpoint endpoint} \t]
set cells_out [open $out/class_cells.tsv w]
puts $cells_out [join {class check endpoint slack_ps instance cell delay_ps} \t]
set profile [open $out/class_ends.tsv w]
puts $profile [join {class check startpoint endpoint slack_ps} \t]

foreach class $classes {
  lassign $class name check corner selectors
  set delay [expr {$check == "setup" ? "max" : "min"}]
  set options {}
  set empty 0
  foreach {option kind patterns} $selectors {
    set objects [class_objects $kind $patterns]
    if {![llength $objects]} {
      utl::warn FLW 980 "class $name: $option $kind $patterns matches nothing"
      set empty 1
    }
    lappend options $option $objects
  }
  if {$empty} {
    puts $table [join [list $name $check $corner - 0 0 - -] \t]
    continue
  }

  # Worst path and its lines
  set worst [find_timing_paths -path_delay $delay -scenes $corner {*}$options -group_path_count 1 -endpoint_path_count 1]
  if {![llength $worst]} {
    puts $table [join [list $name $check $corner - 0 0 - -] \t]
    continue
  }
  set least ""
  foreach end $worst {
    if {$least == "" || [get_property $end slack] < [get_property $least slack]} {
      set least $end
    }
  }
  set file [string map {" " _} $name]_${check}
  # The worst path alone, between its own start and end points
  with_output_to_variable text {
    report_checks -path_delay $delay -scenes $corner -from [get_property $least startpoint] \
      -to [get_property $least endpoint] -group_path_count 1 -endpoint_path_count 1 \
      -format full_clock_expanded -digits 1 -fields {fanout}
  }
  set channel [open $out/$file.rpt w]
  puts $channel $text
  close $channel

  # Every failing endpoint's worst path, cell by cell. Hold classes list each
  # endpoint within the hold margin too, for the cost of a later capture clock.
  set margin [expr {$check == "hold" ? $hold_margin : 0}]
  set near [find_timing_paths -path_delay $delay -scenes $corner {*}$options -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $margin]
  set failing 0
  set read 0
  foreach end $near {
    set endpoint [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    puts $profile [join [list $name $check [get_full_name [get_property $end startpoint]] $endpoint \
      [format %.2f $slack]] \t]
    if {$slack >= 0} {
      continue
    }
    incr failing
    if {$read >= $most_ends} {
      continue
    }
    incr read
    set previous ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set instance [get_cells -quiet -of_objects $pin]
      if {$previous != "" && $instance != "" && [get_property $pin direction] == "output"} {
        lassign $previous previous_instance previous_arrival
        if {$previous_instance == [get_full_name $instance]} {
          puts $cells_out [join [list $name $check $endpoint [format %.2f $slack] \
            [get_full_name $instance] [get_property [get_lib_cells -of_objects $instance] name] \
            [format %.2f [expr {($arrival - $previous_arrival)}]]] \t]
        }
      }
      set previous [list [expr {$instance == "" ? "" : [get_full_name $instance]}] $arrival]
    }
  }
  puts $table [join [list $name $check $corner [format %.2f [expr {[get_property $least slack]}]] \
    $failing $read [get_full_name [get_property $least startpoint]] \
    [get_full_name [get_property $least endpoint]]] \t]
}
close $table
close $cells_out
close $profile
