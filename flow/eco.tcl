# Repair stage on the routed database
# The repairs before routing judge wires by estimate. This stage reads the routed wires' parasitics
# (extracted in a session of their own by flow/eco_extract.tcl, scaled for each corner by
# flow/eco_spef.tcl), times them at the slow, typical and fast corners, and repairs what they
# miss: design rules (slew, capacitance, fanout), then the long wires that the design repair
# leaves over a limit, then hold, then setup. Only new and
# resized cells move: every cell that was there before is locked through legalization. The nets
# whose pins changed or moved lose their wires and get new global routes, and the detailed router
# routes them on the routed rest. The stage runs in rounds, each a session of its own on the
# database and parasitics that the round before left, until setup is met or the rounds run out.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(PROJECT_FLOW) lib.tcl]
source [file join $::env(PROJECT_FLOW) eco_spef.tcl]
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

remove_fillers
global_route -start_incremental

# repairs, design rules first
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
  $buffer setLocation [expr {int($dx + ($cx - $dx) / 3.0)}] [expr {int($dy + ($cy - $dy) / 3.0)}]
  $buffer setPlacementStatus PLACED
}
puts "eco: [dict size $long_nets] nets over a limit after the design repair, $wire_buffers long wires split, $upsized drivers sized up"

repair_timing -hold -hold_margin [eco_margin ECO_HOLD_MARGIN 0.05] -verbose

# weak drivers on failing setup paths
# The setup repair below can only resize here: its buffering move needs estimated parasitics for
# the nets it builds and fails on every net of the extracted database (RSZ-0075), and on the
# extracted wires it resized 6 gates and left setup at -0.353 ns. The worst stages of the failing
# paths are gates that the kit has in one size (xor2_1, o21ai_1, nand3_1) or in their smallest size,
# driving 20 to 130 fF of wire with an edge of 0.4 to 1.7 ns. Each such stage on a path within the
# margin gets the next size up where the kit has one, and otherwise a buffer beside the gate that
# takes over its loads, so that the gate drives only the buffer's input.
set slack_margin [eco_margin ECO_WIRE_SLACK 0.05]
set slow_edge [eco_margin ECO_WIRE_SLEW 0.35]
set path_file $reports/eco_weak_paths_$round.txt
report_checks -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max $slack_margin -fields {capacitance slew fanout} -format full -digits 3 > $path_file
set weak [dict create]
set deep [dict create]
set endpoint ""
set slow_stages 0
set handle [open $path_file]
foreach line [split [read $handle] \n] {
  if {[regexp {^Endpoint: (\S+)} $line -> endpoint]} {
    set slow_stages 0
    continue
  }
  if {[regexp {^\s+(-?[0-9.]+)\s+slack \(} $line -> path_slack]} {
    if {$slow_stages == 0 && $endpoint ne ""} {
      dict set deep $endpoint $path_slack
    }
    set endpoint ""
    continue
  }
  if {![regexp {^\s+(\d+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+[v^]\s+(\S+)/([^/\s]+)\s+\((\S+)\)\s*$} \
    $line -> fanout load slew delay time inst_name term_name master_name]} {
    continue
  }
  if {$slew > $slow_edge} {
    dict set weak "$inst_name/$term_name" [list $inst_name $term_name $master_name $fanout $load $slew]
    incr slow_stages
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

  # next size up, where the kit has one
  set target [eco_next_size $master_name]
  if {$target ne "NULL" && [regexp {_([12])$} $master_name]} {
    $inst swapMaster $target
    incr wider
    continue
  }

  # otherwise a buffer beside the gate
  set loads {}
  foreach load [$net getITerms] {
    if {$load ne $iterm} {
      lappend loads $load
    }
  }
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

# later capture for paths without a slow stage
# A failing path whose stages are all of ordinary speed (a ripple of one-size gates) cannot be
# mended by sizing. Its capture register gets its clock later by a short chain of buffers beside it,
# as many as the path needs to reach the margin and as the register's own launch paths (0.2 ns kept)
# and its hold at the fast corner (0.05 ns kept) leave room for, at most four. Each buffer adds
# about 0.1 ns at the slow corner and 0.06 ns at the fast one, driving one clock pin.
set skew_master [[ord::get_db] findMaster sg13g2_buf_2]
set skew_buffers 0
set skewed 0
set skew_left 0
dict for {name path_slack} $deep {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL" || ![string match sg13g2_*df* [[$inst getMaster] getName]]} {
    incr skew_left
    continue
  }
  set launch_slack 1e9
  foreach end [find_timing_paths -from [get_cells $name] -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set launch_slack [sta::time_sta_ui [$end slack]]
  }
  set hold_slack 1e9
  foreach end [find_timing_paths -to [get_cells $name] -path_delay min -corner fast -group_path_count 1 -endpoint_path_count 1] {
    set hold_slack [sta::time_sta_ui [$end slack]]
  }
  set wanted [expr {int(ceil(($slack_margin - $path_slack) / 0.1 - 1e-6))}]
  set launch_room [expr {int(floor(($launch_slack - 0.2) / 0.1))}]
  set hold_room [expr {int(floor(($hold_slack - 0.05) / 0.06))}]
  set count [tcl::mathfunc::min $wanted $launch_room $hold_room 4]
  if {$count < 1} {
    puts "eco: $name left, launch slack [format %.3f $launch_slack], hold slack [format %.3f $hold_slack]"
    incr skew_left
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  lassign [$clock_pin getAvgXY] ok px py
  $clock_pin disconnect
  for {set i 0} {$i < $count} {incr i} {
    incr skew_buffers
    set buffer [odb::dbInst_create $block $skew_master eco_skew_buf_${round}_$skew_buffers]
    set out [odb::dbNet_create $block eco_skew_net_${round}_$skew_buffers]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    $buffer setLocation [expr {int($px)}] [expr {int($py)}]
    $buffer setPlacementStatus PLACED
    set net $out
  }
  $clock_pin connect $net
  incr skewed
  puts "eco: $name clocked later by $count buffers, path slack [format %.3f $path_slack], launch slack [format %.3f $launch_slack], hold slack [format %.3f $hold_slack]"
}
puts "eco: [dict size $deep] paths within $slack_margin ns without a slow stage, $skewed registers clocked later by $skew_buffers buffers, $skew_left left"

# Pin swaps and buffer removal would change nets of cells that keep their place and master, whose
# wires stay, so the setup repair leaves both out.
repair_timing -setup -setup_margin [eco_margin ECO_SETUP_MARGIN 0.03] -skip_pin_swap -skip_buffer_removal -verbose

# legalization of the new and resized cells only
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIRM"} {
      lappend kept $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach {inst status} $kept {
  $inst setPlacementStatus $status
}
check_placement -verbose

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
# The extracted parasitics of this round's database serve the next round, unless setup is met.
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts "eco: round $round ends with worst setup slack [format %.3f $worst] ns"
if {$worst >= 0.0} {
  set flag [open $::env(RESULTS_DIR)/eco_met w]
  puts $flag "round $round worst setup slack [format %.3f $worst] ns"
  close $flag
  eco_delete_spefs $::env(RESULTS_DIR)/eco_final
} else {
  dict for {corner scale} $::eco_spef_scales {
    file rename $::env(RESULTS_DIR)/eco_final_$corner.spef $::env(RESULTS_DIR)/eco_routed_$corner.spef
  }
}
