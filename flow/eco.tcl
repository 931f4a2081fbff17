# ==============================================================================
# eco.tcl  Threshold-swap timing ECO on the routed database
# ==============================================================================

# An LVT cell and its SLVT twin share footprint and pins, so a swap between
# them leaves every wire in place. Buffers or resized cells would need the
# router again, which took longer on the whole block than the first detailed
# route. Each round picks the swaps with extracted parasitics and applies them
# in a session of its own, because swapMaster crashes with a SPEF loaded.

set flow_corners {slow fast}
source flow/setup.tcl
set step  $::env(ECO_STEP)
set round $::env(ECO_ROUND)
read_db $out/9_eco_work.odb
set ::clock_tree_built 1
source flow/constraints.tcl

set block   [ord::get_db_block]
set tech_db [ord::get_db]
set picks   $out/eco_picks_$round.txt

# ------------------------------------------------------------------------------
# Apply the picks of a round
# ------------------------------------------------------------------------------

if {$step eq "apply"} {
  set channel [open $picks]
  set applied 0
  while {[gets $channel line] >= 0} {
    lassign $line name twin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "ECO no instance $name" }
    $inst swapMaster [$tech_db findMaster $twin]
    incr applied
  }
  close $channel
  check_placement
  write_db $out/9_eco_work.odb
  puts "ECO round $round applied $applied swaps"
  exit
}

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco.spef
read_spef -corner slow $out/eco.spef
read_spef -corner fast $out/eco.spef

set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
report_checks -path_delay max -corner slow -digits 1 > $reports/eco_round_$round.rpt
report_checks -path_delay min -corner fast -digits 1 >> $reports/eco_round_$round.rpt
puts [format "ECO round %d timing: setup %.1f ps, hold %.1f ps" $round $setup $hold]

# ------------------------------------------------------------------------------
# Picks on failing paths
# ------------------------------------------------------------------------------

# The twin of a cell in the other threshold flavour, or NULL
proc eco_twin {master from to} {
  set name [$master getName]
  if {![string match *_ASAP7_75t_$from $name]} { return "NULL" }
  return [$::tech_db findMaster [regsub "_$from\$" $name "_$to"]]
}

# The cells that drive along each failing path, read from the path report,
# since walking path objects from Tcl crashed the timer here. A hold swap
# keeps keep_ps of setup slack at the cell, and a setup swap the same of hold.
proc eco_pick {side corner margin from to keep_ps} {
  set report $::out/eco_paths.rpt
  report_checks -path_delay $side -corner $corner -group_path_count 500 -endpoint_path_count 1 \
    -slack_max [expr {$margin - 1e-3}] -format full -digits 1 > $report
  set other [expr {$side eq "min" ? "slack_max" : "slack_min"}]
  set chosen [dict create]
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s*[-\d.]+\s+[-\d.]+\s+[v^]\s+(\S+)/(Y|QN|Q|CON|SN)\s+\((\S+)\)} $line -> name pin cell]} continue
    set driver [sta::find_pin $name/$pin]
    if {$driver eq "NULL"} { error "ECO no pin $name/$pin" }
    set inst [sta::sta_to_db_inst [$driver instance]]
    if {[[$inst getMaster] isBlock] || [regexp {^(clkbuf|clkpad|delaybuf)} [$inst getName]]} continue
    set twin [eco_twin [$inst getMaster] $from $to]
    if {$twin eq "NULL"} continue
    if {[get_property $driver $other] < $keep_ps} continue
    dict set chosen [$inst getName] [$twin getName]
  }
  close $channel
  return $chosen
}

# Setup goes to SLVT, hold to LVT, and a cell picked for both stays.
set setup_picks [eco_pick max slow 3.0 L SL 10.0]
set hold_picks  [eco_pick min fast 3.0 SL L 40.0]
set channel [open $picks w]
dict for {name twin} [dict merge $hold_picks $setup_picks] {
  puts $channel [list $name $twin]
}
close $channel
puts [format "ECO round %d picks: %d for setup, %d for hold" $round [dict size $setup_picks] [dict size $hold_picks]]
flow_record eco [format "round %d, setup %.1f ps, hold %.1f ps, %d swaps for setup and %d for hold" \
  $round $setup $hold [dict size $setup_picks] [dict size $hold_picks]]
