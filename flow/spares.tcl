# spare cells for metal-only changes
# The group's mix and the grid pitch are derived in the specification (Floorplan, Spare cells).
source [file join $::env(PROJECT_FLOW) block.tcl]
source [file join $::env(PROJECT_FLOW) lib.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

# group contents, bottom row first
set spare_rows {
  {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_tielo sg13g2_tiehi}
  {sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_xnor2_1
   sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_tielo sg13g2_tielo sg13g2_tielo}
}
set pitch 200.0
set tie_fanout 8

set site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set row_widths {}
foreach row $spare_rows {
  set width 0.0
  foreach name $row {
    set width [expr {$width + [microns [[$db findMaster $name] getWidth]]}]
  }
  lappend row_widths $width
}
set group_width [tcl::mathfunc::max {*}$row_widths]
set group_height [expr {[llength $spare_rows] * $row_height}]

# keep-outs: macros with their halos, interface regions, channel blockages and fixed cells
set halo $::block::halo
set keepouts {}
foreach inst [$block getInsts] {
  if {[is_macro $inst]} {
    lassign [inst_box $inst] x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  } elseif {[[$inst getMaster] isCore] && [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    lappend keepouts [inst_box $inst]
  }
}
set macro_boxes $keepouts
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [box_of $box]
  }
}
foreach blockage [$block getBlockages] {
  lappend keepouts [box_of [$blockage getBBox]]
}

proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      return 1
    }
  }
  return 0
}

# row segments by height
set segments {}
foreach row [$block getRows] {
  lassign [box_of [$row getBBox]] x0 y0 x1 y1
  dict lappend segments [format %.3f $y0] [list $x0 $x1 $row]
}

proc row_at {segments y x0 x1} {
  set key [format %.3f $y]
  if {![dict exists $segments $key]} {
    return ""
  }
  foreach segment [dict get $segments $key] {
    lassign $segment sx0 sx1 row
    if {$sx0 <= $x0 + 1e-6 && $x1 <= $sx1 + 1e-6} {
      return $row
    }
  }
  return ""
}

# grid
lassign [core_box $block] core_x0 core_y0 core_x1 core_y1
set columns [expr {int(ceil(($core_x1 - $core_x0) / $pitch))}]
set lines [expr {int(ceil(($core_y1 - $core_y0) / $pitch))}]
set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $lines}]
set row_levels [lsort -real [lmap key [dict keys $segments] {expr {double($key)}}]]

# Each grid point on a macro gets no group. Every other point gets the legal place nearest to
# it, at most half a pitch away, where both rows of the group are free.
set groups {}
set taken {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set gx [expr {$core_x0 + ($column + 0.5) * $pitch_x}]
    set gy [expr {$core_y0 + ($line + 0.5) * $pitch_y}]
    if {[overlaps [list $gx $gy [expr {$gx + 1e-3}] [expr {$gy + 1e-3}]] $macro_boxes]} {
      continue
    }
    set reach [expr {min($pitch_x, $pitch_y) / 2.0}]
    set best ""
    set best_distance $reach
    foreach y $row_levels {
      set dy [expr {abs($y + $group_height / 2.0 - $gy)}]
      if {$dy >= $best_distance} {
        continue
      }
      set start [expr {$core_x0 + [snap_down [expr {$gx - $group_width / 2.0 - $core_x0}] $site_width]}]
      for {set step 0} {$step * 10 * $site_width <= $reach} {incr step} {
        foreach side {1 -1} {
          set x [expr {$start + $side * $step * 10 * $site_width}]
          set distance [expr {$dy + abs($x + $group_width / 2.0 - $gx)}]
          if {$distance >= $best_distance} {
            continue
          }
          set box [list $x $y [expr {$x + $group_width}] [expr {$y + $group_height}]]
          if {[overlaps $box $keepouts] || [overlaps $box $taken]} {
            continue
          }
          set rows {}
          for {set index 0} {$index < [llength $spare_rows]} {incr index} {
            set row [row_at $segments [expr {$y + $index * $row_height}] $x [expr {$x + [lindex $row_widths $index]}]]
            if {$row eq ""} {
              break
            }
            lappend rows $row
          }
          if {[llength $rows] == [llength $spare_rows]} {
            set best [list $x $y $rows]
            set best_distance $distance
          }
        }
      }
    }
    if {$best eq ""} {
      puts [format "spares: no place within %.0f um of the grid point %.1f %.1f" $reach $gx $gy]
      continue
    }
    lassign $best x y rows
    lappend taken [list $x $y [expr {$x + $group_width}] [expr {$y + $group_height}]]
    lappend groups [list [format "spare_%02d_%02d" $column $line] $x $rows]
  }
}

# cells, ties and placement
# Each input is tied low except a flop's reset, which is tied high as on the design's flops
# without reset. The flop's clock is tied low too, so that the tree builder doesn't see it.
set spares {}
set area 0.0
foreach group $groups {
  lassign $group prefix x rows
  set count 0
  foreach row $rows names $spare_rows {
    set cursor [dbu $x]
    set row_y [[$row getBBox] yMin]
    set ties {lo {} hi {}}
    set loads {lo {} hi {}}
    foreach name $names {
      set master [$db findMaster $name]
      set inst [odb::dbInst_create $block $master "${prefix}_[string range $name 7 end]_$count"]
      incr count
      $inst setOrient [$row getOrient]
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus FIRM
      set cursor [expr {$cursor + [$master getWidth]}]
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      if {$name eq "sg13g2_tielo"} {
        dict lappend ties lo $inst
      } elseif {$name eq "sg13g2_tiehi"} {
        dict lappend ties hi $inst
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            dict lappend loads [expr {[[$iterm getMTerm] getName] eq "RESET_B" ? "hi" : "lo"}] $iterm
          }
        }
      }
      lappend spares $inst
    }
    foreach value {lo hi} {
      set sources [dict get $ties $value]
      set pins [dict get $loads $value]
      if {[llength $pins] > $tie_fanout * [llength $sources]} {
        error "spares: [llength $pins] tie-$value pins in a row of $prefix and [llength $sources] tie cells"
      }
      foreach tie $sources {
        set net [odb::dbNet_create $block "[$tie getName]_net"]
        foreach iterm [$tie getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm connect $net
          }
        }
        foreach pin [lrange $pins 0 [expr {$tie_fanout - 1}]] {
          $pin connect $net
        }
        set pins [lrange $pins $tie_fanout end]
        $net setDoNotTouch 1
      }
    }
  }
}
global_connect

# Global connections skip a cell under dont_touch, so it is set once the supplies are joined. A
# flop under dont_touch stops the tree builder (ODB-0370), so the flops are left free.
foreach inst $spares {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
puts [format "spares: %d groups of %d cells on a %.1f x %.1f um grid, %.0f um2 (%.2f%% of the standard cells)" \
  [llength $groups] [expr {[llength $spares] / max(1, [llength $groups])}] $pitch_x $pitch_y $area \
  [expr {100.0 * $area / ([cell_area $block] - $area)}]]
