# Lane partition outline: the kept core of KEPT_CORE_SIZE, or else one sized
# for the netlist with its scan flops

source [file join [file dirname [info script]] .. common scan_swap.tcl]

# The flow sized the core from the netlist before the swap, and the scan flops
# are a quarter larger than plain ones. Size it again, square, at the target
# utilization of the swapped netlist.
set block [ord::get_db_block]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]

set site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set side [expr {sqrt($area / $utilization)}]
set core_width [expr {ceil($side / $site_width) * $site_width}]
set core_height [expr {ceil($side / $row_height) * $row_height}]

# A kept outline must hold the netlist at no more than the most utilization
if {[info exists ::env(KEPT_CORE_SIZE)] && $::env(KEPT_CORE_SIZE) != ""} {
  lassign $::env(KEPT_CORE_SIZE) core_width core_height
  set most [expr {$::env(KEPT_CORE_MAX_UTILIZATION) / 100.0}]
  if {$area > $most * $core_width * $core_height} {
    utl::error FLW 912 [format "cell area %.1f um2 fills the kept core of %.3f x %.3f um above %.0f%%" \
      $area $core_width $core_height [expr {100.0 * $most}]]
  }
}

set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
utl::info FLW 911 [format "cell area %.1f um2 with scan flops, core %.2f x %.2f um, utilization %.1f%%" \
  $area $core_width $core_height [expr {100.0 * $area / ($core_width * $core_height)}]]
