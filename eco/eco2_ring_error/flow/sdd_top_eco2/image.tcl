# Picture of what ECO 2 changed around the ring node: the wires of every net
# that it routed again, and the cells on those nets. This session's copy
# drops the supply grid, the other cells and the other wires.

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

set channel [open $::env(IMAGE_NETS)]
set changed [dict create]
foreach name [split [string trim [read $channel]] \n] {
  dict set changed $name 1
}
close $channel

set kept [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  } elseif {[dict exists $changed [$net getName]]} {
    foreach iterm [$net getITerms] {
      dict set kept [[$iterm getInst] getName] 1
    }
  } elseif {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $kept [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
save_image -area $::env(IMAGE_AREA) -width 600 $::env(IMAGE_OUT)
