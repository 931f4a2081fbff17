# ==============================================================================
# clock_leaves.tcl  Split of wide clock leaves after the tree
# ==============================================================================

# The tree builder gives each slot's clock gate an H-tree of two levels with
# no leaf clustering, so a leaf buffer can drive about ten flops spread over
# 50 um. Routed, such leaves reached 95 ps of clock slew at TT (run L1), where
# placement estimates gave 31 ps and the global route's estimates 101 ps at
# SS. The tree stage therefore routes globally once, and every leaf with a
# clock pin over leaf_slew_ps at SS is cut along its longer side into groups
# that span at most leaf_span_um (half perimeter). The group nearest the
# driver stays on it with the tree builder's dummy load, and each other group
# gets a copy of the driver at its centre, fed from the driver's own input
# net, so that every flop keeps its depth. Splitting every leaf over 40 um
# instead (run M5) hung up to 12 copies on one gate's root net, whose slew
# then read 675 ps on the global route.

set leaf_slew_ps 45.0
set leaf_span_um 30.0

proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]
        || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      return {}
    }
    lassign [$iterm getAvgXY] ok x y
    lappend sinks [list $x $y $iterm]
  }
  return $sinks
}

proc span_of {sinks} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list $dx $dy]
}

# Halve a group along its longer side until each spans no more than the limit
proc cut_groups {sinks limit} {
  lassign [span_of $sinks] dx dy
  if {[llength $sinks] < 4 || $dx + $dy <= $limit} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cut_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [cut_groups [lrange $sorted $half end] $limit]]
}

proc split_wide_leaves {} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $::leaf_span_um]
  set leaves 0
  set copies 0

  # Leaf nets with a clock pin over the limit, on the parasitics at hand
  set slow_leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $::leaf_slew_ps} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    if {$net ne "NULL"} { dict set slow_leaves [$net getName] 1 }
  }

  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    if {![regexp {^BUFx(4|8|12)_ASAP7} [[$driver_inst getMaster] getName]]} continue
    set parent [[$driver_inst findITerm A] getNet]
    if {$parent eq "NULL"} continue
    set sinks [leaf_sinks $net]
    if {[llength $sinks] < 4} continue
    if {![dict exists $slow_leaves [$net getName]]} continue
    lassign [span_of $sinks] dx dy

    set groups [cut_groups $sinks $limit]
    lassign [$driver getAvgXY] ok driver_x driver_y
    set centres {}
    set nearest 0
    set best 1e30
    foreach group $groups {
      set cx [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / double([llength $group]))}]
      set cy [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
      set distance [expr {abs($cx - $driver_x) + abs($cy - $driver_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest [llength $centres]
      }
      lappend centres [list $cx $cy]
    }

    for {set i 0} {$i < [llength $groups]} {incr i} {
      if {$i == $nearest} continue
      set name leafcopy_$copies
      set copy [odb::dbInst_create $block [$driver_inst getMaster] $name]
      if {$copy eq "NULL"} {
        error "cannot create $name"
      }
      $copy setLocation {*}[lindex $centres $i]
      $copy setPlacementStatus PLACED
      set copy_net [odb::dbNet_create $block ${name}_net]
      $copy_net setSigType CLOCK
      if {[$net getNonDefaultRule] ne "NULL"} {
        $copy_net setNonDefaultRule [$net getNonDefaultRule]
      }
      [$copy findITerm A] connect $parent
      [$copy findITerm Y] connect $copy_net
      foreach sink [lindex $groups $i] {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr copies
    }
    incr leaves
    puts [format "LEAVES %s: %d flops over %.1f x %.1f um, %d groups" [$net getName] [llength $sinks] \
      [ord::dbu_to_microns $dx] [ord::dbu_to_microns $dy] [llength $groups]]
  }
  puts "LEAVES $leaves leaves over $::leaf_slew_ps ps split, $copies driver copies"
  return $copies
}
