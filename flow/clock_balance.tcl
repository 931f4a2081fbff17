# ==============================================================================
# clock_balance.tcl  Delay padding of early core_clk branches
# ==============================================================================

# The tree builder balances the branches behind two levels of clock gates
# coarsely, so register arrivals spread over about 130 ps at the slow corner.
# Each round times the tree, then puts one buffer in front of every group of
# loads whose whole fan-out is early, as high in the tree as it can. In run
# L1 these estimates spread over 55 ps (407.9 to 463.1 ps) and the routed
# tree over 86 ps (394.9 to 481.0 ps, latest a register file), so the window
# is 40 ps and the flops alone set the ceiling. A register file within
# macro_ceiling_ps of the ceiling loses one of the delay cells that the tree
# builder put on its branch.

set balance_window_ps 40.0
set balance_step_ps   30.0
set balance_rounds    20
set macro_ceiling_ps  20.0

# Register and macro clock pins, with their slow arrival
proc balance_sinks {} {
  array unset ::balance_arrival
  set ::balance_macros {}
  set ::balance_flop_high -1e9
  set ::balance_flop_times {}
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[string match ICG* [$master getName]]} continue
    set arrival [get_property $pin arrival_max_rise]
    set ::balance_arrival([get_full_name $pin]) $arrival
    if {[$master isBlock]} {
      lappend ::balance_macros $pin
    } else {
      set ::balance_flop_high [expr {max($::balance_flop_high, $arrival)}]
      lappend ::balance_flop_times $arrival
    }
  }
}

# Bypass the nearest delay cell above a late macro clock pin
proc balance_trim {pin} {
  set net [sta::sta_to_db_net [$pin net]]
  for {set level 0} {$level < 6} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
    if {[string match delaybuf* [$inst getName]]} {
      set upper [$input getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $upper
      }
      puts "BALANCE [$inst getName] bypassed above [get_full_name $pin]"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      return 1
    }
    set net [$input getNet]
  }
  return 0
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

  # The pad copies its driver's size and stands beside it, so that it adds
  # about one buffer delay whatever wire it drives. Smaller pads at the loads
  # overshot the ceiling by up to 19 ps (run M1).
  set driver [[sta::sta_to_db_net $net] getFirstOutput]
  set cell BUFx12_ASAP7_75t_L
  set place {}
  if {$driver ne "NULL"} {
    if {[regexp {^BUFx(4|8|12)_ASAP7} [[[$driver getInst] getMaster] getName]]} {
      set cell [[[$driver getInst] getMaster] getName]
    }
    lassign [$driver getAvgXY] ok x y
    set place [list -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
  }
  insert_buffer -buffer_cell $cell -load_pins $early -buffer_name clkpad -net_name clkpad_net {*}$place
  incr ::balance_inserted
}

# Rounds on placement estimates after the tree, or on the global route, where
# every round's edits are routed again incrementally before the next timing.
proc balance_clock_tree {{parasitics placement}} {
  set root [sta::find_net core_clk]
  set ceiling 0
  for {set round 1} {$round <= $::balance_rounds} {incr round} {
    estimate_parasitics -$parasitics
    balance_sinks
    array unset ::balance_span
    array unset ::balance_loads
    lassign [balance_span $root] low high
    # On the global route the ceiling is the flops' 99.5th percentile, so that
    # a few late flops do not draw the whole tree after them (run M5 padded
    # towards a leaf at 794 ps).
    if {$round == 1} {
      set ceiling $::balance_flop_high
      if {$parasitics eq "global_routing"} {
        set sorted [lsort -real $::balance_flop_times]
        set ceiling [lindex $sorted [expr {int(0.995 * ([llength $sorted] - 1))}]]
      }
    }
    if {$parasitics eq "global_routing"} {
      global_route -start_incremental
    }
    set trimmed 0
    if {$parasitics eq "placement"} {
      foreach pin $::balance_macros {
        if {$::balance_arrival([get_full_name $pin]) > $ceiling - $::macro_ceiling_ps} {
          incr trimmed [balance_trim $pin]
        }
      }
    }
    set ::balance_inserted 0
    if {$trimmed == 0} {
      balance_visit $root [expr {$ceiling - $::balance_window_ps}] $ceiling
    }
    if {$parasitics eq "global_routing"} {
      global_route -end_incremental
    }
    puts [format "BALANCE round %d (%s): arrivals %.1f to %.1f ps, %d delay cells bypassed, %d buffers" \
      $round $parasitics $low $high $trimmed $::balance_inserted]
    if {$trimmed == 0 && $::balance_inserted == 0} break
  }
}
