# ==============================================================================
# fanout_copies.tcl  Copies of buffers that drive too many loads
# ==============================================================================

# Placement repair fixes slew on its estimates, which put the far loads of a
# buffer with 84 loads at 160 ps where the routed net gave 393 ps at SS (run
# L1, net8016 in the ingress unit). A fanout limit in the repair itself built
# chains of small buffers instead (run R1). Here a buffer or inverter with
# more than max_loads loads is copied: its loads are halved along the longer
# side until each group has at most max_loads, the group nearest the driver
# stays, and each other group gets a copy at its centre on the same input net.

set max_loads 24

proc load_groups {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [load_groups [lrange $sorted $half end] $limit]]
}

proc copy_wide_drivers {stage} {
  set block [ord::get_db_block]
  set nets 0
  set copies 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    if {![regexp {^(BUF|INV)x} [[$driver_inst getMaster] getName]]} continue
    if {[$driver_inst getGroup] ne "NULL"} continue
    set parent [[$driver_inst findITerm A] getNet]
    if {$parent eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list $x $y $iterm]
    }
    if {[llength $loads] <= $::max_loads || [llength [$net getBTerms]] > 0} continue

    set groups [load_groups $loads $::max_loads]
    lassign [$driver getAvgXY] ok driver_x driver_y
    set centres {}
    set nearest 0
    set best 1e30
    foreach group $groups {
      set cx [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]))}]
      set cy [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
      set distance [expr {abs($cx - $driver_x) + abs($cy - $driver_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest [llength $centres]
      }
      lappend centres [list $cx $cy]
    }

    for {set i 0} {$i < [llength $groups]} {incr i} {
      if {$i == $nearest} continue
      set name fanoutcopy_${stage}_$copies
      set copy [odb::dbInst_create $block [$driver_inst getMaster] $name]
      if {$copy eq "NULL"} {
        error "cannot create $name"
      }
      $copy setLocation {*}[lindex $centres $i]
      $copy setPlacementStatus PLACED
      set copy_net [odb::dbNet_create $block ${name}_net]
      [$copy findITerm A] connect $parent
      [$copy findITerm Y] connect $copy_net
      foreach load [lindex $groups $i] {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr copies
    }
    incr nets
    puts [format "FANOUT %s: %d loads, %d groups" [$net getName] [llength $loads] [llength $groups]]
  }
  puts "FANOUT $nets nets over $::max_loads loads, $copies driver copies"
  return $copies
}
