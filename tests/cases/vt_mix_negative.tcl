# ==============================================================================
# vt_mix_negative.tcl  Database with every second LVT cell made SLVT
# ==============================================================================

# vt_mix.py must fail on slvt_share, which comes out near half.
read_db $::env(VT_ODB)
set db [ord::get_db]

set swapped 0
set turn 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base] || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL" || [incr turn] % 2} continue
  $inst swapMaster $twin
  incr swapped
}
puts "swapped $swapped cells to SLVT"
write_db $::env(NEGATIVE_ODB)
