# ==============================================================================
# clock_balance.tcl  Delay padding of early core_clk branches
# ==============================================================================

# The tree builder balances the branches behind two levels of clock gates
# coarsely, so register arrivals spread over about 130 ps at the slow corner.
# Each round times the tree, then puts one buffer in front of every group of
# loads whose whole fan-out is early, as high in the tree as it can.

set balance_window_ps 56.0
set balance_step_ps   30.0
set balance_rounds    8

# Register and macro clock pins, with their slow arrival
proc balance_sinks {} {
  array unset ::balance_arrival
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[string match ICG* [$master getName]]} continue
    set ::balance_arrival([get_full_name $pin]) [get_property $pin arrival_max_rise]
  }
}

# The tree cell that a load pin enters, or NULL for a sink or another load
proc balance_child_net {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} { return "NULL" }
  set name [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV|ICG|HB|CKINV)} $name]} { return "NULL" }
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return [sta::find_net [[$term getNet] getName]]
    }
  }
  return "NULL"
}

# Earliest and latest sink arrival under a net; loads are kept for the walk
proc balance_span {net} {
  set key [get_full_name $net]
  if {[info exists ::balance_span($key)]} { return $::balance_span($key) }
  set low  1e9
  set high -1e9
  set loads {}
  foreach pin [sta::net_load_pins $net] {
    set name [get_full_name $pin]
    if {[info exists ::balance_arrival($name)]} {
      set span [list $::balance_arrival($name) $::balance_arrival($name)]
      set child "NULL"
    } else {
      set child [balance_child_net $pin]
      if {$child eq "NULL"} continue
      set span [balance_span $child]
    }
    lassign $span pin_low pin_high
    if {$pin_high < $pin_low} continue
    lappend loads [list $pin $pin_low $pin_high $child]
    set low  [expr {min($low, $pin_low)}]
    set high [expr {max($high, $pin_high)}]
  }
  set ::balance_loads($key) $loads
  set ::balance_span($key) [list $low $high]
  return [list $low $high]
}

# One buffer for the early loads of a net; branches that are early only in
# part are walked further down
proc balance_visit {net low_limit high_limit} {
  set key [get_full_name $net]
  set early {}
  foreach load $::balance_loads($key) {
    lassign $load pin pin_low pin_high child
    if {$pin_low >= $low_limit} continue
    if {$pin_high + $::balance_step_ps <= $high_limit} {
      lappend early $pin
    } elseif {$child ne "NULL"} {
      balance_visit $child $low_limit $high_limit
    }
  }
  if {[llength $early] == 0} return
  set cell BUFx4_ASAP7_75t_L
  if {[llength $early] > 6} { set cell BUFx8_ASAP7_75t_L }
  insert_buffer -buffer_cell $cell -load_pins $early -buffer_name clkpad -net_name clkpad_net
  incr ::balance_inserted
}

proc balance_clock_tree {} {
  set root [sta::find_net core_clk]
  set ceiling 0
  for {set round 1} {$round <= $::balance_rounds} {incr round} {
    estimate_parasitics -placement
    balance_sinks
    array unset ::balance_span
    array unset ::balance_loads
    lassign [balance_span $root] low high
    # The latest arrival of the first round is the ceiling for every round.
    if {$round == 1} { set ceiling $high }
    set low_limit [expr {$ceiling - $::balance_window_ps}]
    set ::balance_inserted 0
    balance_visit $root $low_limit $ceiling
    puts [format "BALANCE round %d: arrivals %.1f to %.1f ps, %d buffers" $round $low $high $::balance_inserted]
    if {$::balance_inserted == 0} break
  }
}
