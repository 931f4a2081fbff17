# ==============================================================================
# clock_leaves.tcl  A buffer level under wide clock leaves
# ==============================================================================

# The tree builder clusters sinks only on nets with many sinks. Behind a slot's
# clock gate (about 45 flops over up to 48 x 56 um) it stops its H-tree at up
# to 15 sinks a leaf, so one BUFx12 drove 11 to 16 flops over up to 74 um of
# half-perimeter, and the global route of run M9 read 173.1 ps of clock-pin
# slew at TT on 395 pins, against 60 ps. On that global route every leaf
# whose half-perimeter (driver included) was under 40 um read at most 44.7 ps.
# Two earlier fixes copied the leaf buffer on its parent net (runs M5 and M7);
# the parent nets then carried up to 14 loads and read 480 to 675 ps. Here the
# leaf keeps its buffer and its parent: its flops are split along the longer
# side until each group spans at most group_span_um and has at most
# group_loads flops, and each group gets a BUFx8 of its own at its centre,
# driven by the leaf net. The cut falls at the widest gap of at least
# group_gap_um, else at the median, so that a group does not straddle a macro
# column. Halved groups of 40 um behind BUFx4 and BUFx8 read up to 94 ps of
# clock-pin slew at SS once routed (run Q3, 74.4 ps at TT); groups of 30 um
# cut at gaps, all behind BUFx8 (746 buffers), read at most 52.4 ps at TT on
# the global route of trial T3, none of it on a flop. The added level makes
# these leaves later by one buffer delay; the balance that follows pads the
# other branches (clock_balance.tcl). BUFx12 groups of 30 um halved at the
# median (951 buffers, run Q2) left the global route with an overflow of 504
# on M4 to M7.

set leaf_span_um   44.0
set group_span_um  30.0
set group_gap_um   4.0
set group_loads    16

proc leaf_span {points} {
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
               + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
}

proc leaf_groups {loads} {
  if {[llength $loads] <= $::group_loads && [leaf_span $loads] <= $::group_span_um} {
    return [list $loads]
  }
  if {[llength $loads] < 2} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]

  # Cut at the widest gap along the longer side, so that a group does not
  # straddle a macro column; without a clear gap, cut at the median.
  set cut [expr {[llength $sorted] / 2}]
  set widest 0
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set at $i
    }
  }
  if {$widest >= $::group_gap_um * 1000} {
    set cut $at
  }
  return [concat [leaf_groups [lrange $sorted 0 [expr {$cut - 1}]]] \
                 [leaf_groups [lrange $sorted $cut end]]]
}

proc split_clock_leaves {} {
  set block [ord::get_db_block]
  # Register clock pins and the tree builder's dummy loads, by database
  # object, since the database escapes the brackets in names
  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    dict set clock_pins [sta::sta_to_db_pin $pin] $pin
  }
  foreach pin [get_pins -quiet clkload*/A] {
    dict set clock_pins [sta::sta_to_db_pin $pin] $pin
  }
  if {[dict size $clock_pins] == 0} {
    error "no register clock pins"
  }

  # Leaves: a buffer or clock gate that drives register clock pins only
  set leaves {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUFx|ICG)} [$master getName]]} continue
    set loads {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {![dict exists $clock_pins $iterm]} {
        set leaf 0
        break
      }
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list $x $y [dict get $clock_pins $iterm]]
    }
    if {!$leaf || [llength $loads] < 2 || [llength [$net getBTerms]] > 0} continue
    lassign [$driver getAvgXY] ok driver_x driver_y
    set span [leaf_span [concat $loads [list [list $driver_x $driver_y]]]]
    if {$span <= $::leaf_span_um} continue
    lappend leaves [list [$net getName] $loads $span]
  }

  set buffers 0
  foreach leaf [lsort -index 0 $leaves] {
    lassign $leaf net_name loads span
    set groups [leaf_groups $loads]
    if {[llength $groups] < 2} continue
    foreach group $groups {
      set n [llength $group]
      set cx [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double($n)}]
      set cy [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double($n)}]
      set pins [lmap load $group {lindex $load 2}]
      insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $pins -buffer_name clkleaf -net_name clkleaf_net \
        -location [list [ord::dbu_to_microns [expr {round($cx)}]] [ord::dbu_to_microns [expr {round($cy)}]]]
      incr buffers
    }
    puts [format "LEAF %s: %d flops over %.1f um, %d groups" $net_name [llength $loads] $span [llength $groups]]
  }
  puts "LEAF [llength $leaves] wide leaves, $buffers group buffers"
  return $buffers
}
