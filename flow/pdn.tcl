# ==============================================================================
# pdn.tcl  Power grid from the rails to the M8 and M9 mesh
# ==============================================================================

source flow/setup.tcl
read_db $out/2_floorplan.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Line macro columns
# ------------------------------------------------------------------------------

# The columns are found as the bounding box of the 64x64 banks. M6 is the
# only layer that crosses them for signals, so an M6 obstruction keeps the
# straps off them while the grid is built, and is removed afterwards.
set line_macros {}
set x_min 1e12
set y_min 1e12
set x_max 0
set y_max 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  lappend line_macros [$inst getName]
  set box [$inst getBBox]
  set x_min [expr {min($x_min, [$box xMin])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set x_max [expr {max($x_max, [$box xMax])}]
  set y_max [expr {max($y_max, [$box yMax])}]
}
set keep_out [odb::dbObstruction_create $block [$tech findLayer M6] \
  $x_min [expr {$y_min - $dbu}] $x_max [expr {$y_max + $dbu}]]
puts [format "PDN M6 kept off x %.2f to %.2f, y %.2f to %.2f" \
  [expr {double($x_min) / $dbu}] [expr {double($x_max) / $dbu}] \
  [expr {double($y_min) / $dbu}] [expr {double($y_max) / $dbu}]]

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps and mesh. Offsets count from the core's corner; the M6 and M8
# offsets keep the die positions of the 8-row margins, 0.81 um lower.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 5.103
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 3.19
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 6.0

# Vias above M6 need a cut pitch, because pdngen packs their cuts closer than
# the deck allows (V6 and V8 spacing).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

# Each macro draws about 12 mA, which the core straps at a 5.4 um pitch
# cannot carry into its M4 pins: one M5 strap of each net crosses a tag bank.
# Every bank gets M5 straps at 1.08 um, so each M4 pin line meets several.
define_pdn_grid -name tag_banks -voltage_domains CORE -macro -cells fakeregfile_32x46 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid tag_banks -layer M5 -width 0.12  -spacing 0.42  -pitch 1.08 -offset 0.30
add_pdn_stripe -grid tag_banks -layer M6 -width 0.288 -spacing 0.252 -pitch 1.08 -offset 0.60
add_pdn_stripe -grid tag_banks -layer M7 -width 0.544 -spacing 0.536 -pitch 2.16 -offset 0.50
add_pdn_connect -grid tag_banks -layers {M4 M5}
add_pdn_connect -grid tag_banks -layers {M5 M6}
add_pdn_connect -grid tag_banks -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid tag_banks -layers {M7 M8}

# The line banks keep M6 free for the signals that cross their columns, so
# their M5 straps climb to M8 through the via stacks below.
define_pdn_grid -name line_banks -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid line_banks -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.30
add_pdn_connect -grid line_banks -layers {M4 M5}

pdngen
odb::dbObstruction_destroy $keep_out

# ------------------------------------------------------------------------------
# Via stacks over the line columns
# ------------------------------------------------------------------------------

# M5 is too resistive to carry the macro current to the M6 straps beyond the
# column ends, so each M5 strap over the columns climbs to every M8 strap of
# its net through a stack of the grid's own V5, V6 and V7 arrays. A stack
# whose vias would come within the M7 spacing of the other net's M7 strap is
# left out, because its M7 landing shorts that strap; the M5 strap keeps its
# stacks at the other crossings. A stack whose M7 landing would meet an M7
# strap of its own net lands on that strap: its V6 array is centred on the
# strap, and its V7 array is the grid's own at the strap's M8 crossing. Drawn
# at the M5 strap's centre instead, its V6 and V7 arrays lay 28 nm beside the
# strap's, with cuts closer than the V7 spacing and a jog in M7 (deck rules
# V7.S.1-2-3 and M7.AUX.3, seven places at x = 90.3 um in run Q6).
set m7_space [[$tech findLayer M7] getSpacing]
set m7_straps [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      dict lappend m7_straps $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# The first strap that comes within space of the via placed at x y, or {}
proc strap_near {straps via x y space} {
  set bbox [$via getBBox]
  set x0 [expr {$x + [$bbox xMin] - $space}]
  set x1 [expr {$x + [$bbox xMax] + $space}]
  set y0 [expr {$y + [$bbox yMin] - $space}]
  set y1 [expr {$y + [$bbox yMax] + $space}]
  foreach strap $straps {
    lassign $strap sx0 sy0 sx1 sy1
    if {$sx1 > $x0 && $sx0 < $x1 && $sy1 > $y0 && $sy0 < $y1} {
      return $strap
    }
  }
  return {}
}

foreach {name other} {VDD VSS VSS VDD} {
  set net   [$block findNet $name]
  set swire [lindex [$net getSWires] 0]
  set vias  [dict create]
  set m5    {}
  set m8    {}
  set boxes {}
  foreach wire [$net getSWires] {
    lappend boxes {*}[$wire getWires]
  }
  foreach box $boxes {
    if {[$box isVia]} {
      set via [$box getBlockVia]
      if {$via eq "NULL"} continue
      set pair "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
      set size [expr {[[$via getBBox] getDX] * [[$via getBBox] getDY]}]
      if {![dict exists $vias $pair] || $size > [lindex [dict get $vias $pair] 1]} {
        dict set vias $pair [list $via $size]
      }
      continue
    }
    if {[$box xMax] <= $x_min || [$box xMin] >= $x_max || [$box yMax] <= $y_min || [$box yMin] >= $y_max} continue
    switch [[$box getTechLayer] getName] {
      M5 { lappend m5 $box }
      M8 { lappend m8 $box }
    }
  }

  set stacks 0
  set left_out 0
  set on_strap 0
  foreach strap $m5 {
    set x [expr {([$strap xMin] + [$strap xMax]) / 2}]
    foreach mesh $m8 {
      set y [expr {([$mesh yMin] + [$mesh yMax]) / 2}]
      if {$y < max([$strap yMin], $y_min) || $y > min([$strap yMax], $y_max)} continue
      set clash 0
      set own {}
      foreach pair {M6-M7 M7-M8} {
        set via [lindex [dict get $vias $pair] 0]
        if {[llength [strap_near [dict get $m7_straps $other] $via $x $y $m7_space]]} {
          incr clash
        }
        if {$own eq ""} {
          set own [strap_near [dict get $m7_straps $name] $via $x $y $m7_space]
        }
      }
      if {$clash} {
        incr left_out
        continue
      }
      odb::dbSBox_create $swire [lindex [dict get $vias M5-M6] 0] $x $y STRIPE
      if {[llength $own]} {
        lassign $own sx0 sy0 sx1 sy1
        odb::dbSBox_create $swire [lindex [dict get $vias M6-M7] 0] [expr {($sx0 + $sx1) / 2}] $y STRIPE
        incr on_strap
      } else {
        foreach pair {M6-M7 M7-M8} {
          odb::dbSBox_create $swire [lindex [dict get $vias $pair] 0] $x $y STRIPE
        }
      }
      incr stacks
    }
  }
  puts "PDN $name stacks over the line columns $stacks ($on_strap on an M7 strap of $name), $left_out left out beside $other M7 straps"
}

# ------------------------------------------------------------------------------
# Check: no two via arrays of one net overlap off each other's centre
# ------------------------------------------------------------------------------

# Two arrays of the same cut layer that overlap with different origins put
# cuts closer than the deck's spacing and jog the metal between them. The
# stage stops on one, as the final stage does on a via beside the other net.
# Every cut layer from V1 up is read; the rails' own V1 arrays are not.
set off_centre 0
foreach name {VDD VSS} {
  set arrays [dict create]
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set cut [[[$box getTechVia] getBottomLayer] getName]
      } else {
        set cut [[$via getBottomLayer] getName]
      }
      # The rails' M1 to M2 arrays run along whole rows, one to a row.
      if {$cut eq "M1"} continue
      if {[$box getDX] > 4 * $dbu || [$box getDY] > 4 * $dbu} {
        error "PDN a via array of $name above $cut is wider than the check's 4 um buckets"
      }
      dict lappend arrays $cut [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  # Arrays are bucketed on a 4 um grid; any two that overlap lie in the same
  # or neighbouring buckets, since no array is wider than 4 um.
  set bucket [expr {4 * $dbu}]
  dict for {cut boxes} $arrays {
    set grid [dict create]
    foreach box [lsort -unique $boxes] {
      dict lappend grid "[expr {[lindex $box 0] / $bucket}] [expr {[lindex $box 1] / $bucket}]" $box
    }
    dict for {key members} $grid {
      lassign $key gx gy
      foreach a $members {
        lassign $a ax0 ay0 ax1 ay1
        foreach dx {-1 0 1} {
          foreach dy {-1 0 1} {
            set near "[expr {$gx + $dx}] [expr {$gy + $dy}]"
            if {![dict exists $grid $near]} continue
            foreach b [dict get $grid $near] {
              if {$b eq $a || [string compare $a $b] > 0} continue
              lassign $b bx0 by0 bx1 by1
              if {$bx0 < $ax1 && $bx1 > $ax0 && $by0 < $ay1 && $by1 > $ay0} {
                incr off_centre
                if {$off_centre <= 10} {
                  puts [format "PDN %s via arrays above %s overlap off centre at (%.3f, %.3f) and (%.3f, %.3f)" \
                    $name $cut [expr {double($ax0) / $dbu}] [expr {double($ay0) / $dbu}] \
                    [expr {double($bx0) / $dbu}] [expr {double($by0) / $dbu}]]
                }
              }
            }
          }
        }
      }
    }
  }
}
puts "PDN via arrays overlapping off centre: $off_centre"
if {$off_centre} {
  error "PDN $off_centre pairs of one net's via arrays overlap off centre"
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS
write_db $out/3_pdn.odb

flow_record pdn "rails M1 M2, straps M5 M6 M7, mesh M8 M9, M6 off the line columns"
