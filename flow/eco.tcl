# Repair stage on the routed database
# The repairs before routing judge wires by estimate. This stage reads the routed wires' parasitics
# (extracted in a session of their own by flow/eco_extract.tcl, scaled for each corner by
# flow/eco_spef.tcl), times them at the slow, typical and fast corners, and repairs what they
# miss: design rules (slew, capacitance, fanout), then the long wires that the design repair
# leaves over a limit, then hold, then setup, then design rules once more; before them, the
# useful-skew buffers of earlier rounds that put a register over its clock tree's ceiling come out
# again. Only new and resized cells move: every cell that was there before is locked through
# legalization, and so is each new skew buffer, in the free span chosen for it. The nets whose
# pins changed or moved lose their wires and get new global routes, and the detailed router
# routes them on the routed rest. The stage runs in rounds, each a session of its own on the
# database and parasitics that the round before left, until setup, hold and the electrical
# margins are all met or the rounds run out.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(PROJECT_FLOW) lib.tcl]
source [file join $::env(PROJECT_FLOW) eco_spef.tcl]
source [file join $::env(PROJECT_FLOW) electrical.tcl]
source [file join $::env(PROJECT_FLOW) room.tcl]
source [file join $::env(PROJECT_FLOW) skew.tcl]
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set reports $::env(REPORTS_DIR)
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set block [ord::get_db_block]

proc eco_margin {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

# next drive strength of a kit cell, or NULL
proc eco_next_size {master_name} {
  if {![regexp {^(sg13g2_\w+?_)(\d+)$} $master_name -> base size]} {
    return NULL
  }
  if {[regexp {^sg13g2_(buf|inv)_$} $base]} {
    set target $base[expr {$size < 4 ? 4 : 2 * $size}]
  } else {
    set target $base[expr {2 * $size}]
  }
  return [[ord::get_db] findMaster $target]
}

# routed parasitics
eco_read_spefs $::env(RESULTS_DIR)/eco_routed

proc eco_summary {file} {
  close [open $file w]
  foreach corner {slow typ fast} {
    foreach delay {max min} {
      report_checks -path_delay $delay -scenes $corner -group_path_count 3 -format end -digits 3 >> $file
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

eco_summary $reports/eco_before_$round.txt

# cells and their masters before the repairs
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Plain fill goes, and the decap cells that went in ahead of routing stay where they are.
set fill_masters $::env(FILL_CELLS)
set removed_fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    odb::dbInst_destroy $inst
    incr removed_fill
  }
}
puts "eco: $removed_fill fill cells removed"
global_route -start_incremental

# skew buffers over the tree's ceiling
# The useful-skew step below counts each buffer that it adds at ECO_SKEW_TREE_SHIFT and places it
# beside its registers, but only the round's extraction shows what the buffers gave. A register whose
# arrival in the parasitics that this round starts from is over its tree's ceiling (flow/skew.tcl)
# loses skew buffers of this stage that clock it (flow/skew.tcl, skew_plan_out). Each buffer's loads
# go to the net that fed it, so every register below it loses that buffer's delay, and the repairs
# below time the result.
set skew_tree_shift [eco_margin ECO_SKEW_TREE_SHIFT 0.14]
set decap_masters {}
foreach {name capacitance} $::env(DECAP_CELLS) {
  lappend decap_masters $name
}
set arrivals [skew_arrivals slow]
set ceilings [skew_ceilings $arrivals]
puts "eco: round start: [skew_summary $arrivals]"
lassign [skew_plan_out $block $arrivals $ceilings eco] skew_out skew_over
set skew_rerouted [skew_take_out $block $skew_out]
puts "eco: $skew_over clock pins over their tree's ceiling, [llength $skew_out] skew buffers taken out"

# repairs, design rules first
# A buffer that a repair adds here is chosen before its wire exists, by wire load, and routed only
# afterwards. Fanout buffers of size 1 then drove 0.2 pF of routed wire at 1.3 ns, and with those
# left out the repair took delay cells instead, so the two smallest buffers stay out of every repair
# of this stage and the delay cells out of all but the hold repair.
set_dont_use [get_lib_cells {*/sg13g2_buf_1 */sg13g2_buf_2 */sg13g2_dlygate*}]
repair_design -slew_margin [eco_margin ECO_SLEW_MARGIN 10] -cap_margin [eco_margin ECO_CAP_MARGIN 10] -verbose

# long wires left over a limit
# The design repair judges the nets that it changes by wire load, and it left two-pin nets of
# 250 to 300 um (from a weak gate to a register, a buffer to a macro input, a macro output to a
# register) over their slew or capacitance limits. Each such net gets a buffer a third of the way from its driver
# towards its loads, so that the driver sees a third of the wire and the buffer drives the rest.
set left_file $reports/eco_left_$round.txt
report_check_types -max_slew -max_capacitance -violators > $left_file
set long_nets [dict create]
set handle [open $left_file]
foreach line [split [read $handle] \n] {
  if {![regexp {^(\S+)/([^/\s]+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name term_name]} {
    continue
  }
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name in the database"
  }
  set iterm [$inst findITerm $term_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: no pin $term_name on $inst_name"
  }
  set net [$iterm getNet]
  dict set long_nets [$net getName] $net
}
close $handle
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set wire_buffers 0
set upsized 0
dict for {name net} $long_nets {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  # only nets to one or two loads, other than antenna diodes, and without a port
  set cells 0
  foreach load $loads {
    if {[[[$load getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      incr cells
    }
  }
  if {$driver eq "" || $cells == 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  lassign [$driver getAvgXY] ok dx dy
  set sx 0
  set sy 0
  foreach load $loads {
    lassign [$load getAvgXY] ok lx ly
    set sx [expr {$sx + $lx}]
    set sy [expr {$sy + $ly}]
  }
  set cx [expr {$sx / [llength $loads]}]
  set cy [expr {$sy / [llength $loads]}]
  # Only wires of 100 um or more to one or two loads are split. The driver of a shorter wire, or of
  # more loads, gets the next size up where the kit has one.
  if {$cells > 2 || abs($cx - $dx) + abs($cy - $dy) < 100000} {
    set inst [$driver getInst]
    set target [eco_next_size [[$inst getMaster] getName]]
    if {$target ne "NULL" && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      $inst swapMaster $target
      incr upsized
    }
    continue
  }
  incr wire_buffers
  set buffer [odb::dbInst_create $block $buffer_master eco_wire_buf_${round}_$wire_buffers]
  set out [odb::dbNet_create $block eco_wire_net_${round}_$wire_buffers]
  foreach load $loads {
    $load disconnect
    $load connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out

  # A driver that the kit has in one size only (o21ai_1 and the like) goes on seeing 200 um or more
  # of a long wire from a third of the way, so its buffer is placed beside it instead.
  if {[eco_next_size [[[$driver getInst] getMaster] getName]] eq "NULL"} {
    $buffer setLocation [expr {int($dx)}] [expr {int($dy)}]
  } else {
    $buffer setLocation [expr {int($dx + ($cx - $dx) / 3.0)}] [expr {int($dy + ($cy - $dy) / 3.0)}]
  }
  $buffer setPlacementStatus PLACED
}
puts "eco: [dict size $long_nets] nets over a limit after the design repair, $wire_buffers long wires split, $upsized drivers sized up"

unset_dont_use [get_lib_cells */sg13g2_dlygate*]
repair_timing -hold -hold_margin [eco_margin ECO_HOLD_MARGIN 0.05] -verbose
set_dont_use [get_lib_cells */sg13g2_dlygate*]

# weak drivers on failing setup paths
# The setup repair below can only resize here: its buffering move needs estimated parasitics for
# the nets it builds and fails on every net of the extracted database (RSZ-0075), and on the
# extracted wires it resized 6 gates and left setup at -0.353 ns. The worst stages of the failing
# paths are gates that the kit has in one size (xor2_1, o21ai_1, nand3_1) or in their smallest size,
# driving 20 to 130 fF of wire with an edge of 0.4 to 1.7 ns. Each such stage on a path within the
# margin gets the next size up where the kit has one, and otherwise a buffer beside the gate that
# takes over its loads, so that the gate drives only the buffer's input.
set slack_margin [eco_margin ECO_WIRE_SLACK 0.08]
set slow_edge [eco_margin ECO_WIRE_SLEW 0.35]
set path_file $reports/eco_weak_paths_$round.txt
report_checks -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max $slack_margin -fields {capacitance slew fanout} -format full -digits 3 > $path_file
set weak [dict create]
set handle [open $path_file]
foreach line [split [read $handle] \n] {
  if {![regexp {^\s+(\d+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+[v^]\s+(\S+)/([^/\s]+)\s+\((\S+)\)\s*$} \
    $line -> fanout load slew delay time inst_name term_name master_name]} {
    continue
  }
  if {$slew > $slow_edge} {
    dict set weak "$inst_name/$term_name" [list $inst_name $term_name $master_name $fanout $load $slew]
  }
}
close $handle
set wider 0
set weak_buffers 0
set weak_skipped 0
dict for {pin fields} $weak {
  lassign $fields inst_name term_name master_name fanout load slew
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name in the database"
  }
  set iterm [$inst findITerm $term_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: no pin $term_name on $inst_name"
  }
  set net [$iterm getNet]
  set master [$inst getMaster]
  if {[llength [$net getBTerms]] > 0 || [$net getSigType] eq "CLOCK" || [$master isBlock]
    || [string match *dlygate* $master_name] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    incr weak_skipped
    continue
  }

  # A gate whose only load is a buffer already drives no more than that buffer's input: another
  # buffer would only add a stage. In round 2 of the second layout of the time-out mend (RTL
  # 9bda174), an a221oi_1 whose only load was the buffer that round 1 had put beside it got a
  # second buffer in front of the first, and the path to u_interpolator/z_q[4] lost 0.17 ns.
  set loads {}
  foreach load [$net getITerms] {
    if {$load ne $iterm} {
      lappend loads $load
    }
  }
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    incr weak_skipped
    puts "eco: weak stage $pin left: its only load is a buffer"
    continue
  }

  # next size up, where the kit has one
  set target [eco_next_size $master_name]
  if {$target ne "NULL" && [regexp {_([12])$} $master_name]} {
    $inst swapMaster $target
    incr wider
    continue
  }

  # otherwise a buffer beside the gate
  incr weak_buffers
  set buffer [odb::dbInst_create $block $buffer_master eco_weak_buf_${round}_$weak_buffers]
  set out [odb::dbNet_create $block eco_weak_net_${round}_$weak_buffers]
  foreach load $loads {
    $load disconnect
    $load connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  lassign [$iterm getAvgXY] ok dx dy
  $buffer setLocation [expr {int($dx)}] [expr {int($dy)}]
  $buffer setPlacementStatus PLACED
}
puts "eco: [dict size $weak] slow stages on paths within $slack_margin ns, $wider sized up, $weak_buffers buffered, $weak_skipped left"

# useful skew at the ends of the longest adds
# The worst setup paths left are long adds whose gates are sized already (the interpolator's
# four-term add and saturate, 41 levels), captured by registers whose clock arrives earlier than
# that of the registers launching into them, while the paths that these registers launch have
# slack to spare. Such a register gets its clock later: the registers of one leaf net that qualify
# move to a new net behind a chain of clock buffers. A register qualifies only if its setup slack
# at D is under the target, its own paths keep the target after the shift, and its hold slack at D
# keeps the hold target after it. Each buffer's shift is taken as its delay at the slow corner for
# those two bounds (ECO_SKEW_SHIFT), which is also an upper bound at the fast corner, and as the
# least shift that one buffer was measured to give for the count that the setup slack needs
# (ECO_SKEW_STEP: 0.08 to 0.1 ns on the routed release 1.3 and time-out mend layouts). With one
# buffer a register a round, registers of the time-out mend's layout that needed 0.2 ns and had
# room for it on their own paths took three rounds and more.
# Each buffer also adds to the spread of its clock tree, so the count is bounded as well by the
# register's room under its tree's ceiling (flow/skew.tcl), with each buffer counted at
# ECO_SKEW_TREE_SHIFT: above the late delay at the slow corner, 0.10 to 0.13 ns, that each skew
# buffer of the four latest registers gave on the routed layout of commit 5fc4d5b. A buffer that the
# legalizer moves far from its registers gives more, so each goes into the nearest free span of the
# rows within ECO_SKEW_ROW_REACH of its registers, in their placement region if they have one, and a
# chain ends where none is within ECO_SKEW_MOVE_LIMIT_UM. The interpolator is dense: within 4 rows
# and 20 um, 9 of the 15 leaf nets of round 1 found no span, and the legalizer had taken such
# buffers up to 85 um away and hold buffers up to 150 um. Whatever delay a farther buffer gives is
# read by the next round's extraction, and the step above takes out what puts a register over.
set skew_target [eco_margin ECO_SETUP_TARGET 0.06]
set skew_hold_target [eco_margin ECO_HOLD_TARGET 0.03]
set skew_shift [eco_margin ECO_SKEW_SHIFT 0.12]
set skew_step [eco_margin ECO_SKEW_STEP 0.08]
set skew_most [eco_margin ECO_SKEW_MOST 3]
set skew_master [eco_margin ECO_SKEW_BUFFER sg13g2_buf_8]
proc eco_worst {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return 1e9
  }
  return [get_property [lindex $ends 0] slack]
}
set arrivals [skew_arrivals slow]
set ceilings [skew_ceilings $arrivals]
set skew_groups [dict create]
set skew_considered 0
set skew_refused 0
# Each search frees the path ends of the search before, so the endpoints are read out first.
set skew_endpoints {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $skew_target -sort_by_slack] {
  lappend skew_endpoints [list [get_property $path_end endpoint] [get_property $path_end slack]]
}
foreach entry $skew_endpoints {
  lassign $entry pin slack
  if {[get_property $pin lib_pin_name] ne "D"} {
    continue
  }
  set cell [$pin instance]
  set cell_name [get_full_name $cell]
  set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]
  if {$clock_pin eq ""} {
    continue
  }
  incr skew_considered
  set out [eco_worst -path_delay max -from $cell]
  set hold [eco_worst -path_delay min -to $pin]
  set need [expr {int(ceil(($skew_target - $slack) / $skew_step))}]
  set room_out [expr {int(floor(($out - $skew_target) / $skew_shift))}]
  set room_hold [expr {int(floor(($hold - $skew_hold_target) / $skew_shift))}]
  set sink [skew_sink $arrivals [get_full_name $clock_pin]]
  if {[llength $sink]} {
    lassign $sink tree arrival
    set room_tree [expr {int(floor(([dict get $ceilings $tree] - $arrival) / $skew_tree_shift))}]
  } else {
    set tree none
    set arrival 0
    set room_tree 0
  }
  set count [expr {min($need, $room_out, $room_hold, $room_tree, $skew_most)}]
  if {$count < 1} {
    incr skew_refused
    puts [format "eco: skew refused for %s: setup from it %.3f ns, hold at D %.3f ns, clock at %.3f ns in the %s tree (room for %d)" \
      $cell_name $out $hold $arrival $tree $room_tree]
    continue
  }
  puts [format "eco: skew of %d buffers for %s: setup at D %.3f ns, from it %.3f ns, hold at D %.3f ns" \
    $count $cell_name $slack $out $hold]
  dict lappend skew_groups [list [get_full_name [get_nets -of_objects $clock_pin]] $count] $clock_pin
}
set skew_buffers 0
set ::eco_skew_placed {}
set skew_cell [[ord::get_db] findMaster $skew_master]
set skew_reach [eco_margin ECO_SKEW_ROW_REACH 24]
set skew_move_limit [eco_margin ECO_SKEW_MOVE_LIMIT_UM 90]
set units [$block getDbUnitsPerMicron]
dict for {key pins} $skew_groups {
  lassign $key net_name count
  set sx 0.0
  set sy 0.0
  set group NULL
  set mixed 0
  foreach pin $pins {
    set db_inst [sta::sta_to_db_inst [$pin instance]]
    lassign [inst_box $db_inst] x0 y0 x1 y1
    set sx [expr {$sx + ($x0 + $x1) / 2.0}]
    set sy [expr {$sy + ($y0 + $y1) / 2.0}]
    if {$pin ne [lindex $pins 0] && [$db_inst getGroup] ne $group} {
      set mixed 1
    }
    set group [$db_inst getGroup]
  }
  if {$mixed} {
    puts "eco: no skew buffers on $net_name: its [llength $pins] registers stand in different placement regions"
    continue
  }
  set location [list [expr {$sx / [llength $pins]}] [expr {$sy / [llength $pins]}]]
  set aim_x [expr {int([lindex $location 0] * $units)}]
  set aim_y [expr {int([lindex $location 1] * $units)}]
  set net [get_nets $net_name]
  set added 0
  for {set k 0} {$k < $count} {incr k} {
    set room [room_find $block $aim_x $aim_y [$skew_cell getWidth] $skew_reach $decap_masters NULL $group]
    if {$room eq "" || [lindex $room 0] > $skew_move_limit * $units} {
      puts [format "eco: no room for a skew buffer within %d rows and %.0f um of %.2f %.2f um: %d of %d on %s" \
        $skew_reach $skew_move_limit {*}$location $added $count $net_name]
      break
    }
    incr skew_buffers
    set buffer [insert_buffer -buffer_cell $skew_master -net $net -load_pins $pins -location $location \
      -buffer_name eco_skew_buf_${round}_$skew_buffers -net_name eco_skew_net_${round}_$skew_buffers]
    set db_buffer [sta::sta_to_db_inst $buffer]
    if {$group ne "NULL"} {
      $group addInst $db_buffer
    }
    room_place $block $db_buffer $room $decap_masters
    lappend ::eco_skew_placed $db_buffer
    set net [get_nets -of_objects [lindex $pins 0]]
    [sta::sta_to_db_net $net] setSigType CLOCK
    incr added
    puts [format "eco: skew buffer %s at %.1f um from its registers' middle" [$db_buffer getName] \
      [expr {double([lindex $room 0]) / $units}]]
  }
  puts "eco: $added skew buffers on $net_name for [llength $pins] registers"
}
puts "eco: $skew_considered registers under $skew_target ns at D, $skew_refused refused, $skew_buffers skew buffers"

# Pin swaps and buffer removal would change nets of cells that keep their place and master, whose
# wires stay, so the setup repair leaves both out.
repair_timing -setup -setup_margin [eco_margin ECO_SETUP_MARGIN 0.08] -skip_pin_swap -skip_buffer_removal -verbose

# design rules once more
# The hold buffers and the setup repair come after the first design repair, and delay cells ahead
# of a macro input left edges within 1% of the macro's limit, so the design repair runs again.
# In round 2 of release 1.3 this repair stopped with RSZ-0074 (no global route to all pins of a net
# that the setup repair had just changed). Such a stop ends only this repair, with its message in
# the log: the round goes on, and its end report counts every electrical miss that is left.
if {[catch {repair_design -slew_margin [eco_margin ECO_SLEW_MARGIN 10] -cap_margin [eco_margin ECO_CAP_MARGIN 10] \
    -verbose} message]} {
  puts "eco: second design repair stopped: $message"
}

# room for the new and resized cells
# Every cell that was there before stays locked, so the legalizer moves a new or resized cell to
# the nearest free sites. In the dense interpolator those lay 30 to 110 um away (round 1 of release
# 1.3), with the gates' nets then much longer than the repairs had timed them. The decap cells in a
# cell's own row within a few microns of it therefore make way first; plain fill is out already.
set decap_masters {}
foreach {name capacitance} $::env(DECAP_CELLS) {
  lappend decap_masters $name
}
# A cell that a repair adds stands where the repair put it, which is seldom on a row: it is counted
# in the row that holds its centre. Up to the second layout of the time-out mend it was counted by
# its own lower edge, which seldom matched a decap cell's, so mostly resized cells made room, and
# new hold and clock buffers were legalized 45 to 170 um away. The rows above and below make way too, since
# the legalizer looks for sites in both directions.
set units [$block getDbUnitsPerMicron]
set room [expr {int([eco_margin ECO_ROOM_UM 6] * $units)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base ""
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$row_base eq "" || $y < $row_base} {
    set row_base $y
  }
}
set changed_rows [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    continue
  }
  set box [$inst getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  set row_y [expr {$row_base + (($centre - $row_base) / $row_height) * $row_height}]
  foreach y [list [expr {$row_y - $row_height}] $row_y [expr {$row_y + $row_height}]] {
    dict lappend changed_rows $y [list [expr {[$box xMin] - $room}] [expr {[$box xMax] + $room}]]
  }
}
set decaps_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $decap_masters} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $changed_rows [$box yMin]]} {
    continue
  }
  foreach span [dict get $changed_rows [$box yMin]] {
    lassign $span x0 x1
    if {[$box xMax] > $x0 && [$box xMin] < $x1} {
      odb::dbInst_destroy $inst
      incr decaps_removed
      break
    }
  }
}
puts "eco: $decaps_removed decap cells removed beside [dict size $changed_rows] rows of new or resized cells"

# legalization of the new and resized cells only
# Each cell that was there before, with its master and place, stays locked, and so do the skew
# buffers, which stand in the free spans chosen for them.
proc eco_legalize {block before} {
  set kept {}
  foreach inst $::eco_skew_placed {
    lappend kept $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      continue
    }
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]
        && [$inst getPlacementStatus] ni {LOCKED FIRM}} {
      lappend kept $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $kept {
    $inst setPlacementStatus $status
  }
  check_placement -verbose
}

# cells that the legalizer moved, the farthest first
proc eco_moves {block placed_at units} {
  set moves {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed_at $name]} {
      continue
    }
    lassign [dict get $placed_at $name] x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($units)}]
    if {$distance > 0} {
      lappend moves [list $distance $name]
    }
  }
  return [lsort -real -decreasing -index 0 $moves]
}

proc eco_report_moves {moves limit} {
  set far 0
  foreach move $moves {
    if {[lindex $move 0] > $limit} {
      incr far
    }
  }
  puts "eco: legalization moved [llength $moves] cells, $far of them over $limit um"
  foreach move [lrange $moves 0 9] {
    puts [format "eco:   moved %.1f um: %s" {*}$move]
  }
}

set placed_at [dict create]
foreach inst [$block getInsts] {
  dict set placed_at [$inst getName] [$inst getLocation]
}
eco_legalize $block $before
set move_limit [eco_margin ECO_MOVE_LIMIT_UM 10]
set moves [eco_moves $block $placed_at $units]
eco_report_moves $moves $move_limit

# A resized cell that found no room near its place was timed by the repairs where it stood, and in
# round 1 of release 1.3 such cells landed 30 to 110 um away, which made setup worse than before the
# repairs. Such a resize is undone: the cell gets its old master and place back, and the new and
# resized cells are legalized again around it.
set undone 0
foreach move $moves {
  lassign $move distance name
  if {$distance <= $move_limit || ![dict exists $before $name]} {
    continue
  }
  set inst [$block findInst $name]
  lassign [dict get $before $name] master location
  if {$master eq [[$inst getMaster] getName]} {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setLocation {*}$location
  incr undone
}
puts "eco: $undone resizes undone, each of a cell moved over $move_limit um"
if {$undone > 0} {
  eco_legalize $block $before
  eco_report_moves [eco_moves $block $placed_at $units] $move_limit
}

# nets whose pins changed or moved are routed again
set touched [dict create]
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
    incr changed
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# and so are the nets that took over the loads of a skew buffer taken out
foreach name $skew_rerouted {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
puts "eco: $added cells added, $changed resized or moved, [dict size $touched] nets routed again"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set route_args [list -output_drc $reports/eco_route_drc_$round.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/eco_antennas_$round.log
if {![design_is_routed]} {
  error "eco: nets left unrouted"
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
eco_summary $reports/eco_after_$round.txt
eco_delete_spefs $::env(RESULTS_DIR)/eco_routed

# next round
# The extracted parasitics of this round's database serve the next round, unless every target is
# met: setup and hold with their margins, no slew or capacitance over its share of the limit and no
# fanout over the limit, at every corner, and every clock tree's skew within its limit less the
# guard (flow/skew.tcl).
set setup_target [eco_margin ECO_SETUP_TARGET 0.06]
set hold_target [eco_margin ECO_HOLD_TARGET 0.03]
set electrical_share [eco_margin ECO_ELECTRICAL_SHARE 0.96]
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set electrical [electrical_margin $electrical_share $reports/eco_electrical_$round.txt]
set arrivals [skew_arrivals slow]
set trees_over [skew_over $arrivals]
puts "eco: round end: [skew_summary $arrivals]"
set verdict [format "round %d: setup %.3f ns (target %.3f), hold %.3f ns (target %.3f), %d electrical misses at %.0f%%, trees over their skew limit less %.3f ns: %s" \
  $round $worst $setup_target $worst_hold $hold_target $electrical [expr {100.0 * $electrical_share}] $::skew_guard \
  [expr {[llength $trees_over] ? [join $trees_over {, }] : "none"}]]
puts "eco: $verdict"
if {$worst >= $setup_target && $worst_hold >= $hold_target && $electrical == 0 && ![llength $trees_over]} {
  set flag [open $::env(RESULTS_DIR)/eco_met w]
  puts $flag $verdict
  close $flag
  eco_delete_spefs $::env(RESULTS_DIR)/eco_final
} else {
  dict for {corner scale} $::eco_spef_scales {
    file rename $::env(RESULTS_DIR)/eco_final_$corner.spef $::env(RESULTS_DIR)/eco_routed_$corner.spef
  }
}
