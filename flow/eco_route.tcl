# ==============================================================================
# eco_route.tcl  Detailed route of the nets an ECO changed
# ==============================================================================

# The detailed router has no incremental mode once the routed database is read
# in a new session: its first passes rip up and route again every net of the
# die, however small the change (runs/r09). During the ECO route every other
# routed net is therefore held, turned into a special net whose wire is copied
# as special wiring, which the router keeps as fixed shapes. The wire itself is
# detached meanwhile, since the router's write-back drops the wires of special
# nets, and is attached again with the copies removed.
#
# The router does not judge M3 corner spacing against held wires: on run ET11
# of runs/r09 its own checker (drt::check_drc) found seven such markers next
# to the routed nets that the route had reported clean. The stage's result
# must therefore go through a full DRC before it is used.

# A held net's wire as special wiring: segments and vias from the path
# iterator, patches (RECT) from the decoder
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
    error "ECO route: [$net getName] has [llength $offsets] patches, $patch decoded"
  }
  $net setSpecial
}

# Access points of a new cell, from a cell of the same master and orientation
# whose origin sits alike on the M1, M2 and M3 tracks (36 nm in x, and 13
# rows of 0.27 um, 90 M2 tracks of 39 nm, in y), nearest first. A master
# placed nowhere else that way takes the nearest cell of its orientation, and
# the route must then reach pins whose access points may lie off the tracks.
proc eco_copy_access {inst placed} {
  set master [$inst getMaster]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set best ""
  set nearest ""
  set best_distance 1e18
  set nearest_distance 1e18
  set others [expr {[dict exists $placed [$master getName]] ? [dict get $placed [$master getName]] : {}}]
  foreach other $others {
    if {[$other getOrient] ne $orient} continue
    lassign [$other getLocation] ox oy
    set d [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$d < $nearest_distance} { set nearest_distance $d; set nearest $other }
    if {($ox - $x) % 36 != 0 || ($oy - $y) % 3510 != 0} continue
    if {$d < $best_distance} { set best_distance $d; set best $other }
  }
  set kind "on the same tracks"
  if {$best eq ""} {
    set best $nearest
    set kind "off the tracks"
  }
  if {$best eq ""} { error "ECO route: no placed twin of [$inst getName] ([$master getName] $orient)" }
  $inst setPinAccessIdx [$best getPinAccessIdx]
  foreach iterm [$best getITerms] {
    set twin [$inst findITerm [[$iterm getMTerm] getName]]
    foreach point [$iterm getPrefAccessPoints] { $twin setAccessPoint [$point getMPin] $point }
  }
  puts "ECO route: [$inst getName] takes the access points of [$best getName], $kind"
}

# Held nets whose M1 or M2 wiring passes within 60 nm of a pin of the routed
# nets, and which have at most 12 pins, lose their wires and are routed too. A
# held wire next to a changed pin is otherwise a fixed shape that the router
# can never move, and its markers stay (run ET9 of runs/r09: three EOL markers
# at one pin through 40 passes).
proc eco_release_nearby {routed} {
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
    if {[$net isSpecial] || [dict exists $routed [$net getName]] || [$net getWire] eq "NULL"} continue
    if {[llength [$net getITerms]] > 12} continue
    set wire [$net getWire]
    set near 0
    set paths [odb::dbWirePathItr]
    $paths begin $wire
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
      odb::dbWire_destroy $wire
      lappend released [$net getName]
    }
  }
  return $released
}

# Route the nets named in route_nets, with every other routed signal net
# held. The router writes its markers after every pass to <report>-<pass>.rpt.
proc eco_route {route_nets report} {
  set block [ord::get_db_block]
  set routed [dict create]
  foreach name $route_nets { dict set routed $name 1 }

  # Pin access
  # The router's pin access, run with held nets, covers only the routed nets'
  # pins and then stops when it writes access points back (signal 11 in
  # odb::dbITerm::setAccessPoint). The route therefore reads the access points
  # kept in the database, and each new cell takes those of a placed twin.
  set placed [dict create]
  set new {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[$inst getPinAccessIdx] < 0} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend new $inst; break }
      }
    } else {
      dict lappend placed [[$inst getMaster] getName] $inst
    }
  }
  foreach inst $new { eco_copy_access $inst $placed }

  # Release
  set released [eco_release_nearby $routed]
  foreach name $released { dict set routed $name 1 }
  puts "ECO route: [llength $released] held nets next to changed pins routed again"

  # Hold
  # The router reads a special net's guides as unconnected (DRT-0218), so the
  # held nets' guides are kept aside and put back after the route.
  set held {}
  set guides {}
  set length 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]] || [$net getWire] eq "NULL"} continue
    incr length [[$net getWire] length]
    foreach guide [$net getGuides] {
      lappend guides [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
    }
    $net clearGuides
    eco_hold_wire $net
    set wire [$net getWire]
    $wire detach
    lappend held [list $net $wire]
  }
  puts "ECO route: [dict size $routed] nets to route, [llength $held] nets held"

  detailed_route \
    -output_drc           $report \
    -drc_report_iter_step 1 \
    -droute_end_iter      64 \
    -no_pin_access \
    -verbose              1

  # Put the held wires back
  set after 0
  foreach entry $held {
    lassign $entry net wire
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $wire attach $net
    incr after [$wire length]
  }
  foreach guide $guides { odb::dbGuide_create {*}$guide }

  # A held wire that the router changed would show here.
  if {$after != $length} {
    error "ECO route: held wires changed, $length wire entries before, $after after"
  }
  return [detailed_route_num_drvs]
}
