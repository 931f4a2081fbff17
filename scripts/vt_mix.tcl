# ==============================================================================
# vt_mix.tcl  Threshold flavour of every standard cell
# ==============================================================================

read_db $::env(VT_ODB)

# Fill, taps and decap carry no logic and stay out of the count.
set counts [dict create SL 0 L 0 other 0]
set physical 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $name] || [regexp {SPACER|WELLTAP|ENDCAP} [$master getType]]} {
    incr physical
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
    puts "VT unknown flavour $name"
  }
}
puts "VT counts [dict get $counts SL] [dict get $counts L] [dict get $counts other] $physical"
