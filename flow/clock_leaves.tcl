# ==============================================================================
# clock_leaves.tcl  Split of wide clock leaves after the tree
# ==============================================================================

# The tree builder gives each slot's clock gate an H-tree of two levels with
# no leaf clustering, so a leaf buffer can drive about ten flops spread over
# 50 um. Routed, such leaves reached 95 ps of clock slew at TT (run L1). Each
# leaf whose flops span more than leaf_span_um (half perimeter) is cut along
# its longer side into groups of at most leaf_span_um. The group nearest the
# driver stays on it with the tree builder's dummy load, and each other group
# gets a copy of the driver at its centre, fed from the driver's own input
# net, so that every flop keeps its depth.

set leaf_span_um 40.0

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
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    if {![regexp {^BUFx(4|8|12)_ASAP7} [[$driver_inst getMaster] getName]]} continue
    set parent [[$driver_inst findITerm A] getNet]
    if {$parent eq "NULL"} continue
    set sinks [leaf_sinks $net]
    if {[llength $sinks] < 4} continue
    lassign [span_of $sinks] dx dy
    if {$dx + $dy <= $limit} continue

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
  puts "LEAVES $leaves leaves over $::leaf_span_um um split, $copies driver copies"
  return $copies
}
