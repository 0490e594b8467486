# Worst hold path into one macro clock pin's inputs at the fast corner, with
# the clock paths in full, for the cross-check of the bank lead

source [file join [file dirname [info script]] load_timing.tcl]

regexp {^(.*)/(\w+)$} $::env(TARGET_MACRO_PIN) -> macro clock
if {$clock == "wclk"} {
  set names {wen_in waddr_in* wdata_in* wmask_in*}
} else {
  set names {ren_in raddr_in*}
}
set_cmd_units -time ps
set inputs [get_pins [lmap name $names { string cat $macro / $name }]]
report_checks -path_delay min -scenes fast -to $inputs -format full_clock_expanded -digits 4 \
  > $::env(TARGET_OUT)/macro_hold_path.rpt
