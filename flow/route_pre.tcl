# decoupling capacitance
# Decap cells go in ahead of detailed routing, where the static drop is largest, so that the
# router works around their Metal1. Placed as fill after routing they meet routed Metal1 and
# via landings that the router never saw. They take a share of the free sites and leave the rest
# to antenna diodes, to the repair stage's cells and to plain fill.
source [file join $::env(PROJECT_FLOW) lib.tcl]
set block [ord::get_db_block]
set decap_cells $::env(DECAP_CELLS)
set decap_share $::env(DECAP_SHARE)

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}

# target from the largest cell's capacitance per area
set density 0.0
foreach {name capacitance} $decap_cells {
  set master [[ord::get_db] findMaster $name]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set density [expr {max($density, $capacitance / $area)}]
}
set free_area [expr {$row_area - $cell_area}]
set target [expr {$decap_share * $free_area * $density}]
puts [format "decap: rows %.0f um2, cells %.0f um2, free %.0f um2, target %.0f fF" $row_area $cell_area $free_area $target]

analyze_power_grid -net VDD
insert_decap -target_cap $target -cells $decap_cells
global_connect

set inserted 0
set total 0.0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $decap_cells $name]} {
    incr inserted
    set total [expr {$total + [dict get $decap_cells $name]}]
  }
}
puts [format "decap: %d cells, %.0f fF" $inserted $total]
