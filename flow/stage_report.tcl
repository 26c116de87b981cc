source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(PROJECT_FLOW) lib.tcl]
source [file join $::env(PROJECT_FLOW) clocks.tcl]
load_design $::env(REPORT_DB) $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
set reports $::env(REPORTS_DIR)

# parasitics
# The routed database is read with its extracted parasitics, scaled for each corner as in the
# repair stage, and the globally routed one with the router's estimate.
if {[info exists ::env(REPORT_SPEF)]} {
  source [file join $::env(PROJECT_FLOW) eco_spef.tcl]
  foreach corner $::env(CORNERS) {
    set scaled $::env(RESULTS_DIR)/report_$corner.spef
    eco_scale_spef $::env(REPORT_SPEF) $scaled [dict get $::eco_spef_scales $corner]
    read_spef -corner $corner $scaled
    file delete $scaled
  }
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  error "no parasitics: neither a SPEF nor global routes"
}

# slack by clock, setup at the slow corner and hold at the fast one
set summary [open $reports/timing.txt w]
puts $summary [format "%-16s %10s %10s %10s %10s %10s" group wns_ns tns_ns failing hold_ns hold_failing]
set groups {}
foreach clock [all_clocks] {
  lappend groups [get_property $clock name]
}
foreach group [concat [lsort $groups] asynchronous] {
  set figures {}
  foreach {delay corner} {max slow min fast} {
    set worst ""
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group $group -path_delay $delay -corner $corner -sort_by_slack \
      -group_path_count 100000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    lappend figures $worst $total $failing
  }
  lassign $figures setup total failing hold hold_total hold_failing
  puts $summary [format "%-16s %10s %10s %10s %10s %10s" $group \
    [expr {$setup eq "" ? "-" : [format %.3f $setup]}] [format %.3f $total] $failing \
    [expr {$hold eq "" ? "-" : [format %.3f $hold]}] $hold_failing]
}
close $summary

report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 3 > $reports/worst_paths.txt
report_checks -path_delay min -corner fast -group_path_count 3 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 3 > $reports/worst_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# clock trees at both corners
report_clock_trees slow $reports/clock_trees.txt
report_clock_trees fast $reports/clock_trees_fast.txt

# area
set block [ord::get_db_block]
lassign [core_box $block] x0 y0 x1 y1
set core [expr {($x1 - $x0) * ($y1 - $y0)}]
set cells 0.0
set fill 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match sg13g2_fill_* [$master getName]]} {
    set fill [expr {$fill + $area}]
  } else {
    set cells [expr {$cells + $area}]
  }
}
set macros [macro_area $block]
set area [open $reports/area.txt w]
puts $area [format "core %.0f um2, cells %.0f um2 without fill, fill %.0f um2, macros %.0f um2, utilization %.2f%%" \
  $core $cells $fill $macros [expr {100 * ($cells + $macros) / $core}]]
close $area

# picture
save_image -width 2400 $reports/$::env(REPORT_PICTURE)

puts [exec cat $reports/timing.txt $reports/area.txt $reports/clock_trees.txt]
