# Room for a new cell on the routed database
# The stages that add a clock buffer to a routed database (flow/eco.tcl, flow/leaf.tcl) place it
# themselves in the nearest free span, so that its wire is as short as the stage assumed. Left to the
# legalizer with every other cell locked, a clock leaf buffer went 94 um from its register, and skew
# buffers up to 85 um, with more delay than the stage had counted.

# room for a buffer: the free span of the given width nearest to a point (in dbu), in the rows
# within the given number of rows of it, with plain fill gone and decap cells counted as free, as
# {distance x y orient}, or {} where no row in reach has one. The legalizer keeps a group's cells
# inside its region and every other cell out of all regions (the flops at the macros' pins stand in
# such regions, flow/regions.tcl), so a buffer of a group's register stays in that group's region
# and any other buffer stays out of them.
proc room_find {block x y width reach_rows decap_masters exclude group} {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set region_boxes {}
  if {$group ne "NULL"} {
    foreach box [[$group getRegion] getBoundaries] {
      lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  } else {
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  # the cells in reach, other than decap cells, read once, as spans of each row that they stand in
  set row_base ""
  foreach row [$block getRows] {
    set row_y [lindex [$row getOrigin] 1]
    if {$row_base eq "" || $row_y < $row_base} {
      set row_base $row_y
    }
  }
  set reach_low [expr {$y - ($reach_rows + 1) * $row_height}]
  set reach_high [expr {$y + ($reach_rows + 1) * $row_height}]
  set near [dict create]
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    set cy0 [$cell yMin]
    set cy1 [$cell yMax]
    if {$cy1 <= $reach_low || $cy0 >= $reach_high} {
      continue
    }
    if {$inst eq $exclude || [$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] getName] in $decap_masters} {
      continue
    }
    set first [expr {max($cy0, $reach_low)}]
    set last [expr {min($cy1, $reach_high) - 1}]
    for {set k [expr {($first - $row_base) / $row_height}]} {$k <= ($last - $row_base) / $row_height} {incr k} {
      dict lappend near [expr {$row_base + $k * $row_height}] [list [$cell xMin] [$cell xMax]]
    }
  }
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    if {abs($row_y + $row_height / 2 - $y) > ($reach_rows + 0.5) * $row_height} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    # spans that the regions close in this row
    set taken {}
    if {$group ne "NULL"} {
      set allowed {}
      foreach region_box $region_boxes {
        lassign $region_box bx0 by0 bx1 by1
        if {$by0 <= $row_y && $by1 >= [$box yMax]} {
          lappend allowed [list $bx0 $bx1]
        }
      }
      set from [$box xMin]
      foreach span [lsort -integer -index 0 $allowed] {
        lassign $span ax0 ax1
        if {$ax0 > $from} {
          lappend taken [list $from $ax0]
        }
        set from [expr {max($from, $ax1)}]
      }
      if {$from < [$box xMax]} {
        lappend taken [list $from [$box xMax]]
      }
    } else {
      foreach region_box $region_boxes {
        lassign $region_box bx0 by0 bx1 by1
        if {$by0 < [$box yMax] && $by1 > $row_y} {
          lappend taken [list $bx0 $bx1]
        }
      }
    }
    # cells that stand in the row, other than decap cells
    if {[dict exists $near $row_y]} {
      foreach span [dict get $near $row_y] {
        lassign $span cx0 cx1
        if {$cx1 > [$box xMin] && $cx0 < [$box xMax]} {
          lappend taken $span
        }
      }
    }
    set taken [lsort -integer -index 0 $taken]
    set free_from [$box xMin]
    foreach span [concat $taken [list [list [$box xMax] [$box xMax]]]] {
      lassign $span x0 x1
      if {$x0 - $free_from >= $width} {
        # the site-aligned place in this free span nearest to the point
        set lowest [expr {[$box xMin] + (($free_from - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
        set highest [expr {[$box xMin] + (($x0 - $width - [$box xMin]) / $site_width) * $site_width}]
        if {$highest >= $lowest} {
          set aim [expr {$x - $width / 2}]
          set at [expr {[$box xMin] + int(round(double($aim - [$box xMin]) / $site_width)) * $site_width}]
          set at [expr {min(max($at, $lowest), $highest)}]
          set distance [expr {abs($at + $width / 2 - $x) + abs($row_y + $row_height / 2 - $y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $at $row_y [$row getOrient] $row]
          }
        }
      }
      set free_from [expr {max($free_from, $x1)}]
    }
  }
  return $best
}

# Puts a buffer into a span that room_find gave, in the row's orientation, and removes the decap
# cells under it. Returns the number of decap cells removed.
proc room_place {block inst room decap_masters} {
  lassign $room distance room_x room_y orient
  $inst setOrient $orient
  $inst setLocation $room_x $room_y
  set box [$inst getBBox]
  $inst setLocation [expr {2 * $room_x - [$box xMin]}] [expr {2 * $room_y - [$box yMin]}]
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  set removed 0
  foreach other [$block getInsts] {
    if {[[$other getMaster] getName] ni $decap_masters} {
      continue
    }
    set cell [$other getBBox]
    if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
      odb::dbInst_destroy $other
      incr removed
    }
  }
  return $removed
}
