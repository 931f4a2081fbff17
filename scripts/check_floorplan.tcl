# ============================================================================
# check_floorplan.tcl  Floorplan and scan targets on a placed database
# ============================================================================

# ============================================================================
# Targets
# ============================================================================

set target_utilization_pct   46.0
set utilization_margin_pct   1.0
set target_aspect            1.4
set aspect_margin            0.02
set die_aspect_margin_pct    0.5
set keepout_um               2.0
set top_signal_level         7
set chain_count              16
set macro_counts             {fakeregfile_64x64 9 fakeregfile_32x46 4}
set allowed_orientations     {R0 MY}

# Pin sides by name, first match wins
set pin_sides {
  tl_*   west
  axi_*  east
  *      south
}

# ============================================================================
# Inputs
# ============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set placed_odb    [setting PLACED_ODB build/flow/5_place.odb]
set floorplan_odb [setting FLOORPLAN_ODB [file join [file dirname $placed_odb] 2_floorplan.odb]]
set scan_odb      [setting SCAN_ODB [file join [file dirname $placed_odb] 4_scan.odb]]
set pending_file  [setting PENDING signoff/pending]

# Open items of this script are rows of the pending list keyed floorplan/ITEM
set pending {}
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(floorplan/\S+)\s+(.*)$} $line -> key reason]} {
      dict set pending $key $reason
    }
  }
  close $channel
}

set failed 0
set passed 0

# Print one item and count it. A failure listed in the pending list is open.
proc report {item ok text} {
  global pending failed passed
  set key floorplan/$item
  if {$ok && [dict exists $pending $key]} {
    puts [format "FAIL  %-18s %s (passes, so its pending row %s must go)" $item $text $key]
    incr failed
  } elseif {$ok} {
    puts [format "PASS  %-18s %s" $item $text]
    incr passed
  } elseif {[dict exists $pending $key]} {
    puts [format "OPEN  %-18s %s (pending: %s)" $item $text [dict get $pending $key]]
    incr passed
  } else {
    puts [format "FAIL  %-18s %s" $item $text]
    incr failed
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db] getDbuPerMicron]}]
}

proc overlap {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
                [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc box {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# Standard cells that carry logic: taps, fill, end caps and antenna cells aside
proc logic_cell {master} {
  return [expr {![$master isBlock] && ![regexp {WELLTAP|SPACER|ENDCAP|ANTENNA} [$master getType]]}]
}

# Cells that only pass a signal on, which scan and clock tracing step through
proc repeater {master} {
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$mterm getIoType] eq "INPUT"} { incr inputs }
    if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# ============================================================================
# Starting utilization
# ============================================================================

# Cells and macros over the core, in um2: logic cells only, taps aside
proc utilization_of {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set dbu [$db getDbuPerMicron]
  set cells 0.0
  set macros 0.0
  set plain 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match DFFHQN* [$master getName]]} { incr plain }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[logic_cell $master]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  odb::dbDatabase_destroy $db
  return [list [expr {100.0 * ($cells + $macros) / $core_area}] $cells $macros $core_area $plain]
}

# The target is judged on the netlist that is placed: after the scan swap and
# before any repair buffer. The floorplan database holds the synthesized
# netlist with plain flops, from which the outline was sized; its figure is
# printed beside it. A missing or wrong database fails under its own item,
# which the pending row of utilization does not cover.
if {![file exists $scan_odb]} {
  report scan_database 0 "no scan database $scan_odb"
} elseif {![file exists $floorplan_odb]} {
  report floorplan_database 0 "no floorplan database $floorplan_odb"
} else {
  lassign [utilization_of $scan_odb] utilization cell_area macro_area core_area plain
  set before [lindex [utilization_of $floorplan_odb] 0]
  if {$plain > 0} {
    report scan_database 0 "$scan_odb holds $plain plain flops, so it is not the netlist after the scan swap"
  } else {
    report utilization [expr {abs($utilization - $target_utilization_pct) <= $utilization_margin_pct}] \
      [format "%.1f%% after the scan swap, %.0f um2 of cells and %.0f um2 of macros in %.0f um2 (target %.0f +- %.0f; %.1f%% before the swap)" \
        $utilization $cell_area $macro_area $core_area $target_utilization_pct $utilization_margin_pct $before]
  }
}

# ============================================================================
# Placed database
# ============================================================================

if {![file exists $placed_odb]} {
  report placed_database 0 "no placed database $placed_odb"
  puts "check_floorplan: $failed of [expr {$passed + $failed}] items fail"
  exit 1
}
read_db $placed_odb
set block [ord::get_db_block]
set die  [box [$block getDieArea]]
set core [box [$block getCoreArea]]

# ============================================================================
# Outline
# ============================================================================

set width  [microns [expr {[lindex $core 2] - [lindex $core 0]}]]
set height [microns [expr {[lindex $core 3] - [lindex $core 1]}]]
set aspect [expr {$height / $width}]
report aspect [expr {abs($aspect - $target_aspect) <= $aspect_margin}] \
  [format "core %.2f um high, %.2f um wide, %.3f to 1 (target %.1f +- %.2f)" \
    $height $width $aspect $target_aspect $aspect_margin]

# The die is the outline that chip integration places.
set die_width  [microns [expr {[lindex $die 2] - [lindex $die 0]}]]
set die_height [microns [expr {[lindex $die 3] - [lindex $die 1]}]]
set die_aspect [expr {$die_height / $die_width}]
set die_off    [expr {100.0 * abs($die_aspect / $target_aspect - 1.0)}]
report die_aspect [expr {$die_off <= $die_aspect_margin_pct}] \
  [format "die %.3f um high, %.3f um wide, %.4f to 1, %.2f%% off %.1f (limit %.1f%%)" \
    $die_height $die_width $die_aspect $die_off $target_aspect $die_aspect_margin_pct]

# ============================================================================
# Pin sides
# ============================================================================

set wrong {}
set counts {west 0 east 0 south 0 north 0}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [string map {\\ ""} [$bterm getName]]
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} break
  }
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend wrong "$name unplaced"
    continue
  }
  set pin [box [$bterm getBBox]]
  set found north
  if {[lindex $pin 0] <= [lindex $die 0]} {
    set found west
  } elseif {[lindex $pin 2] >= [lindex $die 2]} {
    set found east
  } elseif {[lindex $pin 1] <= [lindex $die 1]} {
    set found south
  }
  dict incr counts $found
  if {$found ne $side} {
    lappend wrong "$name $found"
  }
}
report pin_sides [expr {[llength $wrong] == 0 && $signal_pins > 0}] \
  [format "%d pins: west %d, east %d, south %d, north %d; %d on the wrong side%s" \
    $signal_pins [dict get $counts west] [dict get $counts east] [dict get $counts south] \
    [dict get $counts north] [llength $wrong] \
    [expr {[llength $wrong] ? " ([join [lrange $wrong 0 4] {, }])" : ""}]]

# ============================================================================
# Macros
# ============================================================================

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set found_counts {}
set turned {}
foreach macro $macros {
  dict incr found_counts [[$macro getMaster] getName]
  if {[$macro getOrient] ni $allowed_orientations || ![$macro isPlaced]} {
    lappend turned "[$macro getName] [$macro getOrient] [$macro getPlacementStatus]"
  }
}
report macro_orientation [expr {[llength $turned] == 0 && [llength $macros] > 0}] \
  [format "%d macros placed in %s%s" [llength $macros] [join $allowed_orientations " or "] \
    [expr {[llength $turned] ? ", not so: [join [lrange $turned 0 4] {, }]" : ""}]]

set misplaced {}
dict for {master count} $macro_counts {
  set seen [expr {[dict exists $found_counts $master] ? [dict get $found_counts $master] : 0}]
  if {$seen != $count} {
    lappend misplaced "$seen of $count $master"
  }
}
foreach macro $macros {
  set outline [box [$macro getBBox]]
  if {[lindex $outline 0] < [lindex $core 0] || [lindex $outline 1] < [lindex $core 1] ||
      [lindex $outline 2] > [lindex $core 2] || [lindex $outline 3] > [lindex $core 3]} {
    lappend misplaced "[$macro getName] outside the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set first  [lindex $macros $i]
    set second [lindex $macros $j]
    if {[overlap [box [$first getBBox]] [box [$second getBBox]]]} {
      lappend misplaced "[$first getName] overlaps [$second getName]"
    }
  }
}
report macro_placement [expr {[llength $misplaced] == 0}] \
  [format "%s inside the core, none overlapping%s" \
    [join [lmap {master count} $macro_counts {format "%d %s" $count $master}] " and "] \
    [expr {[llength $misplaced] ? "; not so: [join [lrange $misplaced 0 4] {, }]" : ""}]]

# ============================================================================
# Keep-out around macros
# ============================================================================

# The ring around each macro must hold no placement row, unless the macro
# carries a halo that wide. Cells are not counted, because global placement
# may still overlap the ring before legalization.
set ring [expr {round($keepout_um * [[ord::get_db] getDbuPerMicron])}]
set intruders {}
set rows [lmap row [$block getRows] {box [$row getBBox]}]
foreach macro $macros {
  set halo [$macro getHalo]
  if {$halo ne "NULL" && [$halo xMin] >= $ring && [$halo yMin] >= $ring &&
      [$halo xMax] >= $ring && [$halo yMax] >= $ring} continue
  lassign [box [$macro getBBox]] x0 y0 x1 y1
  set zone [list [expr {$x0 - $ring}] [expr {$y0 - $ring}] [expr {$x1 + $ring}] [expr {$y1 + $ring}]]
  set row_hits 0
  foreach row $rows {
    if {[overlap $row $zone]} { incr row_hits }
  }
  if {$row_hits} {
    lappend intruders "[$macro getName] crossed by $row_hits rows"
  }
}
report keepout [expr {[llength $intruders] == 0 && [llength $macros] > 0}] \
  [format "%.1f um around %d macros kept free of rows%s" $keepout_um [llength $macros] \
    [expr {[llength $intruders] ? "; not so: [join [lrange $intruders 0 4] {, }]" : ""}]]

# ============================================================================
# Routing layers
# ============================================================================

# Signal nets stay on M7 and below, M8 and M9 carry supply only.
set tech [ord::get_db_tech]
set max_layer [$block getMaxRoutingLayer]
set high {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set levels {}
  foreach guide [$net getGuides] {
    lappend levels [[$guide getLayer] getRoutingLevel]
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
      lappend levels [[$decoder getLayer] getRoutingLevel]
    }
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} { lappend levels [[$shape getTechLayer] getRoutingLevel] }
    }
  }
  if {[llength $levels] && [tcl::mathfunc::max {*}$levels] > $top_signal_level} {
    lappend high [$net getName]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_signal_level} {
        lappend high "pin [$bterm getName]"
      }
    }
  }
}
set top_name [[$tech findRoutingLayer $top_signal_level] getName]
set max_name [expr {$max_layer > 0 ? [[$tech findRoutingLayer $max_layer] getName] : "unset"}]
report routing_layers [expr {$max_layer > 0 && $max_layer <= $top_signal_level && [llength $high] == 0}] \
  [format "signal routing up to %s (at most %s), %d nets or pins above it%s" $max_name $top_name \
    [llength $high] [expr {[llength $high] ? " ([join [lrange $high 0 4] {, }])" : ""}]]

# ============================================================================
# Scan chains
# ============================================================================

# Follow a net forward through repeaters to scan inputs of flops and to scan outputs.
proc scan_loads {net depth} {
  set loads {}
  foreach bterm [$net getBTerms] {
    set name [string map {\\ ""} [$bterm getName]]
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* $name]} {
      lappend loads [list port $name]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [list flop $inst]
    } elseif {$depth < 12 && [repeater $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[scan_loads [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $loads
}

# The clock port behind a clock pin, through repeaters and clock gates
proc clock_root {net} {
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [$inst getMaster]
    set next NULL
    if {[string match ICG* [$master getName]]} {
      set next [[$inst findITerm CLK] getNet]
    } elseif {[repeater $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { set next [$input getNet] }
      }
    }
    set net $next
  }
  return unknown
}

set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [$master findMTerm SI] ne "NULL"} {
    incr scan_flops
  }
}

set good 0
set on_chains 0
set lengths {}
set faults {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend faults "scan_in\[$chain\] missing or open"
    continue
  }
  set net [$port getNet]
  set length 0
  set clocks {}
  set visited {}
  set end ""
  while {$end eq ""} {
    set loads [scan_loads $net 0]
    if {[llength $loads] != 1} {
      set end "[llength $loads] scan loads after $length flops"
      break
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      set end $target
      break
    }
    if {[dict exists $visited $target]} {
      set end "a loop"
      break
    }
    dict set visited $target 1
    incr length
    dict set clocks [clock_root [[$target findITerm CLK] getNet]] 1
    set output [$target findITerm QN]
    if {$output eq "NULL"} {
      set output [$target findITerm Q]
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      set end "an open output after $length flops"
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend faults "chain $chain ends at $end"
  } elseif {[dict size $clocks] != 1} {
    lappend faults "chain $chain mixes [join [dict keys $clocks] { and }]"
  } else {
    incr good
  }
  incr on_chains $length
  lappend lengths $length
}
if {$on_chains != $scan_flops} {
  lappend faults "[expr {$scan_flops - $on_chains}] scan flops on no chain"
}
report scan_chains [expr {$good == $chain_count && [llength $faults] == 0}] \
  [format "%d of %d chains from scan_in to scan_out on one clock each, %d of %d scan flops, lengths %s%s" \
    $good $chain_count $on_chains $scan_flops \
    [expr {[llength $lengths] ? "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]" : "none"}] \
    [expr {[llength $faults] ? "; [join [lrange $faults 0 4] {, }]" : ""}]]

# ============================================================================
# Result
# ============================================================================

if {$failed} {
  puts "check_floorplan: $failed of [expr {$passed + $failed}] items fail"
  exit 1
}
puts "check_floorplan: all $passed items hold"
exit 0
