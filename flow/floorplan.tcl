# ==============================================================================
# floorplan.tcl  Outline, pins, macros, hazard region and taps
# ==============================================================================

source flow/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_32x46.lef
read_verilog $out/synth.v
link_design wcb
source flow/constraints.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The outline is frozen. It was sized at RTL freeze from that netlist, with
# cells and macros at 46% of the core and the core 1.4 times taller than wide,
# snapped to the site and row pitch. Later netlists keep it.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site_width   0.054
set row_height   0.270
set core_width   121.662
set core_height  170.370

# Pins sit on the die edge, and the margins leave room for their wires to
# turn. North and south take 11 rows, so that the die is 1.4 times taller
# than wide, as chip integration places it.
set margin_x     2.16
set margin_y     [expr {11 * $row_height}]
set die_width    [expr {$core_width + 2 * $margin_x}]
set die_height   [expr {$core_height + 2 * $margin_y}]

puts [format "FLOORPLAN cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts [format "FLOORPLAN core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um (%.1f um2, %.4f to 1)" \
  $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height \
  [expr {$die_width * $die_height}] [expr {$die_height / $die_width}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site      asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set core_x $margin_x
set core_y $margin_y
set core_top [expr {$margin_y + $core_height}]

# Pins and macros keep the die positions they had with 8-row margins, where
# the macros' M4 pins met the track grid as routed. The grid repeats every
# 2.16 um in y, and the margins grew by 0.81 um.
set grid_y [expr {8 * $row_height}]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Bus bits are listed as name[index]. Each byte lane of data is followed by
# its enable or strobe, so a lane enters the block as one group of nine pins.
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc lanes {data enable} {
  set bits {}
  for {set lane 0} {$lane < 64} {incr lane} {
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend bits "$data\[[expr {8 * $lane + $bit}]\]"
    }
    lappend bits "$enable\[$lane\]"
  }
  return $bits
}

# Pins are spread at a fixed pitch from a start point along one edge.
proc place_edge {pins edge layer start pitch} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set x_max [um [$die xMax]]
  set y_max [um [$die yMax]]
  set position $start
  foreach name $pins {
    if {[$block findBTerm $name] eq "NULL"} {
      error "pin $name is not a port of the design"
    }
    switch $edge {
      west  { place_pin -pin_name $name -layer $layer -location [list 0 $position] -pin_size {0.192 0.024} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer $layer -location [list $x_max $position] -pin_size {0.192 0.024} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer $layer -location [list $position 0] -pin_size {0.024 0.192} -force_to_die_boundary }
    }
    set position [expr {$position + $pitch}]
  }
  return $position
}

# West: transaction layer, data lanes from the south, then header and control.
set west [lanes tl_data tl_be]
lappend west {*}[bus tl_hdr 128] tl_sop tl_eop tl_valid tl_ready tl_ph_credit {*}[bus tl_pd_credit 9] tl_flush_done

# East: AXI write data lanes in the same order, then AW and B.
set east [lanes axi_wdata axi_wstrb]
lappend east axi_wlast axi_wvalid axi_wready axi_awvalid axi_awready {*}[bus axi_awaddr 44] {*}[bus axi_awid 4] \
  {*}[bus axi_awlen 8] {*}[bus axi_awsize 3] {*}[bus axi_awburst 2] axi_awlock {*}[bus axi_awcache 4] \
  {*}[bus axi_awprot 3] {*}[bus axi_awqos 4] axi_bvalid axi_bready {*}[bus axi_bid 4] {*}[bus axi_bresp 2]

# South: register port and scan on either side of the clocks and resets.
set south [concat [bus scan_in 16] scan_en scan_mode [bus csr_addr 6] [bus csr_wdata 32] csr_req csr_we \
  core_rst_n core_clk cfg_clk cfg_rst_n csr_ack [bus csr_rdata 32] [bus scan_out 16]]

set side_pitch  0.144
set south_pitch 0.384
place_edge $west  west  M4 [expr {$grid_y + 4.0}] $side_pitch
place_edge $east  east  M4 [expr {$grid_y + 4.0}] $side_pitch
place_edge $south south M5 [expr {$core_x + ($core_width - [llength $south] * $south_pitch) / 2}] $south_pitch

set placed [expr {[llength $west] + [llength $east] + [llength $south]}]
set ports  [llength [$block getBTerms]]
puts "FLOORPLAN pins west [llength $west], east [llength $east], south [llength $south]"
if {$placed != $ports} {
  error "$placed pins placed of $ports ports"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Macros are found by master and ordered by the index in their instance path.
proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set index 99
    regexp $pattern [$inst getName] -> index
    lappend found [list $index [$inst getName]]
  }
  set names {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend names [lindex $entry 1]
  }
  return $names
}

set tag_banks  [macros_of fakeregfile_32x46 {tag_bank_?(\d+)}]
set line_banks [macros_of fakeregfile_64x64 {line_ram_?(\d+)}]
if {[llength $tag_banks] != 4 || [llength $line_banks] != 9} {
  error "expected 4 tag and 9 line macros, found [llength $tag_banks] and [llength $line_banks]"
}

# Stacked macros are pitched on whole rows, so that each sits on the row grid.
set tag_width   6.08
set tag_height  [expr {ceil(16.80 / $row_height) * $row_height}]
set line_width  8.36
set line_height [expr {ceil(28.00 / $row_height) * $row_height}]

# The macros stand above a south strip for the register port and clock entry.
set macro_base [expr {$grid_y + 30 * $row_height}]

# Tag banks, 2 x 2 south-west, beyond the ingress strip along the west pins.
# The west column is mirrored so that both columns face the lookup channel.
set ingress_strip  20.0
set lookup_channel 10.0
set tag_west  [expr {$core_x + $ingress_strip}]
set tag_east  [expr {$tag_west + $tag_width + $lookup_channel}]
foreach name $tag_banks x [list $tag_west $tag_east $tag_west $tag_east] row {0 0 1 1} orient {MY R0 MY R0} {
  place_macro -macro_name $name -location [list $x [expr {$macro_base + $row * $tag_height}]] -orientation $orient
}
set tag_group_end [expr {$tag_east + $tag_width}]

# Line and bitmap banks, three columns of three. Their pins are all on one
# edge (M4), and the macros block M1 to M4, so each column needs a channel of
# its own on its pin side. Columns 0 and 1 face west, each on a 16 um channel;
# column 2 is mirrored and stands back to back with column 1, so that its pins
# face the drain in the east strip. Column 0 holds line banks 0 to 2 from the
# south, column 2 ends with the bitmap. Columns sit on a 0.216 um grid.
set line_channel 16.0
proc on_grid {x} {
  return [expr {ceil($x / 0.216 - 1e-6) * 0.216}]
}
set column_x [list [on_grid [expr {$tag_group_end + $line_channel}]]]
lappend column_x [on_grid [expr {[lindex $column_x 0] + $line_width + $line_channel}]]
lappend column_x [on_grid [expr {[lindex $column_x 1] + $line_width}]]
set column_orient {R0 R0 MY}
foreach name $line_banks slot {0 1 2 3 4 5 6 7 8} {
  set column [expr {$slot / 3}]
  set x [lindex $column_x $column]
  set y [expr {$macro_base + ($slot % 3) * $line_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation [lindex $column_orient $column]
}
set line_end [expr {[lindex $column_x 2] + $line_width}]
set line_top [expr {$macro_base + 3 * $line_height}]
puts [format "FLOORPLAN line columns at x %s, from y %.2f to %.2f; east strip %.1f um" \
  [join [lmap x $column_x {format %.2f $x}] " "] $macro_base $line_top [expr {$core_x + $core_width - $line_end}]]
if {$line_end > $core_x + $core_width - 15.0} {
  error "the line columns leave less than 15 um for the drain"
}

# ------------------------------------------------------------------------------
# Hazard region
# ------------------------------------------------------------------------------

# The hazard unit is fenced in the north centre at about 52% density, 4:3
# wide, because its pick loop is the one path that cannot be pipelined. Its
# flops are counted at the size of their scan twin, which they become.
set scan_twin [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set hazard_cells {}
set hazard_area  0.0
foreach inst [$block getInsts] {
  if {[string match u_hazard.* [$inst getName]]} {
    lappend hazard_cells $inst
    set master [$inst getMaster]
    if {[$master getName] eq "DFFHQNx1_ASAP7_75t_L"} {
      set master $scan_twin
    }
    set hazard_area [expr {$hazard_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
if {[llength $hazard_cells] > 0} {
  set region_area   [expr {$hazard_area / 0.525}]
  set region_width  [expr {min(sqrt($region_area * 4.0 / 3.0), $core_width - 20.0)}]
  set region_height [expr {ceil($region_area / $region_width / $row_height) * $row_height}]
  set region_x      [expr {$core_x + ($core_width - $region_width) / 2}]
  set region_y      [expr {$core_top - $region_height}]
  puts [format "FLOORPLAN hazard region %.1f x %.1f um at (%.1f, %.1f), %d cells, %.1f um2, %.1f%% dense" \
    $region_width $region_height $region_x $region_y [llength $hazard_cells] $hazard_area \
    [expr {100.0 * $hazard_area / ($region_width * $region_height)}]]
  if {$region_y < $line_top + 5.0} {
    error "the hazard region reaches the macro band"
  }

  set region [odb::dbRegion_create $block hazard]
  odb::dbBox_create $region [dbu $region_x] [dbu $region_y] [dbu [expr {$region_x + $region_width}]] [dbu $core_top]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region hazard]
  foreach inst $hazard_cells {
    $group addInst $inst
  }
} else {
  puts "FLOORPLAN no u_hazard cells in the netlist, no region"
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell \
  -distance       25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x   2 \
  -halo_width_y   2

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Share of flops whose clock comes straight from a clock gate.
set flops 0
set gated 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  incr flops
  set clock [[$inst findITerm CLK] getNet]
  foreach driver [$clock getITerms] {
    if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      incr gated
    }
  }
}
puts [format "FLOORPLAN flops %d, %d behind a clock gate (%.1f%%)" $flops $gated [expr {100.0 * $gated / max($flops, 1)}]]

report_design_area
write_db $out/2_floorplan.odb

flow_record floorplan [format "core %.2f x %.2f um, cells %.1f um2, macros %.1f um2, gated flops %.1f%%" \
  $core_width $core_height $cell_area $macro_area [expr {100.0 * $gated / max($flops, 1)}]]
