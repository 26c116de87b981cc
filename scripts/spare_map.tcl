source [file join [file dirname [info script]] .. flow lib.tcl]

if {![info exists ::env(DATABASE)] || ![file isfile $::env(DATABASE)]} {
  puts "spare map: DATABASE is not set or names no file"
  exit 1
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set cell 20.0
set halo 5.0

proc center {inst} {
  lassign [inst_box $inst] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# spares by kind
set counts {}
set spare_area 0.0
set flops {}
set gates {}
set groups {}
set loose {}
set free_flops 0
set others 0
set untouched 0
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![string match spare_* [$inst getName]]} {
    if {[is_scan_flop $inst]} {
      lappend registers [center $inst]
    }
    continue
  }
  dict incr counts $name
  dict set groups [join [lrange [split [$inst getName] _] 0 2] _] 1
  set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend loose "[$inst getName] ([$inst getPlacementStatus])"
  }
  if {[string match sg13g2_sdf* $name]} {
    lappend flops [center $inst]
    incr free_flops [expr {![$inst isDoNotTouch]}]
    continue
  }
  incr others
  incr untouched [$inst isDoNotTouch]
  if {![string match sg13g2_tie* $name]} {
    lappend gates [center $inst]
  }
}
if {![dict size $counts]} {
  puts "spare map: no cell named spare_* in $::env(DATABASE)"
  exit 1
}
set total_area [cell_area $block]
puts "database $::env(DATABASE)"
puts [format "%d groups, %d cells, %.0f um2, %.2f%% of the other standard cells (%.0f um2)" [dict size $groups] \
  [tcl::mathop::+ {*}[dict values $counts]] $spare_area [expr {100.0 * $spare_area / ($total_area - $spare_area)}] \
  [expr {$total_area - $spare_area}]]
foreach {name count} [lsort -stride 2 -index 0 $counts] {
  puts [format "  %-20s %5d" $name $count]
}
puts "not FIRM or LOCKED: [llength $loose] [lrange $loose 0 4]"
puts "flops free of dont_touch: $free_flops of [llength $flops], other spares under dont_touch: $untouched of $others"

# spares on macros, their halos, interface regions or channel blockages
set keepouts {}
foreach inst [$block getInsts] {
  if {[is_macro $inst]} {
    lassign [inst_box $inst] x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [box_of $box]
  }
}
foreach blockage [$block getBlockages] {
  lappend keepouts [box_of [$blockage getBBox]]
}
set inside {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  lassign [inst_box $inst] x0 y0 x1 y1
  foreach box $keepouts {
    lassign $box kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
      lappend inside [$inst getName]
      break
    }
  }
}
puts "on a keep-out: [llength $inside] [lrange $inside 0 4]"

# ties and spare clocks
set widest 0
set clock_nets {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_tie* $master]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set widest [expr {max($widest, [llength [[$iterm getNet] getITerms]] - 1)}]
      }
    }
  } elseif {[string match sg13g2_sdf* $master]} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      dict incr clock_nets "undriven"
    } else {
      dict incr clock_nets "[[[[$net getFirstOutput] getInst] getMaster] getName] [$net getSigType]"
    }
  }
}
puts "largest tie fanout: $widest"
puts "spare flop clock pins by driver and net type: $clock_nets"

# distance from each register to its nearest spare flop and gate
proc nearest {points x y} {
  set best 1e12
  foreach point $points {
    lassign $point px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}
foreach kind {flop gate} points [list $flops $gates] {
  set worst 0.0
  set worst_at ""
  set total 0.0
  foreach register $registers {
    lassign $register x y
    set distance [nearest $points $x $y]
    set total [expr {$total + $distance}]
    if {$distance > $worst} {
      set worst $distance
      set worst_at [format "%.0f %.0f" $x $y]
    }
  }
  puts [format "register to nearest spare %s: largest %.1f um (register at %s), mean %.1f um, %d registers" \
    $kind $worst $worst_at [expr {$total / [llength $registers]}] [llength $registers]]
}

# text map, one character for each square of the core
# S spare group, M macro, r interface region, c channel blockage
if {[info exists ::env(MAP)] && $::env(MAP) ne ""} {
  lassign [core_box $block] x0 y0 x1 y1
  set columns [expr {int(ceil(($x1 - $x0) / $cell))}]
  set lines [expr {int(ceil(($y1 - $y0) / $cell))}]
  set grid [lrepeat $lines [lrepeat $columns .]]
  proc mark {box char} {
    upvar grid grid x0 x0 y0 y0 columns columns lines lines cell cell
    lassign $box bx0 by0 bx1 by1
    for {set line [expr {max(0, int(($by0 - $y0) / $cell))}]} {$line <= min($lines - 1, int(($by1 - $y0 - 1e-6) / $cell))} {incr line} {
      for {set column [expr {max(0, int(($bx0 - $x0) / $cell))}]} {$column <= min($columns - 1, int(($bx1 - $x0 - 1e-6) / $cell))} {incr column} {
        lset grid $line $column $char
      }
    }
  }
  foreach blockage [$block getBlockages] {
    mark [box_of [$blockage getBBox]] c
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      mark [box_of $box] r
    }
  }
  foreach inst [$block getInsts] {
    if {[is_macro $inst]} {
      mark [inst_box $inst] M
    } elseif {[string match spare_* [$inst getName]]} {
      lassign [center $inst] x y
      mark [list $x $y $x $y] S
    }
  }
  set out [open $::env(MAP) w]
  puts $out "# generated by scripts/spare_map.tcl from [file tail $::env(DATABASE)]: $cell um squares, north up"
  puts $out "# S spare group, M macro, r interface region, c channel blockage"
  for {set line [expr {$lines - 1}]} {$line >= 0} {incr line -1} {
    puts $out [join [lindex $grid $line] ""]
  }
  close $out
  puts "map written to $::env(MAP)"
}
