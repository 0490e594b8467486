# A buffer at every data input port that the timing-driven placement left
# without one
#
# The placement's repairs may take the buffer that buffer_ports put at an
# input port and drive the logic from the port itself; sign-off's electrical
# check wants a buffer or pad between every port and its logic. A port whose
# net reaches anything but buffers gets a buffer beside its pin, which takes
# every load, and is kept from the later repairs with dont_touch. Clock ports
# are left to the clock trees.

proc buffer_bare_inputs {cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master == "NULL"} {
    utl::error FLW 918 "no master $cell for the port buffers"
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_name $source]
    }
  }
  set core [$block getCoreArea]
  set added {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getIoType] != "INPUT" || $net == "NULL" || [$net getSigType] in {POWER GROUND}
        || $name in $clock_ports} {
      continue
    }
    set loads [$net getITerms]
    set bare 0
    foreach iterm $loads {
      if {![string match "BUF*" [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set buffer_name port_buffer_[regsub -all {[][]} $name _]
    set inst [odb::dbInst_create $block $master $buffer_name]
    set buffered [odb::dbNet_create $block ${buffer_name}_out]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $buffered
    # Beside the pin, inside the core; detailed placement legalizes it
    set box [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], ([$box yMin] + [$box yMax]) / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    lappend added $name
  }
  utl::info FLW 919 "[llength $added] input ports buffered again: [join $added {, }]"
}

# Buffers on the data ports' nets, which a repair must not take out or
# remap: in run 20's first top the clock tree step's repairs merged
# lane2_valid's buffer into an AND2
proc data_port_buffers {} {
  set buffers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ni {INPUT OUTPUT} || $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match "BUF*" [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        lappend buffers [$inst getName]
      }
    }
  }
  return [get_cells -quiet [lsort -unique $buffers]]
}
