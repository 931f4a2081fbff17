# ==============================================================================
# eco_edits.tcl  Proved edit list of a late change, applied in place
# ==============================================================================

set flow_corners {slow fast}
source flow/setup.tcl
read_db $::env(ECO_START)

set revision $::env(ECO_REVISION)
set block    [ord::get_db_block]
set db       [ord::get_db]

remove_fillers

set start_location [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} { dict set start_location [$inst getName] [$inst getLocation] }
}
set start_cells [dict size $start_location]

# The global route follows every edit, so its guides cover the touched nets.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
global_route -start_incremental

# ------------------------------------------------------------------------------
# Edit list
# ------------------------------------------------------------------------------

# The edits are searched on the database's own netlist and each one is
# proved against the new netlist before it is kept. ECO_EDITS names a list
# searched before on the same start, which the proof at the end judges again.
set liberty [concat [lsort [glob $::env(FLOW_LIB)/*_SS_*.lib]] \
  $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $platform/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
  $platform/lib/NLDM/fakeregfile_64x64.lib $platform/lib/NLDM/fakeregfile_32x46.lib]
if {[info exists ::env(ECO_EDITS)]} {
  file copy -force $::env(ECO_EDITS) $out/9_eco_edits.txt
} else {
  write_verilog $out/9_eco_start.v
  if {[catch {exec python3 flow/eco_cones.py rectify --db $out/9_eco_start.v --new $::env(ECO_NETLIST) \
        --liberty {*}$liberty --hold scan_en=0 scan_mode=0 --revision $revision --work $out \
        --report $reports/eco_rectify.txt --changes $reports/eco_changed.txt --out $out/9_eco_edits.txt 2>@1} search]} {
    puts $search
    error "ECO $revision: no proved edit list, see $reports/eco_rectify.txt"
  }
  puts $search
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

# Netlist names carry bus bits unescaped, the database escapes them.
proc db_name {name} { return [string map {[ \\[ ] \\]} $name] }

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} { error "ECO: no cell $name in the database" }
  return $inst
}

array set made_net {}
proc find_net {name} {
  if {[info exists ::made_net($name)]} { return $::made_net($name) }
  # Port nets keep their bus bits unescaped.
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} { set net [$::block findNet $name] }
  if {$net eq "NULL"} { error "ECO: no net $name in the database" }
  return $net
}

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} { error "ECO: no master $name" }
  return $master
}

# Nets that lose or gain a pin are listed for the route.
set touched [dict create]
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "ECO: [$inst getName] has no pin $pin" }
  if {[$iterm getNet] ne "NULL"} {
    dict set ::touched [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

set created {}
set swapped {}
set new_flops {}
set channel [open $out/9_eco_edits.txt]
foreach line [split [string trim [read $channel]] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 0} continue
  switch [lindex $words 0] {
    swap {
      # A swap keeps the cell's name, place and output nets, and counts as
      # resized. The masters differ in their pins, so the cell is made again.
      lassign $words - name master_name
      set inst [find_inst $name]
      set full_name [$inst getName]
      set location [$inst getLocation]
      set orient [$inst getOrient]
      set group [$inst getGroup]
      set outputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
        dict set touched [[$iterm getNet] getName] 1
        if {[$iterm isOutputSignal]} { lappend outputs [[$iterm getMTerm] getName] [$iterm getNet] }
      }
      odb::dbInst_destroy $inst
      set inst [odb::dbInst_create $block [find_master $master_name] $full_name]
      $inst setOrient $orient
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
      if {$group ne "NULL"} { $group addInst $inst }
      foreach {pin net} $outputs { connect $inst $pin $net }
      foreach {pin net} [lrange $words 3 end] { connect $inst $pin [find_net $net] }
      lappend swapped $inst
    }
    cell {
      lassign $words - name master_name output_pin output_net
      if {[$block findInst [db_name $name]] ne "NULL"} { error "ECO: cell $name exists already" }
      if {[$block findNet [db_name $output_net]] ne "NULL"} { error "ECO: net $output_net exists already" }
      set inst [odb::dbInst_create $block [find_master $master_name] [db_name $name]]
      set made_net($output_net) [odb::dbNet_create $block [db_name $output_net]]
      connect $inst $output_pin $made_net($output_net)
      foreach {pin net} [lrange $words 5 end] { connect $inst $pin [find_net $net] }
      lappend created $inst
    }
    flop {
      # A new flop gets its clock, scan enable and chain place once it is placed.
      lassign $words - name master_name output_pin output_net
      if {[$block findInst [db_name $name]] ne "NULL"} { error "ECO: cell $name exists already" }
      set inst [odb::dbInst_create $block [find_master $master_name] [db_name $name]]
      set made_net($output_net) [odb::dbNet_create $block [db_name $output_net]]
      connect $inst $output_pin $made_net($output_net)
      lappend created $inst
      lappend new_flops [list $inst [lrange $words 5 end]]
    }
    connect {
      lassign $words - name pin net
      connect [find_inst $name] $pin [find_net $net]
    }
    default { error "ECO: unparsed edit: $line" }
  }
}
close $channel

# ------------------------------------------------------------------------------
# First places
# ------------------------------------------------------------------------------

# Each new cell starts at the mean of the placed cells it connects to, over
# nets of up to 30 pins, in passes until every chain of new cells has
# followed its placed ends. Cells that reach placed cells only over larger
# nets take those in the end.
set new_names [dict create]
foreach inst [concat $created $swapped] { dict set new_names [$inst getName] 1 }
set unplaced [llength $created]
set net_limit 30
for {set pass 0} {$unplaced > 0} {incr pass} {
  set before $unplaced
  foreach inst $created {
    if {[$inst isPlaced]} continue
    set xs 0; set ys 0; set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $net_limit} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
        if {$pass == 0 && [dict exists $new_names [$neighbour getName]]} continue
        set box [$neighbour getBBox]
        set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2}]
        set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count == 0} continue
    $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
    $inst setPlacementStatus PLACED
  }
  set unplaced 0
  foreach inst $created { if {![$inst isPlaced]} { incr unplaced } }
  if {$pass > 0 && $unplaced == $before} {
    if {$net_limit > 30} break
    set net_limit 1000000
  }
}
foreach inst $created {
  if {![$inst isPlaced]} { error "ECO: [$inst getName] has no placed neighbour" }
}

# ------------------------------------------------------------------------------
# Buffers on widely read literals
# ------------------------------------------------------------------------------

# A literal that many edits read (slot_none_free enters a term of every slot)
# would otherwise drive them all from its old driver, an INVx1 there with a
# slew of 929 ps at SS. Its new loads go behind buffers, one for each group
# of up to 8 loads in a 20 um square, and those behind one root buffer next
# to the driver.
set group_size 8
set square [ord::microns_to_dbu 20]
set buffers 0
proc add_buffer {kind master_name source location} {
  set name [db_name "${::revision}_${kind}_[incr ::buffers]"]
  set inst [odb::dbInst_create $::block [find_master $master_name] $name]
  set net [odb::dbNet_create $::block ${name}_y]
  connect $inst A $source
  connect $inst Y $net
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend ::created $inst
  dict set ::new_names [$inst getName] 1
  return $net
}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $new_names [[$iterm getInst] getName]]} { lappend loads $iterm }
  }
  if {[llength $loads] <= $group_size} continue

  set squares [dict create]
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend squares "[expr {$x / $square}] [expr {$y / $square}]" $iterm
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { error "ECO: literal $name has no driver" }
  set root [add_buffer fanout BUFx12f_ASAP7_75t_L $net [[$driver getInst] getLocation]]
  set groups 0
  dict for {key members} $squares {
    for {set first 0} {$first < [llength $members]} {incr first $group_size} {
      set group [lrange $members $first [expr {$first + $group_size - 1}]]
      set xs 0; set ys 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] x y
        incr xs $x; incr ys $y
      }
      set count [llength $group]
      set leaf [add_buffer fanout BUFx4f_ASAP7_75t_L $root [list [expr {$xs / $count}] [expr {$ys / $count}]]]
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $leaf
      }
      incr groups
    }
  }
  puts "ECO literal $name: [llength $loads] new loads behind $groups buffers and a root buffer"
}

# ------------------------------------------------------------------------------
# Clock leaves and scan chains of new flops
# ------------------------------------------------------------------------------

# A new flop joins the leaf net of the nearest flop that shares its clock in
# the netlist, takes that flop's scan enable, and enters its chain just ahead
# of it. The chain report is read as text and names are compared without
# their escapes.
proc plain {name} { return [string map {\\ ""} $name] }
set chain_file $::env(ECO_CHAINS)
set channel [open $chain_file]
set chain_lines {}
foreach line [split [string trim [read $channel]] "\n"] {
  if {![regexp {^(\S+)\s+(\S+)$} $line -> chain name]} { error "ECO: unparsed line of $chain_file: $line" }
  lappend chain_lines [list $chain $name]
}
close $channel

set stitched {}
foreach entry $new_flops {
  lassign $entry flop twins
  lassign [$flop getLocation] x y
  set best ""
  set best_distance 1e18
  foreach twin $twins {
    set other [find_inst $twin]
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best_distance} { set best_distance $distance; set best $other }
  }
  set leaf [[$best findITerm CLK] getNet]
  connect $flop CLK $leaf
  connect $flop SE [[$best findITerm SE] getNet]
  connect $flop SI [[$best findITerm SI] getNet]
  connect $best SI [[$flop findITerm QN] getNet]

  set index -1
  set wanted [plain [$best getName]]
  for {set i 0} {$i < [llength $chain_lines]} {incr i} {
    if {[plain [lindex $chain_lines $i 1]] eq $wanted} { set index $i; break }
  }
  if {$index < 0} { error "ECO: [$best getName] is in no chain of $chain_file" }
  set chain [lindex $chain_lines $index 0]
  set chain_lines [linsert $chain_lines $index [list $chain [$flop getName]]]
  set line "[$flop getName] on leaf [$leaf getName] of [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um away, ahead of it in chain $chain"
  lappend stitched $line
  puts "ECO $line"
}
set channel [open $reports/scan_chains.txt w]
foreach line $chain_lines { puts $channel "[lindex $line 0] [lindex $line 1]" }
close $channel

# ------------------------------------------------------------------------------
# Hold on changed register inputs
# ------------------------------------------------------------------------------

# A copied cone can be far shorter than the logic it stands for (in eco2,
# csr_addr[1] reached csr_rdata[2] 3.6 ps inside the hold window at FF). The
# data pins of registers on touched nets are timed on placement parasitics,
# and each one under 10 ps of hold slack gets a delay cell in front of it, in
# up to three rounds.
set ::clock_tree_built 1
source flow/constraints.tcl
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set short {}
  foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] || ![$master isSequential]} continue
      set pin [[$iterm getMTerm] getName]
      if {$pin in {CLK SE SI}} continue
      set sta_pin [sta::find_pin "[[$iterm getInst] getName]/$pin"]
      if {$sta_pin eq "NULL"} { error "ECO: no timing pin [[$iterm getInst] getName]/$pin" }
      if {[get_property $sta_pin slack_min] < 10.0} { lappend short $iterm }
    }
  }
  puts "ECO hold round $round: [llength $short] register inputs under 10 ps"
  if {[llength $short] == 0} break
  foreach iterm $short {
    set delayed [add_buffer hold HB1xp67_ASAP7_75t_L [$iterm getNet] [[$iterm getInst] getLocation]]
    $iterm disconnect
    $iterm connect $delayed
  }
}

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# Only the new and swapped cells move: every other placed cell is locked.
join_hazard_group
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
global_connect

set moved 0
set swapped_moved 0
dict for {name location} $start_location {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getLocation] eq $location} continue
  if {[dict exists $new_names $name]} { incr swapped_moved } else { incr moved }
}

set channel [open $reports/eco_changes.txt w]
puts $channel "revision $revision, netlist $::env(ECO_NETLIST), start $::env(ECO_START)"
puts $channel "start cells placed $start_cells, added [llength $created], swapped [llength $swapped], swapped and moved $swapped_moved, other cells moved $moved"
puts $channel "nets to route [dict size $touched]"
foreach line $stitched { puts $channel "new flop $line" }
foreach inst $swapped { puts $channel "swapped [[$inst getMaster] getName] [$inst getName]" }
foreach inst $created { puts $channel "added [[$inst getMaster] getName] [$inst getName]" }
foreach name [lsort [dict keys $touched]] { puts $channel "route $name" }
close $channel
puts "ECO [llength $created] cells added, [llength $swapped] swapped ($swapped_moved of them moved), $moved of $start_cells other placed cells moved, [dict size $touched] nets to route"
if {$moved > 0} { error "ECO $revision: legalization moved $moved cells that no edit touched" }

# ------------------------------------------------------------------------------
# Proof of the result
# ------------------------------------------------------------------------------

write_verilog $out/9_eco_netlist.v
if {[catch {exec python3 flow/eco_cones.py prove --db $out/9_eco_netlist.v --new $::env(ECO_NETLIST) \
      --liberty {*}$liberty --hold scan_en=0 scan_mode=0 --registers-only --work $out \
      --report $reports/eco_proof.txt 2>@1} proof]} {
  puts $proof
  error "ECO $revision: the changed database is not proved equal to $::env(ECO_NETLIST), see $reports/eco_proof.txt"
}
puts $proof

# ------------------------------------------------------------------------------
# Global route of the touched nets
# ------------------------------------------------------------------------------

# Only the touched nets lose their wires; the detailed route of
# flow/eco_droute.tcl routes them on the guides written here.
set route_nets {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend route_nets $name
}
global_route -end_incremental
write_db $out/9_eco_groute.odb
flow_record $revision "[llength $created] cells added, [llength $swapped] swapped, $moved of $start_cells other cells moved, [llength $route_nets] nets to route"
