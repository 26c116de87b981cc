source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(PROJECT_FLOW) lib.tcl]
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
source [file join $::env(PROJECT_FLOW) interface_report.tcl]

# slack by clock at the slow corner
set summary [open $reports/timing.txt w]
puts $summary [format "%-16s %10s %10s %10s" group wns_ns tns_ns failing]
set groups {}
foreach clock [all_clocks] {
  lappend groups [get_property $clock name]
}
foreach group [concat [lsort $groups] asynchronous] {
  set worst ""
  set total 0.0
  set failing 0
  set paths [find_timing_paths -path_group $group -corner slow -sort_by_slack \
    -group_path_count 100000 -endpoint_path_count 1]
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst eq ""} {
    puts $summary [format "%-16s %10s %10s %10s" $group - - -]
  } else {
    puts $summary [format "%-16s %10.3f %10.3f %10d" $group $worst $total $failing]
  }
}
puts $summary ""
set hold {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1] {
  lappend hold [get_property $path slack]
}
puts $summary "worst hold at the fast corner, ideal clocks: [format %.3f [tcl::mathfunc::min {*}$hold]] ns"
close $summary

# worst paths
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 3 > $reports/worst_paths.txt
report_checks -path_delay max -corner slow -format end -group_path_count 200 > $reports/worst_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# root clock gate
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
report_checks -path_delay max -corner slow -to [get_pins -of_objects $gates -filter "name == GATE"] \
  -digits 3 > $reports/clock_gate.txt

# utilization
set block [ord::get_db_block]
lassign [core_box $block] x0 y0 x1 y1
set core [expr {($x1 - $x0) * ($y1 - $y0)}]
set cells [cell_area $block]
set macros [macro_area $block]
set area [open $reports/area.txt w]
puts $area [format "core %.0f um2, cells %.0f um2, macros %.0f um2, utilization %.2f%%, cells over the free core %.2f%%" \
  $core $cells $macros [expr {100 * ($cells + $macros) / $core}] [expr {100 * $cells / ($core - $macros)}]]
close $area

# picture
# Outside the GUI the display controls don't apply, so the picture shows every layer.
save_image -width 2400 $reports/placed.png

puts [exec cat $reports/timing.txt $reports/area.txt]
