# ==============================================================================
# eco_fix.tcl  Buffer ECO on the routed database: hold and clock-pin slew
# ==============================================================================

# Picks are made from extracted parasitics in sessions of their own
# (flow/eco_fix_pick.tcl); this step makes the edits without parasitics
# loaded, legalizes the new cells with every other cell locked, removes the
# wires of the nets whose pins changed and routes them globally, on the
# incremental global route, into 9_eco_fix_groute.odb. The detailed route of
# those nets is flow/eco_droute.tcl, the same stage as the late changes'.
#
#  hold   ENDPOINT_PIN CELL    a delay cell ahead of one load pin
#  clock  LEAF_NET SINK_PINS   a copy of the leaf's driver, fed from the same
#                              parent net, for the far sinks of a leaf whose
#                              clock-pin slew misses; latency stays one stage
#  slew   NET SINK_PINS        the same for a data net driven by a buffer or
#                              an inverter whose far loads miss the slew limit
#  repeater NET LOAD_PINS      a buffer half way to the one or two loads of a
#                              net whose slew misses the limit

set flow_corners {slow fast}
source flow/setup.tcl
read_db $out/9_eco_work.odb
set ::clock_tree_built 1
source flow/constraints.tcl

set block   [ord::get_db_block]
set tech_db [ord::get_db]
set dbu     [$block getDbUnitsPerMicron]

# Hold picks of the four sessions are merged per pin, keeping the largest
# delay cell; clock picks come from the clock session at TT.
set picks {}
set slew_session [dict create]
set hold_cell [dict create]
set cell_rank {HB1xp67_ASAP7_75t_L 1 HB2xp67_ASAP7_75t_L 2 HB3xp67_ASAP7_75t_L 3 HB4xp67_ASAP7_75t_L 4}
# A late change reads no clock pick, since its clock tree is frozen: it names
# its sessions in ECO_FIX_SESSIONS, and its revision in ECO_REVISION, which
# prefixes the names of its cells so that they never meet the base's.
set sessions {FF_func TT_func FF_scan TT_scan TT_clock}
if {[info exists ::env(ECO_FIX_SESSIONS)]} { set sessions $::env(ECO_FIX_SESSIONS) }
set prefix eco
if {[info exists ::env(ECO_REVISION)] && $::env(ECO_REVISION) ne "base"} { set prefix $::env(ECO_REVISION)_fix }
foreach session $sessions {
  set file $out/eco_fix_$session.txt
  if {![file exists $file]} { error "ECO pick file $file missing" }
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    switch [lindex $line 0] {
      hold {
        lassign $line kind pin cell
        if {![dict exists $hold_cell $pin] ||
            [dict get $cell_rank $cell] > [dict get $cell_rank [dict get $hold_cell $pin]]} {
          dict set hold_cell $pin $cell
        }
      }
      clock { lappend picks $line }
      slew - repeater {
        # A net picked in two sessions is split as the first one cut it.
        set net_name [lindex $line 1]
        if {![dict exists $slew_session $net_name]} { dict set slew_session $net_name $session }
        if {[dict get $slew_session $net_name] eq $session} { lappend picks $line }
      }
      default { error "ECO unparsed pick line in $file: $line" }
    }
  }
  close $channel
}
dict for {pin cell} $hold_cell { lappend picks [list hold $pin $cell] }
if {[llength $picks] == 0} {
  puts "ECO fix: no picks"
  exit
}

# The same global-route settings as the route stage
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
global_route -start_incremental

# A pin by its timing name (from a report) or its database name
proc eco_iterm {name} {
  set iterm [$::block findITerm $name]
  if {$iterm ne "NULL"} { return $iterm }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} { error "ECO no pin $name" }
  return [sta::sta_to_db_pin $pin]
}

set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
set touched [dict create]
set count_hold 0
set count_clock 0
set count_slew 0

foreach pick $picks {
  set kind [lindex $pick 0]
  if {$kind eq "hold"} {
    lassign $pick kind pin_name cell
    set iterm [eco_iterm $pin_name]
    set net [$iterm getNet]
    dict set touched [$net getName] 1
    # The cell goes beside the pin. It is made in the database rather than
    # by insert_buffer, which before any legalization in a session left the
    # legalizer to crash (runs/r14).
    lassign [$iterm getAvgXY] ok px py
    set name ${prefix}_hold_$count_hold
    set inst [odb::dbInst_create $block [$tech_db findMaster $cell] $name]
    if {$inst eq "NULL"} { error "ECO could not create $name ($cell)" }
    set delayed [odb::dbNet_create $block ${name}_net]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $delayed
    $iterm disconnect
    $iterm connect $delayed
    $inst setLocation $px $py
    $inst setPlacementStatus PLACED
    dict set touched ${name}_net 1
    incr count_hold
  } elseif {$kind eq "repeater"} {
    lassign $pick kind net_name loads
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "ECO no net $net_name" }
    lassign [[$net getFirstOutput] getAvgXY] ok dx dy
    set xs 0; set ys 0
    set sta_pins {}
    foreach load $loads {
      set iterm [eco_iterm $load]
      lassign [$iterm getAvgXY] ok px py
      set xs [expr {$xs + $px}]; set ys [expr {$ys + $py}]
      lappend sta_pins {*}[get_pins $load]
    }
    set mx [expr {($dx + $xs / [llength $loads]) / 2.0 / $dbu}]
    set my [expr {($dy + $ys / [llength $loads]) / 2.0 / $dbu}]
    set name ${prefix}_rep_$count_slew
    set inst [odb::dbInst_create $block [$tech_db findMaster BUFx4f_ASAP7_75t_L] $name]
    set repeated [odb::dbNet_create $block ${name}_net]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $repeated
    foreach load $loads {
      set iterm [eco_iterm $load]
      $iterm disconnect
      $iterm connect $repeated
    }
    $inst setLocation [expr {int($mx * $dbu)}] [expr {int($my * $dbu)}]
    $inst setPlacementStatus PLACED
    dict set touched ${name}_net 1
    dict set touched $net_name 1
    incr count_slew
  } elseif {$kind in {clock slew}} {
    lassign $pick kind leaf_name sinks
    set leaf [$block findNet $leaf_name]
    if {$leaf eq "NULL"} { error "ECO no net $leaf_name" }
    set driver [$leaf getFirstOutput]
    set driver_inst [$driver getInst]
    set parent [[$driver_inst findITerm A] getNet]
    set xs 0; set ys 0
    foreach sink $sinks {
      set iterm [eco_iterm $sink]
      lassign [$iterm getAvgXY] ok px py
      set xs [expr {$xs + $px}]; set ys [expr {$ys + $py}]
    }
    if {$kind eq "clock"} {
      set name ${prefix}_clk_$count_clock
    } else {
      set name ${prefix}_slew_$count_slew
    }
    set copy [odb::dbInst_create $block [$driver_inst getMaster] $name]
    $copy setLocation [expr {int($xs / [llength $sinks])}] [expr {int($ys / [llength $sinks])}]
    $copy setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType [expr {$kind eq "clock" ? "CLOCK" : "SIGNAL"}]
    if {[$leaf getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule [$leaf getNonDefaultRule] }
    [$copy findITerm A] connect $parent
    [$copy findITerm Y] connect $net
    foreach sink $sinks {
      set iterm [eco_iterm $sink]
      $iterm disconnect
      $iterm connect $net
    }
    foreach n [list $leaf_name [$parent getName] ${name}_net] { dict set touched $n 1 }
    if {$kind eq "clock"} { incr count_clock } else { incr count_slew }
  } else {
    error "ECO unknown pick: $pick"
  }
}

# Legalize the new cells alone: every other placed cell is locked meanwhile.
join_hazard_group
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
global_connect

# Only the nets whose pins changed lose their wires and are routed again,
# globally here and in detail by flow/eco_droute.tcl, which holds every other
# wire of the die. Where that route leaves a pin without an access point
# (DRT-1231) its net is released there.
dict for {name _} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
write_db $out/9_eco_fix_groute.odb
puts "ECO fix applied: $count_hold hold cells, $count_clock leaf copies, $count_slew slew copies, [dict size $touched] nets to route"
flow_record eco_fix "$count_hold hold cells, $count_clock leaf copies, $count_slew slew copies, [dict size $touched] nets to route"
