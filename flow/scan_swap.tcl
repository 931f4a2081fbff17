# ==============================================================================
# scan_swap.tcl  Scan flops in place of plain flops
# ==============================================================================

source flow/setup.tcl
read_db $out/3_pdn.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

# ------------------------------------------------------------------------------
# Flop swap
# ------------------------------------------------------------------------------

# DFFHQNx1 and SDFHx1 share CLK, D and QN, but odb swaps only masters with
# equal pins, so each flop is rebuilt under its own name and in its own group.
# Flops with an asynchronous clear (the reset synchronizers) have no scan twin
# and stay as they are.
set plain [$db findMaster DFFHQNx1_ASAP7_75t_L]
set scan  [$db findMaster SDFHx1_ASAP7_75t_L]
set swapped 0
set kept    [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master ne $plain} {
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      dict incr kept [$master getName]
    }
    continue
  }
  set name  [$inst getName]
  set group [$inst getGroup]
  set nets  [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_plain"
  set flop [odb::dbInst_create $block $scan $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $scan_en
  if {$group ne "NULL"} { $group addInst $flop }
  odb::dbInst_destroy $inst
  incr swapped
}
puts "SCAN $swapped flops swapped to SDFHx1"
dict for {name count} $kept {
  puts "SCAN $count $name left without scan"
}

# ------------------------------------------------------------------------------
# Clock gate test enables
# ------------------------------------------------------------------------------

# Synthesis tied the test pin of its own gates low. They take scan_en, so that
# every gated flop is clocked in shift, and the tie cells left idle are removed.
set joined 0
set ties   [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if {$net eq $scan_en} continue
  set driver ""
  if {$net ne "NULL"} {
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
  }
  if {$net ne "NULL" && ($driver eq "" || ![string match TIELO* [[$driver getMaster] getName]])} {
    puts "SCAN [$inst getName] keeps its test enable from [$net getName]"
    continue
  }
  $pin disconnect
  $pin connect $scan_en
  incr joined
  if {$driver ne ""} { dict set ties [$driver getName] $driver }
}

set removed 0
# Tie cells go in name order. Sorting the handles, whose text holds an address,
# freed them in an order that changed from start to start, and with it the ids
# of later objects and the placement (runs M3 and M4).
foreach name [lsort [dict keys $ties]] {
  set tie [dict get $ties $name]
  set net [[$tie findITerm L] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "SCAN $joined clock gates joined to scan_en, $removed tie cells removed"

write_db $out/4_scan.odb

flow_record scan "$swapped flops swapped, $joined clock gate test pins on scan_en"
