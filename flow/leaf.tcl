# Clock leaves on the routed database
# Sign-off holds the clock edge at every register's clock pin to a slew of 150 ps at the typical
# corner. The tree builder can leave a register on a net of the tree's upper levels, whose other
# loads are the buffers of the next level, spread over the net's whole span: the edge at such a
# register is as slow as that long net's. This stage reads the routed wires' parasitics (extracted
# in a session of their own by flow/eco_extract.tcl, scaled for each corner by flow/eco_spef.tcl)
# and gives each register whose clock slew at the typical corner is over LEAF_SLEW_TARGET (0.12 ns,
# four fifths of the bar) a clock buffer of its own; the registers of one net that are over it
# share one. The buffer is the tree's delay cell (CLOCK_DELAY_CELL), so such a register, like its
# neighbours on the leaves below, has one stage after the upper-level net. The buffer goes into
# the nearest free span of its width within a few rows of its registers, in their placement
# region if they have one, where decap cells make way; every other cell keeps its place, and the
# changed nets are routed again on the routed rest. The stage then extracts its database and
# reports, at each corner, the worst clock slew at a register pin, the setup and hold of the
# paths from and to the registers that it changed, and the worst setup and hold.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(PROJECT_FLOW) lib.tcl]
source [file join $::env(PROJECT_FLOW) eco_spef.tcl]
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set units [$block getDbUnitsPerMicron]

proc leaf_setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set slew_target [leaf_setting LEAF_SLEW_TARGET 0.12]
set buffer_master [leaf_setting LEAF_BUFFER_CELL $::env(CLOCK_DELAY_CELL)]
set move_limit [leaf_setting LEAF_MOVE_LIMIT_UM 20]

eco_read_spefs $::env(RESULTS_DIR)/eco_routed
sta::worst_slack_cmd max

# slew of a pin at one corner, in ns: the slower of its rising and falling edges
proc leaf_slew {pin scene} {
  set vertex [lindex [$pin vertices] 0]
  set worst 0.0
  set scenes [list [sta::find_scene $scene]]
  foreach edge {rise fall} {
    set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scenes max 0 5])}]
  }
  return $worst
}

# worst slack of the paths through a pin set, in ns, INF where there is none
proc leaf_worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return INF
  }
  return [format %.4f [get_property [lindex $paths 0] slack]]
}

# register clock pins: every register's clock pin, spare flops with a tied clock left out
proc leaf_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || ![sta::is_clock $pin]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc leaf_slew_table {pins scenes} {
  set table [dict create]
  foreach scene $scenes {
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin $pins {
      set slew [leaf_slew $pin $scene]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    dict set table $scene [list $worst $worst_pin]
  }
  return $table
}

set scenes {slow typ fast}
set register_pins [leaf_register_pins]
set ::leaf_report [open $reports/leaf.txt w]
set report $::leaf_report
# Each line goes to the log as well, so that a stop leaves it there.
rename puts leaf_puts
proc puts {args} {
  if {[llength $args] == 2 && [lindex $args 0] eq $::leaf_report} {
    leaf_puts "leaf: [lindex $args 1]"
  }
  leaf_puts {*}$args
}
puts $report "register clock pins: [llength $register_pins]"
dict for {scene entry} [leaf_slew_table $register_pins $scenes] {
  puts $report [format "before: worst register clock slew at %s %.4f ns (%s)" $scene {*}$entry]
}

# registers over the target, by the net that clocks them
set groups [dict create]
foreach pin $register_pins {
  set slew [leaf_slew $pin typ]
  if {$slew <= $slew_target} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set db_net [sta::sta_to_db_net $net]
  set driver [$db_net getFirstOutput]
  set loads 0
  set buffers 0
  foreach iterm [$db_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[is_buffer [$iterm getInst]]} {
        incr buffers
      }
    }
  }
  puts $report [format "over: %s %.4f ns at typ on %s (driver %s, %d loads, %d of them buffers)" \
    [get_full_name $pin] $slew [get_full_name $net] \
    [expr {$driver eq "NULL" ? "none" : [[$driver getInst] getName]}] $loads $buffers]
  dict lappend groups [get_full_name $net] $pin
}

# timing of the registers to change, before
set changed_registers {}
dict for {net_name pins} $groups {
  foreach pin $pins {
    lappend changed_registers [$pin instance]
  }
}
proc leaf_register_timing {registers scenes} {
  set rows {}
  foreach register $registers {
    set data [get_pins -of_objects $register -filter "direction==input"]
    foreach scene $scenes {
      lappend rows [list [get_full_name $register] $scene \
        [leaf_worst -path_delay max -from $register -scenes $scene] \
        [leaf_worst -path_delay max -to $data -scenes $scene] \
        [leaf_worst -path_delay min -from $register -scenes $scene] \
        [leaf_worst -path_delay min -to $data -scenes $scene]]
    }
  }
  return $rows
}
proc leaf_print_timing {report label rows} {
  foreach row $rows {
    lassign $row name scene setup_from setup_to hold_from hold_to
    puts $report "$label: $name at $scene: setup from it $setup_from, to it $setup_to, hold from it $hold_from, to it $hold_to ns"
  }
}
set timing_before [leaf_register_timing $changed_registers $scenes]
leaf_print_timing $report before $timing_before

if {![dict size $groups]} {
  puts $report "no register over [format %.3f $slew_target] ns at typ: nothing changed"
  close $report
  puts "leaf: no register clock slew over $slew_target ns at typ"
  write_db $::env(RESULTS_DIR)/5_route.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
  return
}

# cells before the change, to tell the new buffers and the moved cells
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

set fill_masters $::env(FILL_CELLS)
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    odb::dbInst_destroy $inst
  }
}
global_route -start_incremental

# room for a buffer: the free span of the given width nearest to a point (in dbu), in the rows
# within LEAF_ROW_REACH rows of it, with plain fill gone and decap cells counted as free, as
# {distance x y orient}, or {} where no row in reach has one. The legalizer keeps a group's cells
# inside its region and every other cell out of all regions (the flops at the macros' pins stand in
# such regions, flow/regions.tcl), so a buffer of a group's register stays in that group's region
# and any other buffer stays out of them.
proc leaf_find_room {block x y width reach_rows decap_masters exclude group} {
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
    foreach inst [$block getInsts] {
      if {$inst eq $exclude || [$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] getName] in $decap_masters} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell yMax] <= $row_y || [$cell yMin] >= [$box yMax]
          || [$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax]} {
        continue
      }
      lappend taken [list [$cell xMin] [$cell xMax]]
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

# one buffer a net, at the middle of its registers over the target
set decap_masters {}
foreach {name capacitance} $::env(DECAP_CELLS) {
  lappend decap_masters $name
}
set reach_rows [leaf_setting LEAF_ROW_REACH 4]
set count 0
set removed 0
set placed {}
dict for {net_name pins} $groups {
  set sx 0.0
  set sy 0.0
  foreach pin $pins {
    lassign [inst_box [sta::sta_to_db_inst [$pin instance]]] x0 y0 x1 y1
    set sx [expr {$sx + ($x0 + $x1) / 2.0}]
    set sy [expr {$sy + ($y0 + $y1) / 2.0}]
  }
  set location [list [expr {$sx / [llength $pins]}] [expr {$sy / [llength $pins]}]]
  incr count
  set buffer [insert_buffer -buffer_cell $buffer_master -net [get_nets $net_name] -load_pins $pins \
    -location $location -buffer_name clock_leaf_$count -net_name clock_leaf_net_$count]
  set db_buffer [sta::sta_to_db_inst $buffer]
  [[$db_buffer findITerm X] getNet] setSigType CLOCK

  # The buffer goes into the nearest free span of its width, where decap cells make way.
  set aim_x [expr {int([lindex $location 0] * $units)}]
  set aim_y [expr {int([lindex $location 1] * $units)}]
  set width [[$db_buffer getMaster] getWidth]
  # the group of the registers, if they have one
  set group NULL
  foreach pin $pins {
    set register_group [[sta::sta_to_db_inst [$pin instance]] getGroup]
    if {$register_group ne "NULL"} {
      if {$group ne "NULL" && $register_group ne $group} {
        error "leaf: the registers on $net_name stand in more than one group"
      }
      set group $register_group
    }
  }
  if {$group ne "NULL"} {
    $group addInst $db_buffer
  }
  set room [leaf_find_room $block $aim_x $aim_y $width $reach_rows $decap_masters $db_buffer $group]
  if {$room eq ""} {
    error "leaf: no free span of [format %.2f [expr {double($width) / $units}]] um within $reach_rows rows of [format {%.2f %.2f} {*}$location] um"
  }
  lassign $room distance room_x room_y orient
  $db_buffer setOrient $orient
  $db_buffer setLocation $room_x $room_y
  set box [$db_buffer getBBox]
  $db_buffer setLocation [expr {2 * $room_x - [$box xMin]}] [expr {2 * $room_y - [$box yMin]}]
  $db_buffer setPlacementStatus PLACED
  set box [$db_buffer getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $decap_masters} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  set distance [expr {double($distance) / $units}]
  puts $report [format "buffer: %s (%s) on %s for %d registers, at %.2f %.2f um (%s), %.1f um from their middle, group %s" \
    [$db_buffer getName] $buffer_master $net_name [llength $pins] [expr {double([$box xMin]) / $units}] \
    [expr {double([$box yMin]) / $units}] $orient $distance [expr {$group eq "NULL" ? "none" : [$group getName]}]]
  if {$distance > $move_limit} {
    error "leaf: [$db_buffer getName] found room only [format %.1f $distance] um from its registers (limit $move_limit um)"
  }
  lappend placed $db_buffer
}
puts $report "room: $removed decap cells removed"

# The legalizer checks the buffers' places with every other cell locked: it should move nothing.
set kept {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] ni {LOCKED FIRM}} {
    lappend kept $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
set at_room [lmap inst $placed {$inst getLocation}]
check_placement -verbose
detailed_placement
foreach {inst status} $kept {
  $inst setPlacementStatus $status
}
check_placement -verbose
foreach inst $placed location $at_room {
  if {[$inst getLocation] ne $location} {
    error "leaf: the legalizer moved [$inst getName] from $location to [$inst getLocation]"
  }
}

# the nets of the new buffers are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report "route: [dict size $touched] nets routed again: [dict keys $touched]"
global_route -end_incremental

set route_args [list -output_drc $reports/leaf_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/leaf_antennas.log
if {![design_is_routed]} {
  error "leaf: nets left unrouted"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written before the extraction, which drops the router's patches from the wires.
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
eco_write_spefs $::env(RESULTS_DIR)/eco_final
eco_read_spefs $::env(RESULTS_DIR)/eco_final
sta::worst_slack_cmd max

set register_pins [leaf_register_pins]
dict for {scene entry} [leaf_slew_table $register_pins $scenes] {
  puts $report [format "after: worst register clock slew at %s %.4f ns (%s)" $scene {*}$entry]
}
leaf_print_timing $report after [leaf_register_timing $changed_registers $scenes]
foreach scene $scenes {
  puts $report [format "after: worst setup at %s %.4f ns, worst hold %.4f ns" $scene \
    [leaf_worst -path_delay max -scenes $scene] [leaf_worst -path_delay min -scenes $scene]]
}
close $report
eco_delete_spefs $::env(RESULTS_DIR)/eco_final
eco_delete_spefs $::env(RESULTS_DIR)/eco_routed
puts "leaf: $count clock buffers added"
