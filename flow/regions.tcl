# macro interface regions
# The flops at each macro's pins are held in a strip along its pin edge, so that the wires to the
# address, data, mask and enable pins and from the read data pins stay short. The strip is as long
# as the pin row and deep enough to fill it to the given fraction.
source [file join $::env(PROJECT_FLOW) interface.tcl]
set block [ord::get_db_block]

set fill 0.4

# The legalizer keeps a whole cell inside its region, so the strips reach a flop's width past the
# outer pins.
set overhang 20.0
lassign [core_box $block] core_x0 core_y0 core_x1 core_y1
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]

foreach {wrappers flops} [interface_groups $block] {
  set area 0.0
  foreach name $flops {
    set master [[$block findInst $name] getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set length 0.0
  foreach wrapper $wrappers {
    lassign [pin_strip $block $wrapper 0] x0 y0 x1 y1
    set length [expr {$length + $x1 - $x0}]
  }
  set depth [snap_up [expr {$area / ($length * $fill)}] $row_height]

  set name "[lindex $wrappers 0]_interface"
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set strips {}
  foreach wrapper $wrappers {
    lassign [pin_strip $block $wrapper $depth] x0 y0 x1 y1
    set x0 [expr {max($core_x0, $x0 - $overhang)}]
    set x1 [expr {min($core_x1, $x1 + $overhang)}]
    dict set strips $wrapper [list $x0 $y0 $x1 $y1]
  }

  # Strips that meet in one row become one box, so that a cell may stand across the join.
  set boxes [lsort -real -index 0 [dict values $strips]]
  set merged [list [lindex $boxes 0]]
  foreach box [lrange $boxes 1 end] {
    lassign [lindex $merged end] mx0 my0 mx1 my1
    lassign $box x0 y0 x1 y1
    if {$y0 == $my0 && $y1 == $my1 && $x0 <= $mx1 + $overhang} {
      lset merged end [list $mx0 $my0 [expr {max($mx1, $x1)}] $my1]
    } else {
      lappend merged $box
    }
  }
  # Each box is cut back to whole sites and rows. The placement improver counts a cell inside by
  # its sites, and it left flops 0.4 um across an edge that fell inside a site (DPL-0008).
  foreach box $merged {
    lassign $box x0 y0 x1 y1
    set x0 [expr {$core_x0 + [snap_up [expr {$x0 - $core_x0}] $site_width]}]
    set x1 [expr {$core_x0 + [snap_down [expr {$x1 - $core_x0}] $site_width]}]
    set y0 [expr {$core_y0 + [snap_up [expr {$y0 - $core_y0}] $row_height]}]
    set y1 [expr {$core_y0 + [snap_down [expr {$y1 - $core_y0}] $row_height]}]
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
  set group [odb::dbGroup_create $region $name]
  foreach flop $flops {
    $group addInst [$block findInst $flop]
  }

  # Each member starts in the strip across from the nearest of its pins.
  set moved {}
  foreach wrapper $wrappers {
    lassign [dict get $strips $wrapper] x0 y0 x1 y1
    foreach pair [macro_interface $block $wrapper] {
      lassign $pair inst iterm
      lassign [box_of [$iterm getBBox]] px0 py0 px1 py1
      set x [expr {min(max(($px0 + $px1) / 2.0, $x0 + $overhang), $x1 - $overhang)}]
      set y [expr {($y0 + $y1) / 2.0}]
      lassign [inst_box $inst] fx0 fy0 fx1 fy1
      set distance [expr {abs($x - ($fx0 + $fx1) / 2.0) + abs($y - ($fy0 + $fy1) / 2.0)}]
      set key [$inst getName]
      if {![dict exists $moved $key] || $distance < [lindex [dict get $moved $key] 0]} {
        dict set moved $key [list $distance $inst $x $y]
      }
    }
  }
  dict for {key entry} $moved {
    lassign $entry distance inst x y
    lassign [inst_box $inst] fx0 fy0 fx1 fy1
    $inst setLocation [dbu [expr {$x - ($fx1 - $fx0) / 2.0}]] [dbu [expr {$y - ($fy1 - $fy0) / 2.0}]]
  }
  puts [format "%s: %d flops, %.0f um2 in strips of %.1f um along %s" $name [llength $flops] $area $depth $wrappers]
}
