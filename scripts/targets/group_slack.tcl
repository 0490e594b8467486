# Worst slack into and out of each offset group, with and without its offset

source [file join [file dirname [info script]] load_timing.tcl]

# TARGET_GROUP_PINS: group, clock pin, slow-corner early and late arrival,
# the group's offset there, and the paths timed (into, out or both),
# tab-separated
set groups [dict create]
set directions [dict create]
set channel [open $::env(TARGET_GROUP_PINS)]
foreach line [split [read $channel] \n] {
  if {$line != ""} {
    lassign [split $line \t] group pin early late offset direction
    dict lappend groups $group [list $pin $early $late $offset]
    dict set directions $group $direction
  }
}
close $channel

proc worst_slack {delay scene args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $end slack]
    if {$worst == "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc group_slack {delay scene pins cells direction} {
  set into ""
  set out ""
  if {$direction in {into both}} {
    set into [worst_slack $delay $scene -to $cells]
  }
  if {$direction in {out both}} {
    set out [worst_slack $delay $scene -from $pins]
  }
  set slacks [lsearch -all -inline -not -exact [list $into $out] ""]
  if {![llength $slacks]} {
    return -
  }
  tcl::mathfunc::min {*}$slacks
}

set table [open $::env(TARGET_OUT)/group_slack.tsv w]
puts $table [join {group setup_slow_ps hold_fast_ps setup_pinned_ps setup_removed_ps} \t]
dict for {group members} $groups {
  set pins [get_pins [lmap member $members { lindex $member 0 }]]
  set cells [get_cells -of_objects $pins]
  set direction [dict get $directions $group]
  set setup [group_slack max slow $pins $cells $direction]
  set hold [group_slack min fast $pins $cells $direction]

  # Clock pins with a latency of their own are timed as ideal, so the group is
  # pinned at its measured arrival first, and the comparison is made between
  # two pinned runs. Only the slow corner's figures are valid while pinned.
  foreach member $members {
    lassign $member pin early late
    set_clock_latency -min $early [get_pins $pin]
    set_clock_latency -max $late [get_pins $pin]
  }
  set pinned [group_slack max slow $pins $cells $direction]
  foreach member $members {
    lassign $member pin early late offset
    set_clock_latency -min [expr {$early - $offset}] [get_pins $pin]
    set_clock_latency -max [expr {$late - $offset}] [get_pins $pin]
  }
  set removed [group_slack max slow $pins $cells $direction]
  unset_clock_latency $pins

  puts $table [join [list $group $setup $hold $pinned $removed] \t]
}
close $table

# Clock periods, to name each grade in the table
set table [open $::env(TARGET_OUT)/clock_periods.tsv w]
puts $table [join {clock period_ps} \t]
foreach clock [all_clocks] {
  puts $table "[get_name $clock]\t[get_property $clock period]"
}
close $table
