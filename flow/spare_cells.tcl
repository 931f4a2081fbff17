# ==============================================================================
# spare_cells.tcl  Spare-cell clusters for a metal-only change
# ==============================================================================

# A block that has taped out takes its next fix in metal layers only, so its
# next stepping carries spare cells (architecture plan, section 10). This
# script runs on a globally placed database, after the scan stitch and
# before the clock tree: it finds the rows, the macros with their halos, the
# channels between macros and the hazard region by query, puts one cluster
# on each point of a grid of SPARE_PITCH um (15) over the standard-cell area
# where a cluster fits, and fixes it there.
#
# A cluster is 2 INVx2, 1 BUFx2, 1 NAND2x1, 1 NOR2x1, 1 AOI22x1, 1 OAI21x1,
# 1 XOR2x1 and one scan flop of the design's type (SDFHx1), of the LVT
# flavour that the flow prefers, abutted in one row at site-legal places,
# with one TIELOx1 that ties every input of the cluster low; outputs are
# open. Gates and the tie net are dont_touch, so that repair leaves them;
# the flop is not (the tree builder stops on a dont_touch flop, ODB-0370),
# and its clock, scan enable and scan input are on the tie net, so that the
# tree builder and the scan stitcher leave it out. Instances are named
# spare_N_KIND. A cluster inside the hazard region joins the region's group
# (the region is exclusive); a cluster that would straddle the region's
# edge, touch a macro's halo or a channel, or find no free span in its row
# near the point is left out, and the script says where.
#
# Status: a trial stage of release 1.1, not yet called by the flow (runs/r20,
# section 9).

proc spare_um {v} { return [expr {$v / 1000.0}] }

proc spare_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc spare_cells {} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set pitch [expr {[info exists ::env(SPARE_PITCH)] ? $::env(SPARE_PITCH) : 15.0}]
  set halo  2000
  set channel_max 16500
  set margin 500

  set kinds {inv0 INVx2 inv1 INVx2 buf BUFx2 nand NAND2x1 nor NOR2x1 aoi AOI22x1 oai OAI21x1 xor XOR2x1 flop SDFHx1 tie TIELOx1}
  set masters [dict create]
  set width 0
  foreach {kind name} $kinds {
    set master [$db findMaster ${name}_ASAP7_75t_L]
    if {$master eq "NULL"} { error "SPARE: no master ${name}_ASAP7_75t_L" }
    dict set masters $kind $master
    incr width [$master getWidth]
  }

  # Obstacles: macros grown by their halo, and the gaps of at most 16.5 um
  # between two macros whose heights overlap (the line and lookup channels)
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $macros] == 0} { error "SPARE: no macro found" }
  set obstacles {}
  foreach m $macros {
    lassign $m x0 y0 x1 y1
    lappend obstacles [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  }
  set channels 0
  foreach a $macros {
    foreach b $macros {
      lassign $a ax0 ay0 ax1 ay1
      lassign $b bx0 by0 bx1 by1
      if {$bx0 < $ax1 || $bx0 - $ax1 > $channel_max} continue
      set y0 [expr {max($ay0, $by0)}]
      set y1 [expr {min($ay1, $by1)}]
      if {$y1 <= $y0} continue
      lappend obstacles [list $ax1 $y0 $bx0 $y1]
      incr channels
    }
  }

  # The hazard region and its group
  set region_boxes {}
  set group "NULL"
  set region [$block findRegion hazard]
  if {$region ne "NULL"} {
    foreach box [$region getBoundaries] {
      lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set group [$block findGroup hazard]
    if {$group eq "NULL"} { error "SPARE: the hazard region has no group" }
  }

  # Rows by their y (a row cut by macros is several rows at one y), with the
  # fixed cells (taps) of each row
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list $row [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  set row_ys [lsort -integer [dict keys $rows]]
  set fixed [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
    set box [$inst getBBox]
    dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
  }

  # Supply nets: a dont_touch cell is left out of global_connect (ODB-0383),
  # so its supply pins are connected here
  set vdd [$block findNet VDD]
  set vss [$block findNet VSS]
  if {$vdd eq "NULL" || $vss eq "NULL"} { error "SPARE: no VDD or VSS net" }

  set core [$block getCoreArea]
  set pitch_dbu [expr {int($pitch * 1000)}]
  set placed 0
  set in_region 0
  set skipped {}
  set n 0
  for {set gy [expr {[$core yMin] + $pitch_dbu / 2}]} {$gy < [$core yMax]} {incr gy $pitch_dbu} {
    for {set gx [expr {[$core xMin] + $pitch_dbu / 2}]} {$gx < [$core xMax]} {incr gx $pitch_dbu} {
      # The row nearest the point
      set best ""
      foreach y $row_ys {
        if {$best eq "" || abs($y - $gy) < abs($best - $gy)} { set best $y }
      }
      set height [[dict get $masters flop] getHeight]
      # Site-legal start left of the point so that the cluster is centred on it,
      # then the first free span within 3 um to either side, in the row
      # segment that holds it
      set segment ""
      foreach seg [dict get $rows $best] {
        lassign $seg row rx0 rx1 site orient
        if {$segment eq "" || ($gx >= $rx0 && $gx <= $rx1)} { set segment $seg }
      }
      lassign $segment row rx0 rx1 site orient
      set start [expr {$rx0 + (($gx - $width / 2 - $rx0) / $site) * $site}]
      set found ""
      foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10 14 -14 20 -20 28 -28 40 -40 55 -55} {
        set x [expr {$start + $shift * $site}]
        if {$x < $rx0 || $x + $width > $rx1} continue
        set box [list $x $best [expr {$x + $width}] [expr {$best + $height}]]
        set grown [list [expr {$x - $margin}] [expr {$best - $margin}] [expr {$x + $width + $margin}] [expr {$best + $height + $margin}]]
        set blocked 0
        foreach o $obstacles { if {[spare_overlap $grown $o]} { set blocked 1; break } }
        if {$blocked} continue
        if {[dict exists $fixed $best]} {
          foreach span [dict get $fixed $best] {
            lassign $span fx0 fx1
            if {$x < $fx1 && $fx0 < $x + $width} { set blocked 1; break }
          }
        }
        if {$blocked} continue
        # Wholly inside the region or wholly outside it, with a margin
        set inside 0
        set straddle 0
        foreach r $region_boxes {
          lassign $r qx0 qy0 qx1 qy1
          if {$x >= $qx0 + $margin && $x + $width <= $qx1 - $margin && $best >= $qy0 && $best + $height <= $qy1} {
            set inside 1
          } elseif {[spare_overlap $grown $r]} {
            set straddle 1
          }
        }
        if {$straddle && !$inside} continue
        set found [list $x $inside]
        break
      }
      if {$found eq ""} {
        lappend skipped [format "(%.1f, %.1f)" [spare_um $gx] [spare_um $gy]]
        continue
      }
      lassign $found x inside
      incr n
      set tie_net [odb::dbNet_create $block spare_${n}_lo]
      $tie_net setSigType SIGNAL
      foreach {kind name} $kinds {
        set master [dict get $masters $kind]
        set inst [odb::dbInst_create $block $master spare_${n}_$kind]
        $inst setOrient $orient
        $inst setLocation $x $best
        $inst setPlacementStatus FIRM
        incr x [$master getWidth]
        if {$inside} { $group addInst $inst }
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] eq "POWER"} { $iterm connect $vdd; continue }
          if {[$mterm getSigType] eq "GROUND"} { $iterm connect $vss; continue }
          if {$kind eq "tie" && [$mterm getIoType] eq "OUTPUT"} { $iterm connect $tie_net }
          if {$kind ne "tie" && [$mterm getIoType] eq "INPUT"} { $iterm connect $tie_net }
        }
        if {$kind ne "flop"} { $inst setDoNotTouch 1 }
      }
      $tie_net setDoNotTouch 1
      incr placed
      if {$inside} { incr in_region }
      set fx [expr {$x - $width}]
      dict lappend fixed $best [list $fx $x]
    }
  }
  puts [format "SPARE: %d clusters (%d in the hazard region) of %d cells, pitch %.1f um, %d channels between macros left out; %d grid points left out: %s" \
    $placed $in_region [expr {[llength $kinds] / 2}] $pitch $channels [llength $skipped] [join $skipped " "]]
  return $placed
}
