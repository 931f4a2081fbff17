# ==============================================================================
# eco_hold.tcl  Clock-tree nets held as fixed special wiring during a route
# ==============================================================================

# A late change keeps the clock tree of the routed database it starts from
# (specification: late changes; review finding DR-16). The detailed router
# has no incremental mode on a database read in a new session: its first
# passes rip up and route again every net that has guides (runs/r09). The
# stage that routes a change (flow/eco_lroute.tcl) therefore turns each
# routed clock-tree net into a special net whose wire is copied as special
# wiring. The router takes special wiring as fixed shapes and leaves it; its
# write-back drops a special net's own wire, so that wire is detached
# meanwhile and attached again afterwards, and the copies are removed.
# Signal nets stay with the router.
#
# A clock net whose wire the change took off (the leaf net that a new flop
# joins) has no wire and is routed like any changed net.

# Every net of the clock trees, traced by query from the clock ports through
# the cells that pass the clock on: buffers and inverters (one signal input,
# one signal output, not sequential) and clock gates (ICG, CLK to GCLK). The
# trace stops at register and macro clock pins.
proc eco_clock_nets {ports} {
  set block [ord::get_db_block]
  set nets [dict create]
  set queue {}
  foreach name $ports {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "ECO hold: no clock port $name" }
    lappend queue [$bterm getNet]
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      set output ""
      if {[string match ICG* [$master getName]]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        set output [$inst findITerm GCLK]
      } elseif {![$master isSequential]} {
        set inputs {}
        set outputs {}
        foreach other [$inst getITerms] {
          if {[$other isInputSignal]} { lappend inputs $other }
          if {[$other isOutputSignal]} { lappend outputs $other }
        }
        if {[llength $inputs] == 1 && [llength $outputs] == 1} { set output [lindex $outputs 0] }
      }
      if {$output ne "" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
  return $nets
}

# A held net's wire as special wiring: segments and vias from the path
# iterator, patches (RECT) from the decoder (as in runs/r09, section 3)
proc eco_hold_wire {net} {
  set wire  [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set item  [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }

  # The decoder gives each patch's layer and origin, the raw data its offsets.
  set offsets {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      lappend offsets [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
                            [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set patch 0
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op != $odb::dbWireDecoder_RECT} continue
    lassign [$decoder getPoint] x y
    lassign [lindex $offsets $patch] dx1 dy1 dx2 dy2
    odb::dbSBox_create $swire [$decoder getLayer] \
      [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}] NONE
    incr patch
  }
  if {$patch != [llength $offsets]} {
    error "ECO hold: [$net getName] has [llength $offsets] patches, $patch decoded"
  }
}

# Hold the routed nets of a dict {name net}. The router reads a special net's
# guides as unconnected (DRT-0218), so a held net's guides are kept aside.
# Returns the hold: a list of {net wire wire_entries guides}.
proc eco_hold {nets} {
  set hold {}
  dict for {name net} $nets {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
    }
    $net clearGuides
    eco_hold_wire $net
    $net setSpecial
    set wire [$net getWire]
    set length [$wire length]
    $wire detach
    lappend hold [list $net $wire $length $guides]
  }
  return $hold
}

# Put the held wires back, remove the copies and give back the guides. A held
# net that the router wired anyway, or a wire whose entries changed, stops
# the stage.
proc eco_unhold {hold} {
  foreach entry $hold {
    lassign $entry net wire length guides
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} { error "ECO hold: the router wired the held net [$net getName]" }
    $wire attach $net
    if {[$wire length] != $length} {
      error "ECO hold: the wire of [$net getName] changed, $length entries before, [$wire length] after"
    }
    foreach guide $guides { odb::dbGuide_create $net {*}$guide }
  }
}

# Signal nets with at most 12 pins whose M1 or M2 wiring passes within 60 nm
# of a pin of a net to route lose their wires and are routed too. A held
# wire next to a changed pin is a fixed shape that the router can never
# move, and its markers stay (run ET9 of runs/r09: three end-of-line markers
# at one pin through 57 passes). Clock nets are left held. Returns the names.
proc eco_release_nearby {routed clock_nets} {
  set block  [ord::get_db_block]
  set margin 60
  set bucket 1000
  set boxes [dict create]
  dict for {name _} $routed {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set x0 [expr {[$box xMin] - $margin}]; set x1 [expr {[$box xMax] + $margin}]
      set y0 [expr {[$box yMin] - $margin}]; set y1 [expr {[$box yMax] + $margin}]
      for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
        for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
          dict lappend boxes $bx,$by [list $x0 $y0 $x1 $y1]
        }
      }
    }
  }
  set released {}
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]] || [dict exists $clock_nets [$net getName]]} continue
    if {[$net getWire] eq "NULL" || [llength [$net getITerms]] > 12} continue
    set near 0
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    while {!$near && [$paths getNextPath $path]} {
      while {!$near && [$paths getNextShape $item]} {
        set shape [$item cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          set layer [$via getBottomLayer]
        } else {
          set layer [$shape getTechLayer]
        }
        if {[$layer getName] ni {M1 M2}} continue
        set sx0 [$shape xMin]; set sx1 [$shape xMax]; set sy0 [$shape yMin]; set sy1 [$shape yMax]
        for {set bx [expr {$sx0 / $bucket}]} {!$near && $bx <= $sx1 / $bucket} {incr bx} {
          for {set by [expr {$sy0 / $bucket}]} {!$near && $by <= $sy1 / $bucket} {incr by} {
            if {![dict exists $boxes $bx,$by]} continue
            foreach box [dict get $boxes $bx,$by] {
              lassign $box x0 y0 x1 y1
              if {$sx1 >= $x0 && $sx0 <= $x1 && $sy1 >= $y0 && $sy0 <= $y1} { set near 1; break }
            }
          }
        }
      }
    }
    if {$near} {
      odb::dbWire_destroy [$net getWire]
      lappend released [$net getName]
    }
  }
  return $released
}

# The nets that the router's marker report names, as a dict {name count}
proc eco_marker_nets {report} {
  set named [dict create]
  if {![file exists $report]} { return $named }
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] { dict incr named $name }
  }
  close $channel
  return $named
}
