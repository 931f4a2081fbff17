# ==============================================================================
# eco_apply.tcl  Late change applied to the routed database
# ==============================================================================

source flow/setup.tcl
source flow/eco_route.tcl
source flow/eco_netlist.tcl
read_db $::env(ECO_START)

set revision $::env(ECO_REVISION)
set block    [ord::get_db_block]
set db       [ord::get_db]

# ECO_STOP=place ends the stage after legalization, for counting only.
set stop     [expr {[info exists ::env(ECO_STOP)] ? $::env(ECO_STOP) : ""}]

remove_fillers

set start_location [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} { dict set start_location [$inst getName] [$inst getLocation] }
}
set start_cells [dict size $start_location]

# The same global-route settings as the route stage
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
global_route -start_incremental

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

read_db_netlist
read_new_netlist $::env(ECO_NETLIST)

array set db_register {}
foreach key [array names master db,*] {
  set name [string range $key 3 end]
  if {[cell_kind $master($key)] in {register macro}} { set db_register([register_key $name]) $name }
}

puts "ECO [find_cuts] named nets as cut points"

# Flops without an RTL name carry Yosys's cell number (u_lookup.gate_2612),
# which moves from one synthesis to the next. Such a flop of the netlist that
# the database lacks is paired with an unpaired one of the database whose
# data input has the same value.
set new_registers [dict create]
foreach key [array names master new,*] {
  if {[cell_kind $master($key)] eq "register"} { dict set new_registers [register_key [string range $key 4 end]] 1 }
}
set unnamed_db [dict create]
foreach register [lsort [array names db_register]] {
  set name $db_register($register)
  if {[dict exists $new_registers $register]} continue
  if {[regexp {\.gate_[0-9]+$} $register] && [cell_kind $master(db,$name)] eq "register"} {
    dict set unnamed_db [net_value db [pin_net db $name D]] $register
  }
}
set paired 0
foreach key [lsort [array names master new,*]] {
  set name [string range $key 4 end]
  set register [register_key $name]
  if {[cell_kind $master($key)] ne "register" || [info exists db_register($register)]} continue
  if {![regexp {\.gate_[0-9]+$} $register]} continue
  set word [net_value new [pin_net new $name D]]
  if {![dict exists $unnamed_db $word]} continue
  set register_alias($register) [dict get $unnamed_db $word]
  dict unset unnamed_db $word
  incr paired
}
forget_numbers
puts "ECO $paired flops without an RTL name paired by their data input"
array set db_name_of {}
foreach key [array names driver db,*] {
  set net [string range $key 3 end]
  set db_name_of([cut_name $net]) $net
}

# Database nets by structure and by balanced value. A net driven by a logic
# cell is preferred to its buffered copies.
array set db_by_number {}
array set db_by_value {}
foreach key [array names driver db,*] {
  set net [string range $key 3 end]
  lassign $driver($key) inst pin
  set kind [expr {$inst eq "" ? "port" : [cell_kind $master(db,$inst)]}]
  if {$kind eq "gate"} continue
  set number_of [net_number db $net]
  if {![info exists db_by_number($number_of)] || $kind ne "buffer"} { set db_by_number($number_of) $net }
  set word [net_value db $net]
  if {[balanced $word] && (![info exists db_by_value($word)] || $kind ne "buffer")} { set db_by_value($word) $net }
}

# ------------------------------------------------------------------------------
# Changed pins
# ------------------------------------------------------------------------------

proc clock_pin {pin} { return [expr {$pin in {CLK rclk wclk}}] }

# Clock gate of a database flop: its clock net traced back through the tree
proc db_clock_gate {flop} {
  global driver master
  set net [pin_net db $flop CLK]
  while {[info exists driver(db,$net)]} {
    lassign $driver(db,$net) inst pin
    if {$inst eq ""} { return "port:$pin" }
    if {[cell_kind $master(db,$inst)] eq "gate"} { return $inst }
    if {[cell_kind $master(db,$inst)] ni {buffer inverter}} { return "" }
    set net [pin_net db $inst A]
  }
  return ""
}

set targets {}
set new_flops {}
set clock_members [dict create]
foreach key [lsort [array names master new,*]] {
  set name [string range $key 4 end]
  set kind [cell_kind $master($key)]
  if {$kind eq "register"} { dict lappend clock_members [pin_net new $name CLK] $name }
  if {$kind ni {register macro}} continue
  set register [register_key $name]
  if {![info exists db_register($register)]} {
    if {$kind eq "macro"} { error "ECO: macro $name is not in the database" }
    lappend new_flops $name
    continue
  }
  foreach entry $pins(new,$name) {
    lassign $entry pin net direction
    if {$direction ne "input" || [clock_pin $pin]} continue
    set db_net [pin_net db $db_register($register) $pin]
    if {$db_net eq "" || ![nets_match new $net db $db_net]} {
      lappend targets [list pin $db_register($register) $pin $net]
    }
  }
}

# Clock gates are matched through the flops they drive.
foreach key [lsort [array names master new,*]] {
  set name [string range $key 4 end]
  if {[cell_kind $master($key)] ne "gate"} continue
  set gate ""
  foreach flop [expr {[dict exists $clock_members [pin_net new $name GCLK]] ? [dict get $clock_members [pin_net new $name GCLK]] : {}}] {
    if {[info exists db_register([register_key $flop])]} {
      set gate [db_clock_gate $db_register([register_key $flop])]
      break
    }
  }
  if {$gate eq "" || [string match port:* $gate]} { error "ECO: clock gate $name has no counterpart in the database" }
  set net [pin_net new $name ENA]
  if {![nets_match new $net db [pin_net db $gate ENA]]} { lappend targets [list pin $gate ENA $net] }
}

# A named net whose own cone changed gets a new driver, and keeps its loads.
foreach name [lsort [array names cut]] {
  if {![drivers_match $name $db_name_of($name)]} {
    lappend targets [list net $db_name_of($name) "" $name]
  }
}

# The scan outputs are tied low in the RTL and joined to the chains in layout.
foreach port $output_ports {
  if {[string match scan_out* $port]} continue
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "ECO: no port $port in the database" }
  if {[$bterm getNet] eq "NULL" || ![nets_match new $port db [[$bterm getNet] getName]]} {
    lappend targets [list port $port "" $port]
  }
}

# Flops of the start that the netlist no longer has are kept, and listed.
set new_keys [dict create]
foreach key [array names master new,*] {
  if {[cell_kind $master($key)] eq "register"} { dict set new_keys [register_key [string range $key 4 end]] 1 }
}
set unmatched {}
foreach register [lsort [array names db_register]] {
  if {[cell_kind $master(db,$db_register($register))] eq "register" && ![dict exists $new_keys $register]} {
    lappend unmatched $register
  }
}

puts "ECO [llength $targets] changed pins, [llength $new_flops] new flops, [llength $unmatched] flops of the start not in the netlist"

# ------------------------------------------------------------------------------
# New cells
# ------------------------------------------------------------------------------

set created {}
set touched [dict create]
array set made_net {}

proc db_name {name} { return [string map {[ \\[ ] \\]} $name] }

proc new_cell_name {name} {
  regsub {([^.]*)$} $name "${::revision}_\\1" name
  return [db_name $name]
}

proc new_net {name} {
  set base [db_name "$::revision\_$name"]
  set candidate $base
  for {set i 1} {[$::block findNet $candidate] ne "NULL"} {incr i} { set candidate ${base}_$i }
  return [odb::dbNet_create $::block $candidate]
}

# The ECO route gives a new cell the access points of a placed cell of its
# master and orientation, so a master placed nowhere in both row orientations
# is exchanged for a size or flavour of the same function that is (trial EC2
# of record R10). A function placed nowhere stays, and stops the route.
set placed_orients [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} { dict set placed_orients [[$inst getMaster] getName] [$inst getOrient] 1 }
}

proc placed_twin {master_name} {
  set orients [expr {[dict exists $::placed_orients $master_name] ? [dict get $::placed_orients $master_name] : {}}]
  return [expr {[dict exists $orients R0] && [dict exists $orients MX]}]
}

proc usable_master {master_name} {
  if {[placed_twin $master_name]} { return $master_name }
  set function [cell_function $master_name]
  set pins [lsort [lmap mterm [[$::db findMaster $master_name] getMTerms] {$mterm getName}]]
  regexp {_ASAP7_75t_(L|SL)$} $master_name -> flavour
  set best ""
  foreach candidate [lsort [dict keys $::placed_orients]] {
    if {[cell_function $candidate] ne $function || ![placed_twin $candidate]} continue
    if {[lsort [lmap mterm [[$::db findMaster $candidate] getMTerms] {$mterm getName}]] ne $pins} continue
    if {$best eq "" || [string match *_$flavour $candidate]} { set best $candidate }
    if {[string match *_$flavour $candidate]} break
  }
  if {$best eq ""} {
    puts "ECO $master_name has no placed twin of its function, and the route will ask for one"
    return $master_name
  }
  return $best
}

proc create_cell {master_name name} {
  set master_name [usable_master $master_name]
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} { error "ECO: no master $master_name" }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} { error "ECO: cell $name could not be created" }
  lappend ::created $inst
  return $inst
}

# A database net with the function of a net of the new netlist, built from
# the new netlist's cells where the database has none
proc db_net_for {net} {
  global made_net db_by_number db_by_value driver master block db_register touched
  if {[info exists made_net($net)]} { return $made_net($net) }
  set number_of [net_number new $net]
  set word [net_value new $net]
  if {[info exists ::cut($net)]} {
    set result [$block findNet $::db_name_of($net)]
  } elseif {[info exists db_by_number($number_of)]} {
    set result [$block findNet $db_by_number($number_of)]
  } elseif {[info exists db_by_value($word)] && [balanced $word]} {
    set result [$block findNet $db_by_value($word)]
  } else {
    if {![info exists driver(new,$net)]} { error "ECO: net $net of the netlist has no driver" }
    lassign $driver(new,$net) inst pin
    if {$inst eq ""} {
      set bterm [$block findBTerm $pin]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "ECO: no input port $pin in the database" }
      set result [$bterm getNet]
    } else {
      switch [cell_kind $master(new,$inst)] {
        buffer { return [set made_net($net) [db_net_for [pin_net new $inst A]]] }
        register {
          set register [register_key $inst]
          if {![info exists db_register($register)]} { error "ECO: register $register not created" }
          set iterm [[$block findInst $db_register($register)] findITerm $pin]
          set result [$iterm getNet]
          if {$result eq "NULL"} {
            set result [new_net $net]
            $iterm connect $result
          }
        }
        macro - gate { error "ECO: net $net comes from $inst, which has no match in the database" }
        default {
          set result [new_net $net]
          set made_net($net) $result
          copy_cell $inst $pin $result
        }
      }
    }
  }
  set made_net($net) $result
  dict set touched [$result getName] 1
  return $result
}

# A cell of the new netlist with its output on a database net
proc copy_cell {inst pin net} {
  set cell [create_cell $::master(new,$inst) [new_cell_name $inst]]
  [$cell findITerm $pin] connect $net
  foreach entry $::pins(new,$inst) {
    lassign $entry input_pin input_net direction
    if {$direction ne "input"} continue
    set source [db_net_for $input_net]
    [$cell findITerm $input_pin] connect $source
    dict set ::touched [$source getName] 1
  }
}

# New flops take the scan twin of their cell, as flow/scan_swap.tcl does.
foreach name $new_flops {
  set cell $master(new,$name)
  if {$cell eq "DFFHQNx1_ASAP7_75t_L"} { set cell SDFHx1_ASAP7_75t_L }
  set flop [create_cell $cell [db_name $name]]
  set db_register([register_key $name]) [$flop getName]
}

# Sweep a net that has lost its loads, and the cells that drove only it. Nets
# are destroyed only after the incremental global route, which stops with
# signal 11 in updateDirtyRoutes on a dirty net destroyed meanwhile (trial
# EC1 of record R10).
set removed {}
set doomed {}
proc sweep {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} return
  if {[llength [$net getBTerms]] > 0} return
  set source ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
  }
  if {$source eq ""} {
    dict unset ::touched $name
    lappend ::doomed $net
    return
  }
  if {[cell_kind [[$source getMaster] getName]] ni {logic buffer inverter tie}} return
  dict unset ::touched $name
  sweep_cell $source
}

proc sweep_cell {cell} {
  if {[cell_kind [[$cell getMaster] getName]] ni {logic buffer inverter tie}} return
  set inputs {}
  set outputs {}
  foreach iterm [$cell getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    if {[$iterm isInputSignal]} { lappend inputs [[$iterm getNet] getName] }
    if {[$iterm isOutputSignal]} { lappend outputs [$iterm getNet] }
  }
  lappend ::removed [$cell getName]
  odb::dbInst_destroy $cell
  foreach net $outputs {
    dict unset ::touched [$net getName]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { lappend ::doomed $net }
  }
  foreach input $inputs {
    dict set ::touched $input 1
    sweep $input
  }
}

# ------------------------------------------------------------------------------
# Patches
# ------------------------------------------------------------------------------

# Cells that db_net_for would create for a net, counted without creating them
proc cells_needed {net seen_name} {
  upvar $seen_name seen
  global made_net db_by_number db_by_value driver master cut
  if {[info exists seen($net)]} { return 0 }
  set seen($net) 1
  if {[info exists made_net($net)] || [info exists cut($net)] || [info exists db_by_number([net_number new $net])]} { return 0 }
  set word [net_value new $net]
  if {[info exists db_by_value($word)] && [balanced $word]} { return 0 }
  if {![info exists driver(new,$net)]} { return 0 }
  lassign $driver(new,$net) inst pin
  if {$inst eq ""} { return 0 }
  switch [cell_kind $master(new,$inst)] {
    buffer   { return [cells_needed [pin_net new $inst A] seen] }
    register - macro - gate { return 0 }
  }
  set count 1
  foreach entry $::pins(new,$inst) {
    lassign $entry input_pin input_net direction
    if {$direction eq "input"} { incr count [cells_needed $input_net seen] }
  }
  return $count
}

# A changed function is patched onto its old one where that is cheaper than
# its cone: new = old OR h, old AND h, old OR NOT h, old AND NOT h or old XOR
# h, with h a net of the new cone. The value test decides, as for matching.
set patch_cells {OR OR2x2_ASAP7_75t_L AND AND2x2_ASAP7_75t_L XOR XOR2x1_ASAP7_75t_L}
proc best_patch {new_net new_word old_word} {
  global driver master value_mask
  set seen_all [dict create]
  set cone {}
  set queue [list $new_net]
  while {[llength $queue] > 0 && [llength $cone] < 400} {
    set queue [lassign $queue net]
    if {[dict exists $seen_all $net]} continue
    dict set seen_all $net 1
    if {$net ne $new_net} { lappend cone $net }
    if {[info exists ::cut($net)] || ![info exists driver(new,$net)]} continue
    lassign $driver(new,$net) inst pin
    if {$inst eq "" || [cell_kind $master(new,$inst)] in {register macro gate}} continue
    foreach entry $::pins(new,$inst) {
      lassign $entry input_pin input_net direction
      if {$direction eq "input"} { lappend queue $input_net }
    }
  }
  array set full_seen {}
  set best [list [cells_needed $new_net full_seen] copy {}]
  foreach net $cone {
    set word [net_value new $net]
    set inverse [expr {$word ^ $value_mask}]
    array unset seen
    array set seen {}
    set needed [cells_needed $net seen]
    set forms [list \
      OR  0 [expr {($old_word | $word) == $new_word}] \
      AND 0 [expr {($old_word & $word) == $new_word}] \
      OR  1 [expr {($old_word | $inverse) == $new_word}] \
      AND 1 [expr {($old_word & $inverse) == $new_word}] \
      XOR 0 [expr {($old_word ^ $word) == $new_word}]]
    foreach {operator invert fits} $forms {
      if {!$fits} continue
      set cost [expr {1 + $invert + $needed}]
      if {$cost < [lindex $best 0]} { set best [list $cost $operator [list $net $invert]] }
    }
  }

  return $best
}

proc patch_literal {net invert} {
  set source [db_net_for $net]
  if {!$invert} { return $source }
  set inverter [create_cell INVx1_ASAP7_75t_L [db_name "$::revision\_patch_[incr ::patch_count]"]]
  [$inverter findITerm A] connect $source
  set result [new_net "patch_${::patch_count}_y"]
  [$inverter findITerm Y] connect $result
  dict set ::touched [$source getName] 1
  dict set ::touched [$result getName] 1
  return $result
}

# The patch cell drives the given net, or a new one.
proc apply_patch {patch old_net {result ""}} {
  lassign $patch cost operator literal
  set source [patch_literal {*}$literal]
  set cell [create_cell [dict get $::patch_cells $operator] [db_name "$::revision\_patch_[incr ::patch_count]"]]
  [$cell findITerm A] connect $old_net
  [$cell findITerm B] connect $source
  if {$result eq ""} { set result [new_net "patch_${::patch_count}_y"] }
  [$cell findITerm Y] connect $result
  foreach net [list $old_net $source $result] { dict set ::touched [$net getName] 1 }
  return $result
}
set patch_count 0
set patched 0

# Cones of the changed pins, then the new flops' data pins. Old cells are
# swept only once every cone is built, since a cone may reuse their nets.
set old_nets {}
set old_drivers {}
foreach target $targets {
  lassign $target kind owner pin net
  if {$kind eq "net"} {
    set net_db [$block findNet $owner]
    set patch [best_patch $net [driver_value new $net] [driver_value db $owner]]
    if {[lindex $patch 1] ne "copy"} {
      # The old driver moves to a net of its own, which the patch reads.
      set old_driver [$net_db getFirstOutput]
      set old [new_net "${net}_old"]
      $old_driver disconnect
      $old_driver connect $old
      apply_patch $patch $old $net_db
      incr patched
      continue
    }
  }
  if {$kind eq "pin"} {
    set iterm [[$block findInst $owner] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      set patch [best_patch $net [net_value new $net] [net_value db [$old getName]]]
      if {[lindex $patch 1] ne "copy"} {
        set result [apply_patch $patch $old]
        $iterm disconnect
        $iterm connect $result
        incr patched
        continue
      }
    }
  }
  if {$kind eq "net"} {
    set net_db [$block findNet $owner]
    set old_driver [$net_db getFirstOutput]
    $old_driver disconnect
    lassign $driver(new,$net) inst pin
    copy_cell $inst $pin $net_db
    dict set touched $owner 1
    lappend old_drivers [$old_driver getInst]
    continue
  }
  set source [db_net_for $net]
  if {$kind eq "port"} {
    set bterm [$block findBTerm $owner]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $source
  } else {
    set iterm [[$block findInst $owner] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $source
  }
  if {$old ne "NULL"} { lappend old_nets [$old getName]; dict set touched [$old getName] 1 }
}
foreach name $new_flops {
  set flop [$block findInst [db_name $name]]
  foreach entry $pins(new,$name) {
    lassign $entry pin net direction
    if {[clock_pin $pin]} continue
    if {$direction eq "input"} {
      [$flop findITerm $pin] connect [db_net_for $net]
    } elseif {![info exists made_net($net)]} {
      set made_net($net) [new_net $net]
      [$flop findITerm $pin] connect $made_net($net)
      dict set touched [$made_net($net) getName] 1
    }
  }
}

foreach cell $old_drivers { sweep_cell $cell }
foreach name $old_nets { sweep $name }

# ------------------------------------------------------------------------------
# First places
# ------------------------------------------------------------------------------

# Each new cell starts at the mean of the placed cells it connects to, over
# nets of up to 30 pins, in passes until every chain of new cells has
# followed its placed ends. Cells that reach placed cells only over larger
# nets take those in the end.
set new_names [dict create]
foreach inst $created { dict set new_names [$inst getName] 1 }
set unplaced [llength $created]
set net_limit 30
for {set pass 0} {$unplaced > 0} {incr pass} {
  set before $unplaced
  foreach inst $created {
    if {$pass > 0 && [$inst isPlaced]} continue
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
# Clock leaves and scan chains of new flops
# ------------------------------------------------------------------------------

# A new flop joins the leaf net of the nearest flop under the same clock gate
# in the netlist, takes that flop's scan enable, and enters its chain just
# ahead of it.
set chain_file $::env(ECO_CHAINS)
# Report lines are read as text, and names compared without their escapes.
set channel [open $chain_file]
set chain_lines {}
foreach line [split [string trim [read $channel]] "\n"] {
  if {![regexp {^(\S+)\s+(\S+)$} $line -> chain name]} { error "ECO: unparsed line of $chain_file: $line" }
  lappend chain_lines [list $chain $name]
}
close $channel
set stitched {}
foreach name $new_flops {
  set flop [$block findInst [db_name $name]]
  lassign [$flop getLocation] x y
  set best ""
  set best_distance 1e18
  foreach member [dict get $clock_members [pin_net new $name CLK]] {
    set register [register_key $member]
    if {[lsearch -exact $new_flops $member] >= 0 || ![info exists db_register($register)]} continue
    set other [$block findInst $db_register($register)]
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best_distance} { set best_distance $distance; set best $other }
  }
  if {$best eq ""} { error "ECO: no flop of the clock gate of $name in the database" }
  set leaf [[$best findITerm CLK] getNet]
  [$flop findITerm CLK] connect $leaf
  dict set touched [$leaf getName] 1
  puts "ECO $name joins leaf [$leaf getName] of [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um away"
  if {[$flop findITerm SI] eq "NULL"} continue

  set scan_enable [[$best findITerm SE] getNet]
  [$flop findITerm SE] connect $scan_enable
  set previous [[$best findITerm SI] getNet]
  [$best findITerm SI] disconnect
  [$best findITerm SI] connect [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect $previous
  foreach net [list $scan_enable $previous [[$flop findITerm QN] getNet]] { dict set touched [$net getName] 1 }
  set index -1
  set wanted [cut_name [$best getName]]
  for {set i 0} {$i < [llength $chain_lines]} {incr i} {
    if {[cut_name [lindex $chain_lines $i 1]] eq $wanted} { set index $i; break }
  }
  if {$index < 0} { error "ECO: [$best getName] is in no chain of $chain_file" }
  set chain [lindex [lindex $chain_lines $index] 0]
  set chain_lines [linsert $chain_lines $index [list $chain [$flop getName]]]
  lappend stitched "[$flop getName] ahead of [$best getName] in chain $chain"
}
set channel [open $reports/scan_chains.txt w]
foreach line $chain_lines { puts $channel "[lindex $line 0] [lindex $line 1]" }
close $channel

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# Only the new cells move: every other placed cell is locked meanwhile.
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
dict for {name location} $start_location {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne $location} { incr moved }
}

set channel [open $reports/eco_changes.txt w]
puts $channel "revision $revision, netlist $::env(ECO_NETLIST), start $::env(ECO_START)"
puts $channel "start cells placed [dict size $start_location], added [llength $created], removed [llength $removed], moved $moved"
foreach target $targets { puts $channel "changed [lrange $target 0 2]" }
foreach name $new_flops { puts $channel "new flop [db_name $name]" }
foreach line $stitched { puts $channel "stitched $line" }
foreach name $unmatched { puts $channel "kept flop $name" }
foreach inst $created { puts $channel "added [[$inst getMaster] getName] [$inst getName]" }
foreach name $removed { puts $channel "removed $name" }
close $channel
set added [llength $created]
puts "ECO $patched of [llength $targets] changed pins patched onto their old function"
puts "ECO $added cells added, [llength $removed] removed, $moved of $start_cells placed cells moved, [dict size $touched] nets to route"

# ------------------------------------------------------------------------------
# Proof of the result
# ------------------------------------------------------------------------------

# Every register, macro and clock gate input and every output port of the
# changed database is proved against the new netlist by SAT, with scan held
# off. A point that is not proved equal stops the stage.
write_verilog $out/9_eco_netlist.v
set liberty [concat [lsort [glob $::env(FLOW_LIB)/*_SS_*.lib]] \
  $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $platform/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
  $platform/lib/NLDM/fakeregfile_64x64.lib $platform/lib/NLDM/fakeregfile_32x46.lib]
if {[catch {exec python3 flow/eco_cones.py prove --db $out/9_eco_netlist.v --new $::env(ECO_NETLIST) \
      --liberty {*}$liberty --hold scan_en=0 scan_mode=0 --registers-only --work $out \
      --report $reports/eco_proof.txt 2>@1} proof]} {
  puts $proof
  error "ECO $revision: the changed database is not proved equal to $::env(ECO_NETLIST), see $reports/eco_proof.txt"
}
puts $proof

if {$stop eq "place"} {
  write_db $out/9_eco_placed.odb
  exit
}

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

# Only the nets whose pins changed lose their wires (record R09).
set route_nets {}
dict for {name _} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend route_nets $name
}
global_route -end_incremental
foreach net [lsort -unique $doomed] { odb::dbNet_destroy $net }
set markers [eco_route $route_nets $reports/eco_apply_drc.rpt]
if {$markers != 0} {
  write_db $out/9_eco_markers.odb
  error "ECO $revision: $markers router markers left"
}
write_db $out/9_eco.odb
flow_record $revision "$added cells added, [llength $removed] removed, $moved of $start_cells moved, [llength $new_flops] new flops, [llength $route_nets] nets routed again"
