# Picture of what ECO 1 changed: its new cells and the wires of every net
# that touches them, over the macros and partitions. This session's copy
# drops the supply grid, the other standard cells and the other wires.

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

proc eco_cell {inst} {
  set name [$inst getName]
  expr {[string match u_erase* $name] || [string match u_ring.u_erase.* $name] || [string match eco1_* $name]}
}

foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    continue
  }
  set touched 0
  foreach iterm [$net getITerms] {
    if {[eco_cell [$iterm getInst]]} {
      set touched 1
      break
    }
  }
  if {!$touched && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![eco_cell $inst]} {
    odb::dbInst_destroy $inst
  }
}
save_image -width 600 $::env(IMAGE_OUT)
