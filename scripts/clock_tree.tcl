# ==============================================================================
# clock_tree.tcl  Clock arrivals and gated flops at one corner and mode
# ==============================================================================

# Run from the project root by scripts/clock_tree.py, which judges the lines.
set corner $::env(TREE_CORNER)
set mode   $::env(TREE_MODE)
set odb    $::env(TREE_ODB)
set spef   $::env(TREE_SPEF)

# ------------------------------------------------------------------------------
# Design, libraries and constraints of the flow
# ------------------------------------------------------------------------------

set flow_corners [list $corner]
source flow/setup.tcl
read_db $odb

set ::clock_tree_built 1
set ::env(FLOW_SDC) constraints/wcb_$mode.sdc
source flow/constraints.tcl

if {$spef ne ""} {
  read_spef -corner $corner $spef
  puts "TREE parasitics $spef"
} else {
  estimate_parasitics -placement
  puts "TREE parasitics estimated from placement"
}

# ------------------------------------------------------------------------------
# Arrivals at register clock pins
# ------------------------------------------------------------------------------

# Shift mode holds every clock gate open through SE, and OpenSTA then passes no
# clock edge through the gate. The case on scan_en is lifted for this
# measurement alone, since the gate's CLK to GCLK delay does not depend on SE.
if {$mode eq "scan"} {
  unset_case_analysis [get_ports scan_en]
}

foreach clock {core_clk cfg_clk} {
  set flops   0
  set macros  0
  set missing 0
  set times   {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[string match ICG* [$master getName]]} continue
    if {[$master isBlock]} { incr macros } else { incr flops }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      incr missing
      continue
    }
    lappend times $arrival
  }
  if {[llength $times] == 0} {
    puts "TREE arrival $clock $flops $macros $missing none"
    continue
  }
  set sorted [lsort -real $times]
  set total 0.0
  foreach time $times { set total [expr {$total + $time}] }
  puts [format "TREE arrival %s %d %d %d %.2f %.2f %.2f" $clock $flops $macros $missing \
    [lindex $sorted 0] [lindex $sorted end] [expr {$total / [llength $times]}]]
}

# ------------------------------------------------------------------------------
# Flops behind a clock gate
# ------------------------------------------------------------------------------

# Each flop's clock is followed back through buffers and inverters. It is gated
# when an ICG drives it, and free when the path ends on the clock port.
set gated 0
set free  0
set other 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF|SDF|ASYNC)} [$master getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set found other
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      set found free
      break
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] || [[$term getMTerm] getIoType] eq "OUTPUT"} { set driver $term }
    }
    if {$driver eq ""} break
    set name [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $name]} {
      set found gated
      break
    }
    if {![regexp {^(BUF|INV|CLKBUF|HB)} $name]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  incr $found
}
puts "TREE gating $gated $free $other"
