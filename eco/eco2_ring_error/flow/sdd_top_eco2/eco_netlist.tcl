# ECO 2 on release 1.3's routed top: the ring's address error flag on spare cells
#
# The logic is the patched ring node's, written out by hand from its RTL in
# terms of nets that the released top already has. Each of those nets is named
# below with the cell pin that drives it, and the stage stops if the released
# database does not match. No cell is added, removed, moved or resized. Every
# net whose pins change loses its wires here and is routed again later on M1
# to M4 alone.

read_db $::env(ECO_START)
set block [ord::get_db_block]
set out $::env(ECO_OUT_DIR)
file mkdir $out

# Nets of the released top that the change reads. The function of each, in
# terms of the ring word register (in_data) and its valid bit, was found by
# simulating the released netlist and is proved again by the equivalence check.
set taps {
  execute          net5061  rebuffer5061  Y
  below_0x10_or_up _07843_  _15513_       Y
  below_0x10       net3087  rebuffer3087  Y
  address_bit3     _07832_  _15502_       Y
  execute_0x00_08  _08005_  _15675_       Y
  execute_0x09     _07834_  _15504_       Y
  write_access     _07851_  _15521_       Y
  address_0x01     _07998_  _15668_       Y
  data_bit2_n      _00147_  {u_ring.in_data\[2\]$_DFF_P_} QN
  ring_reset_n     net3406  rebuffer3406  Y
  status_read_n    _08051_  _15720_       Y
  response_bit9    _08437_  _16065_       Y
  response_bit12   _08443_  _16071_       Y
  chain_hop        _00051_  {u_ring.level\[18\]$_DFF_P_} QN
  scan_enable      net964   rebuffer964   Y
}

set nets [dict create]
foreach {name net_name driver pin} $taps {
  set net [$block findNet $net_name]
  if {$net == "NULL"} {
    utl::error FLW 821 "the released top has no net $net_name ($name)"
  }
  set found 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] getName] == $driver && [[$iterm getMTerm] getName] == $pin} {
      set found 1
    }
  }
  if {!$found} {
    utl::error FLW 822 "$net_name ($name) is not driven by $driver/$pin in the released top"
  }
  dict set nets $name $net
}

# The response bits' old data inputs, and the register of the chain hop
proc single_load {net inst_name pin} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] == $inst_name && [[$iterm getMTerm] getName] == $pin} {
      return $iterm
    }
  }
  utl::error FLW 823 "[$net getName] does not reach $inst_name/$pin"
}
set bit9_d [single_load [dict get $nets response_bit9] {u_ring.ring_out_data\[9\]$_DFF_P_} D]
set bit12_d [single_load [dict get $nets response_bit12] {u_ring.ring_out_data\[12\]$_DFF_P_} D]
set chain_next [single_load [dict get $nets chain_hop] {u_ring.level\[5\]$_DFF_P_} SI]
single_load [dict get $nets scan_enable] {u_ring.level\[18\]$_DFF_P_} SE

# Pins of every net before the change, to find the nets that it touches.
# A pin is named by its cell's id, which a renamed cell keeps.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getId]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [net_pins $net]
}

# The change. A gate reads nets of the released top or the outputs of
# gates above it; each output is a new net named after its function.
#
#   address_error_next = ring_reset_n & !clear_error & (address_error | execute & unmapped)
#   unmapped           = address >= 0x20 or 0x0A <= address <= 0x0F
#   clear_error        = write_access & address_0x01 & data bit 2
#   STATUS read, bit 9 = address_error, bit 12 = REVISION bit 0 = 1
#
# The flop holds address_error, so its QN is the flag's complement.
set gates {
  spare_ring_east_inverter_0 INVx2   {A address_bit3}                                   address_bit3_n
  spare_ring_east_nand2_2    NAND2x1 {A below_0x10 B address_bit3_n}                    not_below_0x08
  spare_ring_east_nor2_0     NOR2x1  {A execute_0x00_08 B execute_0x09}                 not_execute_0x08_09
  spare_ring_east_nand2_0    NAND2x1 {A execute B below_0x10_or_up}                     execute_low_or_up_n
  spare_ring_east_nand2_1    NAND2x1 {A not_below_0x08 B not_execute_0x08_09}           unmapped_low_n
  spare_ring_east_nor2_1     NOR2x1  {A execute_low_or_up_n B unmapped_low_n}           execute_unmapped
  spare_ring_east_inverter_1 INVx2   {A execute_unmapped}                               execute_unmapped_n
  spare_ring_west_nand2_2    NAND2x1 {A write_access B address_0x01}                    control_write_n
  spare_ring_east_oai21_0    OAI21x1 {A1 control_write_n A2 data_bit2_n B ring_reset_n} error_clear_or_reset
  spare_ring_east_aoi21_0    AOI21x1 {A1 address_error_n A2 execute_unmapped_n B error_clear_or_reset} address_error_next
  spare_ring_east_buffer_0   BUFx2   {A address_error_n}                                address_error_n_south
  spare_ring_east_buffer_1   BUFx2   {A status_read_n}                                  status_read_n_south
  spare_write_xbar0_inverter_0 INVx2 {A response_bit9}                                  response_bit9_n
  spare_write_xbar0_oai21_0  OAI21x1 {A1 status_read_n_south A2 address_error_n_south B response_bit9_n} response_bit9_eco
  spare_write_xbar0_inverter_1 INVx2 {A response_bit12}                                 response_bit12_n
  spare_write_xbar0_nand2_0  NAND2x1 {A response_bit12_n B status_read_n_south}         response_bit12_eco
}

# New nets first, so that a gate may read a gate listed after it
set flop [$block findInst spare_ring_east_flop_0]
dict set nets address_error_n [odb::dbNet_create $block eco2_address_error_n]
foreach {inst_name master pins output} $gates {
  dict set nets $output [odb::dbNet_create $block eco2_$output]
}

# A spare and its tie net are kept from the repairs, which the change lifts
# for the cells it takes
set used {}
foreach {inst_name master pins output} $gates {
  set inst [$block findInst $inst_name]
  if {$inst == "NULL" || ![string match ${master}_ASAP7_75t_* [[$inst getMaster] getName]]} {
    utl::error FLW 824 "no spare $master named $inst_name"
  }
  $inst setDoNotTouch 0
  foreach {pin name} $pins {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    if {$tie == "NULL" || ![string match spare_*_low [$tie getName]]} {
      utl::error FLW 825 "$inst_name/$pin is not a tied spare input"
    }
    $tie setDoNotTouch 0
    $iterm disconnect
    $iterm connect [dict get $nets $name]
  }
  [$inst findITerm Y] connect [dict get $nets $output]
  lappend used $inst_name
}

# The flag's flop: data from the gates, and one hop of the ring domain's
# chain, between level[18] and level[5]
foreach pin {D SI SE} {
  set iterm [$flop findITerm $pin]
  if {![string match spare_*_low [[$iterm getNet] getName]]} {
    utl::error FLW 825 "spare_ring_east_flop_0/$pin is not a tied spare input"
  }
  [$iterm getNet] setDoNotTouch 0
  $iterm disconnect
}
[$flop findITerm D] connect [dict get $nets address_error_next]
[$flop findITerm SI] connect [dict get $nets chain_hop]
[$flop findITerm SE] connect [dict get $nets scan_enable]
[$flop findITerm QN] connect [dict get $nets address_error_n]
$chain_next disconnect
$chain_next connect [dict get $nets address_error_n]

# The flop takes the register's name from the patched RTL's synthesis, so
# that the equivalence checks pair the two by name
set register_name {u_ring.address_error$_DFF_P_}
$flop rename $register_name
set channel [open $out/renamed.txt w]
puts $channel "spare_ring_east_flop_0 $register_name"
close $channel
lappend used $register_name

# Response bits 9 and 12 through the new gates
$bit9_d disconnect
$bit9_d connect [dict get $nets response_bit9_eco]
$bit12_d disconnect
$bit12_d connect [dict get $nets response_bit12_eco]

# Nets whose pins changed lose their wires
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] != [net_pins $net]} {
    lappend changed $name
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Spares taken from each group
set groups [dict create]
foreach name [lreplace $used end end spare_ring_east_flop_0] {
  regexp {^spare_(.*)_[a-z0-9]+_[0-9]+$} $name -> group
  dict incr groups $group
}
set channel [open $out/spares_used.txt w]
foreach name [lsort $used] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $channel [format "%s %s %.3f %.3f" $name [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $channel
set channel [open $out/changed_nets.txt w]
puts $channel [join [lsort $changed] \n]
close $channel
dict for {group count} $groups {
  utl::info FLW 826 "$count spares taken from group $group"
}
utl::info FLW 827 "[llength $used] spare cells used, [llength $changed] nets to route"

write_def $out/eco2_netlist.def
write_db $out/eco2_netlist.odb
