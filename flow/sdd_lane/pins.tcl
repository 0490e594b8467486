# Lane partition pins: those of a released DEF where KEPT_PINS_DEF names one,
# else by edge

# Every signal pin at its released place, layer and size. The top's pins
# face the partition's, so keeping these keeps the top's too.
proc place_kept_pins {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {\nPINS \d+ ;(.*)\nEND PINS} $text -> section]} {
    utl::error FLW 913 "$file has no PINS section"
  }
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set placed 0
  foreach statement [split $section ";"] {
    if {![regexp {^\s*- (\S+) \+ NET} $statement -> name] || [string match "*+ SPECIAL*" $statement]} {
      continue
    }
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $statement -> layer x0 y0 x1 y1] ||
        ![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\s*$} $statement -> x y]} {
      utl::error FLW 914 "$file: pin $name has no single shape placed north"
    }
    if {[$block findBTerm $name] == "NULL"} {
      utl::error FLW 915 "$file names a pin $name that the netlist lacks"
    }
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {($x + ($x0 + $x1) / 2.0) / $dbu}] [expr {($y + ($y0 + $y1) / 2.0) / $dbu}]] \
      -pin_size [list [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
    incr placed
  }
  set signals 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$placed != $signals} {
    utl::error FLW 916 "$file places $placed pins, the netlist has $signals"
  }
  utl::info FLW 917 "$placed pins placed as in $file"
}

if {[info exists ::env(KEPT_PINS_DEF)] && $::env(KEPT_PINS_DEF) != ""} {
  place_kept_pins $::env(KEPT_PINS_DEF)
  return
}

# Symbols come in from the west, where the lane ports and the partition's
# scan pins at the top sit
set_io_pin_constraint -region left:* -pin_names {sym_data[*] sym_valid sym_frame_start scan_in[*] scan_out[*]}

# Lane clock and scan enable from the channel to the north
set_io_pin_constraint -region top:* -pin_names {lane_clk scan_en}

# LLR words leave to the east, toward the lane's FIFO, which is also where the
# lane interface drives configuration and reset
set_io_pin_constraint -region right:* -pin_names {llr_data[*] llr_valid llr_frame_start discard_gray[*] cfg_level[*] cfg_isi[*] rst_n}
