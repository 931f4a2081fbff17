# ==============================================================================
# eco_route.tcl  Detailed route of the nets an ECO changed
# ==============================================================================

# The detailed router has no incremental mode once the routed database is read
# in a new session: its first passes rip up and route again every net of the
# die, however small the change (runs/r08). During the ECO route every other
# routed net is therefore held, turned into a special net whose wire is copied
# as special wiring, which the router keeps as fixed shapes. The copies are
# removed afterwards, and the held nets keep their wires exactly as they were.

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

# Route the nets named in route_nets, with every other routed signal net
# held. The router writes its markers after every pass to report-<pass>.
proc eco_route {route_nets report} {
  set block [ord::get_db_block]
  set routed [dict create]
  foreach name $route_nets { dict set routed $name 1 }

  # Pin access is found for every pin first, while every net is still a
  # signal net. With held nets the router finds it only for the pins of the
  # routed ones, and then stops on the others when it writes the access
  # points back (signal 11 in odb::dbITerm::setAccessPoint).
  pin_access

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
    lappend held $net
  }
  puts "ECO route: [dict size $routed] nets to route, [llength $held] nets held"

  detailed_route \
    -output_drc           $report \
    -drc_report_iter_step 1 \
    -droute_end_iter      64 \
    -no_pin_access \
    -verbose              1

  # Release
  set after 0
  foreach net $held {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
    incr after [[$net getWire] length]
  }
  foreach guide $guides { odb::dbGuide_create {*}$guide }

  # A held wire that the router changed would show here.
  if {$after != $length} {
    error "ECO route: held wires changed, $length wire entries before, $after after"
  }
  return [detailed_route_num_drvs]
}
