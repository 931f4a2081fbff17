# ==============================================================================
# eco_lroute.tcl  Detailed route of a late change with the clock tree held
# ==============================================================================

# Run by flow/eco_route.sh. The revisions use the whole-die route of
# flow/eco_droute.tcl and then this one on the nets that lost their wires
# where flow/eco_restore.tcl put back a clock net's start wiring (runs/r20);
# with eco/eco.mk given ECO_ROUTE=hold it routes the change itself, which
# did not converge on eco1 (run CR1, runs/r19, section 3). A late change
# then routes 9_eco_groute.odb into 9_eco.odb; the other routes name their
# files in ECO_ROUTE_IN and ECO_ROUTE_OUT. Routed nets are held as
# fixed special wiring (flow/eco_hold.tcl): every clock-tree net and, with
# ECO_HOLD=all (the default), every routed signal net. The leaf
# nets that the change's new flops join lost their wires in the edit stage
# and are routed with the change's other nets.
#
# A marker against a held wire can only be mended by the router on the other
# net's side. Where an attempt ends with markers, the held nets that they
# name are released (their wires become routable): a clock net only when the
# report that the router writes after its third pass (iteration 2, counted
# from 0) still names it, a signal net when that report or the last one
# does. The session then writes TAG_attempt.odb and exits with code 3, and
# flow/eco_route.sh runs the next attempt (ECO_ATTEMPT) on it with the
# others held. Each release is listed with its markers in
# reports/TAG_clock_release.txt, clock or signal.
#
# The route reads the access points that flow/eco_access.tcl wrote into the
# database in a session of its own (-no_pin_access): run inside this
# session, the router's pin access would skip the held clock pins and place
# the other pins' vias against the held clock vias.
#
# The base's own buffer round keeps flow/eco_droute.tcl, so that the base
# database is unchanged.

source flow/setup.tcl
source flow/eco_hold.tcl
set route_in  [expr {[info exists ::env(ECO_ROUTE_IN)]  ? $::env(ECO_ROUTE_IN)  : "9_eco_groute.odb"}]
set route_out [expr {[info exists ::env(ECO_ROUTE_OUT)] ? $::env(ECO_ROUTE_OUT) : "9_eco.odb"}]
set tag       [file rootname $route_out]
set attempt   [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 1}]
set checking  [expr {[info exists ::env(ECO_CHECK)] && $::env(ECO_CHECK)}]
set held_list $reports/${tag}_held.txt
set releases  $reports/${tag}_clock_release.txt
if {$attempt == 1 && !$checking} {
  read_db $out/$route_in
} else {
  read_db $out/${tag}_attempt.odb
}

set revision $::env(ECO_REVISION)
set block    [ord::get_db_block]

# Pins left without an access point in an earlier attempt (DRT-1231) lose
# their nets' wires as well, so the router can reach them from new wiring.
set released 0
if {$attempt == 1 && !$checking && [info exists ::env(ECO_ACCESS)] && [file exists $::env(ECO_ACCESS)]} {
  set channel [open $::env(ECO_ACCESS)]
  foreach name [lsort -unique [split [string trim [read $channel]] "\n"]] {
    if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin]} { error "ECO route: unparsed pin $name" }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "ECO route: no cell $inst_name" }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr released
  }
  close $channel
}
puts "ECO route: $released nets released for pins without access"

# ------------------------------------------------------------------------------
# Nets to hold
# ------------------------------------------------------------------------------

# ECO_HOLD=clock holds the clock-tree nets alone. ECO_HOLD=all (the default)
# holds every routed net, clock and signal: with the clock nets alone held,
# the router's first pass rerouted the signal nets of the whole die against
# the fixed clock wiring and left 2,799 markers, 2,357 of them against clock
# wires, still 2,558 after the third pass (trials CH1 and CH5, runs/r19).
# ECO_NEARBY=1 also routes the signal nets next to the change's pins
# (eco_release_nearby; 260 nets for eco2 in trial CH8, of which 225 came out
# rewired).
set scope [expr {[info exists ::env(ECO_HOLD)] ? $::env(ECO_HOLD) : "all"}]
if {$scope ni {all clock}} { error "ECO route: ECO_HOLD must be all or clock, not $scope" }
set clock_nets [eco_clock_nets {core_clk cfg_clk}]
set block [ord::get_db_block]

if {$attempt == 1 && !$checking} {
  # The nets to hold are chosen once, from the wires of the route's start, and
  # kept in a file: a later attempt holds the same nets but the released ones,
  # and leaves the change's nets, which then have wires, routable.
  set unwired {}
  dict for {name net} $clock_nets {
    if {[$net getWire] eq "NULL"} { lappend unwired $name }
  }
  puts "ECO route: [dict size $clock_nets] clock-tree nets, [llength $unwired] of them without a wire routed with the change: $unwired"
  set routed [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set routed [$net getName] 1
    }
  }
  set nearby {}
  if {$scope eq "all" && [info exists ::env(ECO_NEARBY)] && $::env(ECO_NEARBY)} {
    set nearby [eco_release_nearby $routed $clock_nets]
    foreach name $nearby { dict set routed $name 1 }
  }
  puts "ECO route: [dict size $routed] nets to route, [llength $nearby] of them signal nets next to the change's pins"
  set channel [open $held_list w]
  if {$scope eq "clock"} {
    dict for {name net} $clock_nets {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} { puts $channel $name }
    }
  } else {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} { puts $channel [$net getName] }
    }
  }
  close $channel
  set listing [open $releases w]
  puts $listing "# $revision: nets held during the route ($scope), [dict size $routed] routed; releases from the hold with the markers that named them"
  foreach name $nearby { puts $listing "nearby $name" }
  close $listing
}

# Held nets of this attempt: the list but the released ones
set free {}
set channel [open $releases]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^release (\S+):} $line -> name]} { lappend free $name }
}
close $channel
set free [lsort -unique $free]
set hold_nets [dict create]
set channel [open $held_list]
foreach name [split [string trim [read $channel]] "\n"] {
  if {$name in $free} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "ECO route: held net $name is not in the database" }
  dict set hold_nets $name $net
}
close $channel

# Time and peak memory of the session (resident high-water mark, Linux)
proc eco_session_figures {} {
  set peak ""
  set channel [open /proc/self/status]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^VmHWM:\s+(\d+) kB} $line -> kb]} { set peak [format "%.1f GB" [expr {$kb / 1048576.0}]] }
  }
  close $channel
  if {$peak eq ""} { error "ECO route: no VmHWM line in /proc/self/status" }
  return [list [expr {[clock seconds] - $::started}] $peak]
}

# ------------------------------------------------------------------------------
# Check of an attempt that the router ended clean
# ------------------------------------------------------------------------------

# The router judges no corner spacing against held wires: on eco1 of run CR1,
# sign-off's DRC (seed 2) found 10 M2.S.6 and 22 M3.S.6 corner-to-corner
# markers between routed and held wires after a route of 0 violations
# (runs/r19). The router's own checker finds them once the hold is lifted
# (drt::check_drc, in a session of its own on the written database). It runs
# on every window of the die (13 columns by 18 rows, as sign-off's DRC
# windows, widened by 1 um) that holds a wire of a routed net; a marker that
# names a routed net and a held one releases the held one, and the next
# attempt routes it. Markers between held nets alone are the start's own;
# those between routed nets alone, which the router itself judged clean,
# are listed ('left') for the sign-off DRC of their windows.
if {$checking} {
  set routed [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $hold_nets [$net getName]]} continue
    dict set routed [$net getName] $net
  }
  set die [$block getDieArea]
  set pitch_x [expr {[$die dx] / 13.0}]
  set pitch_y [expr {[$die dy] / 18.0}]
  set windows [dict create]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  dict for {name net} $routed {
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $item]} {
        set shape [$item cget -shape]
        for {set c [expr {int([$shape xMin] / $pitch_x)}]} {$c <= min(12, int([$shape xMax] / $pitch_x))} {incr c} {
          for {set r [expr {int([$shape yMin] / $pitch_y)}]} {$r <= min(17, int([$shape yMax] / $pitch_y))} {incr r} {
            dict set windows $c,$r 1
          }
        }
      }
    }
  }
  puts "ECO route: check of attempt $attempt, [dict size $routed] routed nets in [dict size $windows] windows"
  set release [dict create]
  set between_routed 0
  set listing [open $releases a]
  foreach key [lsort [dict keys $windows]] {
    lassign [split $key ,] c r
    set file $reports/${tag}_check.rpt
    drt::check_drc -output_file $file -box [list [expr {int($c * $pitch_x) - 1000}] [expr {int($r * $pitch_y) - 1000}] \
      [expr {int(($c + 1) * $pitch_x) + 1000}] [expr {int(($r + 1) * $pitch_y) + 1000}]]
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    for {set i 0} {$i < [llength $lines]} {incr i} {
      set names [regexp -all -inline {net:(\S+)} [lindex $lines $i]]
      if {[llength $names] == 0} continue
      set mine {}
      set held {}
      foreach {- name} $names {
        if {[dict exists $routed $name]} { lappend mine $name }
        if {[dict exists $hold_nets $name]} { lappend held $name }
      }
      if {[llength $mine] == 0} continue
      if {[llength $held] == 0} {
        # Between routed nets, which the router judges itself: listed, and
        # left to the sign-off DRC of the windows of every routed wire
        puts $listing "left $mine: check of attempt $attempt, [string trim [lindex $lines [expr {$i - 1}]]], [string trim [lindex $lines [expr {$i + 1}]]]"
        incr between_routed
        continue
      }
      foreach name $held {
        set kind [expr {[dict exists $clock_nets $name] ? "clock" : "signal"}]
        puts $listing "release $name: check of attempt $attempt, $kind, [string trim [lindex $lines [expr {$i - 1}]]], [string trim [lindex $lines $i]], [string trim [lindex $lines [expr {$i + 1}]]]"
        dict set release $name 1
      }
    }
  }
  close $listing
  file delete -force $reports/${tag}_check.rpt
  puts "ECO route: check of attempt $attempt: [dict size $release] held nets named with routed ones, $between_routed markers between routed nets alone"
  lassign [eco_session_figures] elapsed peak
  if {[dict size $release] > 0} {
    if {$attempt >= 12} { error "ECO $revision: the check of attempt $attempt still names [dict size $release] held nets" }
    puts "ECO route: released [dict size $release] held nets: [dict keys $release]"
    puts "ECO route: check took $elapsed s, peak memory $peak; again"
    exit 3
  }
  file rename -force $out/${tag}_attempt.odb $out/$route_out
  puts "ECO route: $revision done, check clean in $elapsed s, peak memory $peak"
  flow_record route "$revision: 0 router violations and a clean check in attempt $attempt, [llength $free] held nets released, $released released for pin access, peak memory $peak"
  exit 0
}

# ------------------------------------------------------------------------------
# Route one attempt
# ------------------------------------------------------------------------------

# Up to twelve attempts, each in a session of its own (a third detailed_route
# in one session stopped with DRT-0053, trial CH13), of 16 passes, the twelfth of 64:
# a marker against a held wire stays (in trial CH10, 3 of 121 markers from the
# seventh pass to the seventeenth).
set_routing_layers -signal M2-M7 -clock M4-M7
set report $reports/${tag}_route_drc.rpt
set hold [eco_hold $hold_nets]
set held_clock 0
foreach entry $hold { if {[dict exists $clock_nets [[lindex $entry 0] getName]]} { incr held_clock } }
puts "ECO route: attempt $attempt, [llength $hold] nets held ($held_clock clock nets), [llength $free] released"
foreach old [glob -nocomplain $report-*.rpt] { file delete $old }
detailed_route \
  -output_drc           $report \
  -drc_report_iter_step 1 \
  -droute_end_iter      [expr {$attempt < 12 ? 16 : 64}] \
  -no_pin_access \
  -verbose              1
set violations [detailed_route_num_drvs]
eco_unhold $hold
puts "ECO route: attempt $attempt ended with $violations router violations, held wires unchanged"

if {$violations != 0} {
  if {$attempt >= 12} {
    write_db $out/9_eco_markers.odb
    error "ECO $revision: $violations router violations left after twelve attempts"
  }
  # Held nets named by the markers: a clock net when the report after the
  # third pass names it, a signal net when that report or the last one does
  set third [eco_marker_nets $report-2.rpt]
  set last  [eco_marker_nets $report]
  set release {}
  foreach {named kinds} [list $third {clock signal} $last {signal}] {
    dict for {name count} $named {
      if {![dict exists $hold_nets $name] || $name in $release} continue
      set kind [expr {[dict exists $clock_nets $name] ? "clock" : "signal"}]
      if {$kind ni $kinds} continue
      lappend release $name
    }
  }
  if {[llength $release] == 0} {
    write_db $out/9_eco_markers.odb
    error "ECO $revision: $violations router violations left, none of them against a releasable held net"
  }
  set markers {}
  foreach file [list $report-2.rpt $report] {
    if {![file exists $file]} continue
    set channel [open $file]
    lappend markers {*}[split [read $channel] "\n"]
    close $channel
  }
  set listing [open $releases a]
  foreach name $release {
    set kind [expr {[dict exists $clock_nets $name] ? "clock" : "signal"}]
    set shown 0
    for {set i 0} {$i < [llength $markers]} {incr i} {
      if {[string first "net:$name " "[lindex $markers $i] "] < 0} continue
      puts $listing "release $name: attempt $attempt, $kind, [string trim [lindex $markers [expr {$i - 1}]]], [string trim [lindex $markers $i]], [string trim [lindex $markers [expr {$i + 1}]]]"
      incr shown
    }
    if {$shown == 0} { error "ECO route: no marker line names $name" }
  }
  close $listing
  write_db $out/${tag}_attempt.odb
  puts "ECO route: released [llength $release] held nets named by the markers: $release"
  lassign [eco_session_figures] elapsed peak
  puts "ECO route: attempt $attempt took $elapsed s, peak memory $peak; again"
  exit 3
}

write_db $out/${tag}_attempt.odb
lassign [eco_session_figures] elapsed peak
puts "ECO route: attempt $attempt took $elapsed s, peak memory $peak; 0 router violations, check next"
exit 4
