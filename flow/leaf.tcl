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
# changed nets are routed again on the routed rest. A buffer adds clock delay, so a register that
# it would put over its clock tree's ceiling (flow/skew.tcl) gets none, and the repair stage's skew
# buffers that put a register over it come out. The stage then extracts its
# database and reports each clock tree's skew, at each corner the worst clock slew at a register
# pin, the setup and hold of the paths from and to the registers that it changed, and the worst
# setup and hold.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(PROJECT_FLOW) lib.tcl]
source [file join $::env(PROJECT_FLOW) eco_spef.tcl]
source [file join $::env(PROJECT_FLOW) room.tcl]
source [file join $::env(PROJECT_FLOW) skew.tcl]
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
# A buffer adds clock delay to its registers, so a register whose arrival plus the buffer's delay
# (LEAF_TREE_SHIFT, above the late delay at the slow corner that a buffer beside its registers
# was measured to give) would pass its tree's ceiling (flow/skew.tcl) gets none: it is reported,
# and its slew is left to sign-off's clocks check.
set tree_shift [leaf_setting LEAF_TREE_SHIFT 0.14]
set arrivals [skew_arrivals slow]
set ceilings [skew_ceilings $arrivals]
puts $report "before: [skew_summary $arrivals]"
set groups [dict create]
foreach pin $register_pins {
  set slew [leaf_slew $pin typ]
  if {$slew <= $slew_target} {
    continue
  }
  set sink [skew_sink $arrivals [get_full_name $pin]]
  if {[llength $sink] && [lindex $sink 1] + $tree_shift > [dict get $ceilings [lindex $sink 0]]} {
    puts $report [format "refused: %s %.4f ns at typ: its arrival %.3f ns and a buffer would pass the %s tree's ceiling %.3f ns" \
      [get_full_name $pin] $slew [lindex $sink 1] [lindex $sink 0] [dict get $ceilings [lindex $sink 0]]]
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

# The repair stage's skew buffers that put a register over its tree's ceiling, as this stage's
# extraction reads it, come out (flow/skew.tcl, skew_plan_out): the repair stage's last round has no
# round after it to take them out.
lassign [skew_plan_out $block $arrivals $ceilings leaf] skew_out skew_over
puts $report "skew: $skew_over clock pins over their tree's ceiling, [llength $skew_out] skew buffers to take out: $skew_out"

if {![dict size $groups] && ![llength $skew_out]} {
  puts $report "no register over [format %.3f $slew_target] ns at typ and none over its tree's ceiling: nothing changed"
  close $report
  puts "leaf: no register clock slew over $slew_target ns at typ and no clock pin over its tree's ceiling"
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
set skew_fed [skew_take_out $block $skew_out]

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
  set room [room_find $block $aim_x $aim_y $width $reach_rows $decap_masters $db_buffer $group]
  if {$room eq ""} {
    error "leaf: no free span of [format %.2f [expr {double($width) / $units}]] um within $reach_rows rows of [format {%.2f %.2f} {*}$location] um"
  }
  set distance [lindex $room 0]
  set orient [lindex $room 3]
  incr removed [room_place $block $db_buffer $room $decap_masters]
  set box [$db_buffer getBBox]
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
foreach name $skew_fed {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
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
puts $report "after: [skew_summary [skew_arrivals slow]]"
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
