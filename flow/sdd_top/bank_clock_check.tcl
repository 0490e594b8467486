# Hold into the banks and worst slacks of the trimmed top under one more set of constraints

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(BANK_ECO_OUT)
set ::clock_tree_built 1
read_sdc $::env(BANK_CHECK_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BANK_ECO_SPEF)
}

set inputs [get_pins -hierarchical u_bank*.u_ram/*_in*]
set ends [find_timing_paths -path_delay min -scenes fast -to $inputs -group_path_count 1]
if {![llength $ends]} {
  utl::error FLW 845 "no hold path into the banks under $::env(BANK_CHECK_SDC)"
}
set bank_hold [get_property [lindex $ends 0] slack]
with_output_to_variable setup { report_worst_slack -max -digits 2 }
with_output_to_variable hold { report_worst_slack -min -digits 2 }
set setup [lindex $setup end]
set hold [lindex $hold end]

set failed 0
set report [open $::env(BANK_CHECK_OUT) w]
foreach {name value} [list "hold into the banks at FF" $bank_hold "worst setup" $setup "worst hold" $hold] {
  if {![string is double -strict $value]} {
    utl::error FLW 846 "$name under $::env(BANK_CHECK_SDC) was not read: $value"
  }
  set ok [expr {$value >= 0}]
  incr failed [expr {!$ok}]
  puts $report [format "%-4s %-70s %8.1f  >= 0" [expr {$ok ? "pass" : "FAIL"}] "$name ([file tail $::env(BANK_CHECK_SDC)])" $value]
}
close $report
if {$failed} {
  utl::error FLW 847 "$failed items failed under $::env(BANK_CHECK_SDC) ($::env(BANK_CHECK_OUT))"
}
