# ==============================================================================
# eco_restore.tcl  The start's wiring put back on clock nets that a route rewired
# ==============================================================================

# A late change keeps the clock tree of the routed database it starts from
# (specification: late changes; review finding DR-16). Its whole-die route
# (flow/eco_droute.tcl) rewires a few untouched nets next to the change: on
# eco2 of release 1.0 the root net of the cfg_clk register tree,
# clknet_0_cfg_clk_regs, beside the new flop u_csr.status_q[74] (runs/r19,
# section 2). Holding every clock net through the route does not converge on
# this block (runs/r19, section 3). So after the change's last route this
# stage:
#
#   1. writes the route's DEF and lists with scripts/def_net_diff.py each
#      clock net that the change did not connect and whose wiring changed
#      against the start's DEF (ECO_START_DEF);
#   2. puts back the start's wiring of each such net (flow/eco_wire.tcl);
#   3. runs the router's checker (drt::check_drc) on every window of the die
#      (13 by 18, as sign-off's DRC windows, widened by 1 um) that holds a
#      wire of a restored net, and takes the wires off the other nets that
#      its markers name with a restored one, so that the held route
#      (flow/eco_route.sh) routes them again with the restored nets and all
#      other routed nets held. A clock net named there is listed as released
#      with its marker. A marker that names a restored net and no other net
#      (a pin or an obstruction of a cell) stops the stage: the change's cells
#      then sit on the start's clock wiring, and the net can't be put back.
#
# It reads ECO_ROUTE_IN (9_eco_work.odb) and writes 9_eco_restore.odb with the
# nets to route; where no clock net was rewired it writes nothing, and where
# the checker names no other net it writes ECO_ROUTE_IN in place. The restored nets
# and the released nets, each with its marker, are listed in
# reports/9_eco_restore_clock_release.txt ('restore NAME', 'release NAME:
# ...'), which the recipe's clock-hold judgement reads with the held route's
# own list.

source flow/setup.tcl
source flow/eco_hold.tcl
source flow/eco_wire.tcl
set route_in [expr {[info exists ::env(ECO_ROUTE_IN)] ? $::env(ECO_ROUTE_IN) : "9_eco_work.odb"}]
set revision $::env(ECO_REVISION)
set start_def $::env(ECO_START_DEF)
set listing_file $reports/9_eco_restore_clock_release.txt
set started [clock seconds]
file delete -force $out/9_eco_restore.odb $listing_file
read_db $out/$route_in
set block [ord::get_db_block]

# 1. Clock nets rewired by the route
set route_def $out/9_eco_restore_route.def
write_def $route_def
set rewired_file $reports/9_eco_restore_rewired.txt
if {[catch {exec python3 scripts/def_net_diff.py $start_def $route_def --rewired-clock $rewired_file} result]} {
  error "ECO restore: scripts/def_net_diff.py failed: $result"
}
file delete -force $route_def
set def_names [split [string trim [read [set channel [open $rewired_file]]]] "\n"]
close $channel
set def_names [lsearch -all -inline -not -exact $def_names ""]
set listing [open $listing_file w]
puts $listing "# $revision: clock nets that the route rewired, put back with the start's wiring ($start_def)"
if {[llength $def_names] == 0} {
  puts $listing "# none"
  close $listing
  puts "ECO restore: $revision: no clock net rewired by the route"
  exit 0
}
set clock_nets [eco_clock_nets {core_clk cfg_clk}]

# 2. The start's wiring back on each
set wiring [eco_def_wiring $start_def $def_names]
set restored [dict create]
foreach def_name $def_names {
  set name [string map {\\ ""} $def_name]
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "ECO restore: no net $name in the database" }
  if {![dict exists $clock_nets $name]} { error "ECO restore: $name is not a net of the clock trees" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  eco_encode_wire $net [dict get $wiring $def_name]
  dict set restored $name $net
  puts $listing "restore $name"
}
puts "ECO restore: $revision: start wiring put back on [dict size $restored] clock nets: [dict keys $restored]"

# 3. The router's checker on the windows of the restored wires
set_routing_layers -signal M2-M7 -clock M4-M7
set die [$block getDieArea]
set pitch_x [expr {[$die dx] / 13.0}]
set pitch_y [expr {[$die dy] / 18.0}]
set windows [dict create]
set path [odb::dbWirePath]
set item [odb::dbWirePathShape]
dict for {name net} $restored {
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
puts "ECO restore: checking [dict size $windows] windows"
set reroute [dict create]
set file $reports/9_eco_restore_check.rpt
foreach key [lsort [dict keys $windows]] {
  lassign [split $key ,] c r
  drt::check_drc -output_file $file -box [list [expr {int($c * $pitch_x) - 1000}] [expr {int($r * $pitch_y) - 1000}] \
    [expr {int(($c + 1) * $pitch_x) + 1000}] [expr {int(($r + 1) * $pitch_y) + 1000}]]
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set names {}
    foreach {- name} [regexp -all -inline {net:(\S+)} [lindex $lines $i]] { lappend names $name }
    set mine {}
    set others {}
    foreach name $names {
      if {[dict exists $restored $name]} { lappend mine $name } else { lappend others $name }
    }
    if {[llength $mine] == 0} continue
    set marker "[string trim [lindex $lines [expr {$i - 1}]]], [string trim [lindex $lines $i]], [string trim [lindex $lines [expr {$i + 1}]]]"
    if {[llength $others] == 0 && [llength $mine] < 2} {
      error "ECO restore: a marker names the restored net $mine and no other net: $marker"
    }
    foreach name [lsort -unique $others] {
      if {[dict exists $reroute $name]} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "ECO restore: the checker names an unknown net $name" }
      set kind [expr {[dict exists $clock_nets $name] ? "clock" : "signal"}]
      puts $listing "release $name: restore check, $kind, $marker"
      dict set reroute $name $net
    }
  }
}
file delete -force $file
foreach name [dict keys $reroute] {
  set net [dict get $reroute $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
close $listing
puts "ECO restore: $revision: [dict size $reroute] nets named with a restored one lose their wires: [dict keys $reroute]"
if {[dict size $reroute] == 0} {
  # Nothing to route again: the restored wiring goes straight to the route's
  # result
  write_db $out/$route_in
} else {
  write_db $out/9_eco_restore.odb
}
puts "ECO restore: done in [expr {[clock seconds] - $started}] s"
