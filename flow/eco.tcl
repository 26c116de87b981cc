# Repair stage on the routed database
# The repairs before routing judge wires by estimate. This stage extracts the routed wires, times
# them at the slow, typical and fast corners, and repairs what they miss: design rules (slew,
# capacitance, fanout), then hold, then setup. Only new and resized cells move: every cell that
# was there before is locked through legalization. The global router routes the nets whose pins
# changed or moved again, and the detailed router then routes every signal net afresh on the
# guides: started on the earlier wires, it stopped on wires of untouched nets that it read back as
# non-orthogonal (DRT-1010).
source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(PROJECT_FLOW) lib.tcl]
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

proc eco_margin {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

# routed parasitics, one extraction for every corner
define_process_corner -ext_model_index 0 X
proc eco_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco.spef
  read_spef $::env(RESULTS_DIR)/eco.spef
  file delete $::env(RESULTS_DIR)/eco.spef
}

proc eco_summary {file} {
  close [open $file w]
  foreach corner {slow typ fast} {
    foreach delay {max min} {
      report_checks -path_delay $delay -scenes $corner -group_path_count 3 -format end -digits 3 >> $file
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

eco_extract
eco_summary $reports/eco_before.txt

# cells and their masters before the repairs
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

remove_fillers
global_route -start_incremental

# repairs, design rules first
repair_design -slew_margin [eco_margin ECO_SLEW_MARGIN 10] -cap_margin [eco_margin ECO_CAP_MARGIN 10] -verbose
repair_timing -hold -hold_margin [eco_margin ECO_HOLD_MARGIN 0.05] -verbose
repair_timing -setup -setup_margin [eco_margin ECO_SETUP_MARGIN 0.03] -verbose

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

# nets whose pins changed or moved get new guides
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
puts "eco: $added cells added, $changed resized or moved, [dict size $touched] nets with new guides"
global_route -end_incremental
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set route_args [list -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/eco_antennas.log
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

eco_extract
eco_summary $reports/eco_after.txt

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
