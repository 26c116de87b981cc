# Cell orientation on the routed database
# The repair stage undoes a resize that the legalizer moved over its limit by giving the cell its old
# master and place back, but not its old orientation. A cell so returned from a row of the other
# orientation stands flipped in its own row, with its VDD pin on the VSS rail and its VSS pin on the
# VDD rail. In the time-out mend's layout four such cells of the interpolator stopped the final
# report (PSM-0069, VDD unconnected at u_interpolator/_19131_, _19239_, _19403_ and _19640_).
# This stage gives every standard cell the orientation that its row asks for (R0 or MY in an R0
# row, MX or R180 in an MX row), keeps the cell's outline where it is, and routes the nets of the
# cells that it turns again on the routed rest, as the repair stage routes its changes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

set row_orient [dict create]
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  set orient [$row getOrient]
  if {[dict exists $row_orient $y] && [dict get $row_orient $y] ne $orient} {
    error "orient: rows of both orientations at y $y"
  }
  dict set row_orient $y $orient
}
# the turn that brings a cell's orientation into line with its row's
set turn [dict create R0,MX MX MY,MX R180 MX,R0 R0 R180,R0 MY]

set fill_masters $::env(FILL_CELLS)
set turned {}
set report [open $reports/orient.txt w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  set y [$box yMin]
  if {![dict exists $row_orient $y]} {
    error "orient: [$inst getName] stands on no row (y [$box yMin])"
  }
  set row [dict get $row_orient $y]
  set orient [$inst getOrient]
  if {($row eq "R0" && $orient in {R0 MY}) || ($row eq "MX" && $orient in {MX R180})} {
    continue
  }
  if {![dict exists $turn $orient,$row]} {
    error "orient: [$inst getName] is $orient in an $row row"
  }
  set x0 [$box xMin]
  set y0 [$box yMin]
  $inst setOrient [dict get $turn $orient,$row]
  set moved [$inst getBBox]
  if {[$moved xMin] != $x0 || [$moved yMin] != $y0} {
    lassign [$inst getLocation] lx ly
    $inst setLocation [expr {$lx + $x0 - [$moved xMin]}] [expr {$ly + $y0 - [$moved yMin]}]
  }
  puts $report "[$inst getName] [$master getName] $orient in an $row row, now [$inst getOrient]"
  if {[lsearch -exact $fill_masters [$master getName]] < 0} {
    lappend turned $inst
  }
}
puts $report "[llength $turned] cells turned"
close $report
puts "orient: [llength $turned] cells turned to their rows' orientation"

if {[llength $turned] > 0} {
  # plain fill goes for the routing, as in the repair stage, and comes back after it
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} {
      odb::dbInst_destroy $inst
    }
  }
  global_route -start_incremental
  set touched [dict create]
  foreach inst $turned {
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
  puts "orient: [dict size $touched] nets routed again"
  global_route -end_incremental

  set route_args [list -output_drc $reports/orient_route_drc.rpt -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_args
  for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
    repair_antennas
    detailed_route {*}$route_args
  }
  check_antennas -report_file $reports/orient_antennas.log
  if {![design_is_routed]} {
    error "orient: nets left unrouted"
  }
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
