# ============================================================================
# floorplan_negative.tcl  Placed database with known floorplan faults
# ============================================================================

# Deliberate faults for check_floorplan.tcl, which must fail on:
#   macro_orientation  one register file turned R90
#   pin_sides          tl_valid moved to the east edge
#   routing_layers     a signal wire on M8
#   scan_chains        scan_in[3] cut from its first flop
#   die_aspect         die cut back to 8-row margins (174.690 um high)
# and, read without the pending list, on utilization, which the placed
# netlist after the scan swap misses (an open item of the pending list).

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ============================================================================
# Macro turned R90
# ============================================================================

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus $status
    puts "turned [$inst getName] to R90"
    break
  }
}

# ============================================================================
# Pin on the wrong edge
# ============================================================================

set die  [$block getDieArea]
set bterm [$block findBTerm tl_valid]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set layer [$tech findLayer M4]
set bpin  [odb::dbBPin_create $bterm]
set width [$layer getWidth]
set y     [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - 4 * $width}] $y [$die xMax] [expr {$y + $width}]
$bpin setPlacementStatus PLACED
puts "moved tl_valid to the east edge"

# ============================================================================
# Signal wire on M8
# ============================================================================

set net [[$block findBTerm axi_awvalid] getNet]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M8] ROUTED
$encoder addPoint [expr {[$die xMin] + 1000}] [expr {[$die yMin] + 1000}]
$encoder addPoint [expr {[$die xMin] + 5000}] [expr {[$die yMin] + 1000}]
$encoder end
puts "routed [$net getName] on M8"

# ============================================================================
# Broken scan chain
# ============================================================================

set net [[$block findBTerm "scan_in\[3\]"] getNet]
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    puts "cut scan_in\[3\] from [[$iterm getInst] getName]"
    break
  }
}

# ============================================================================
# Die with 8-row margins
# ============================================================================

set die [$block getDieArea]
set cut [odb::Rect]
$cut init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] - 1620}]
$block setDieArea $cut
puts "die cut to [expr {([$die yMax] - 1620) / 1000.0}] um high"

write_db $::env(NEGATIVE_ODB)
