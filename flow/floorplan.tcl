source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(PROJECT_FLOW) block.tcl]
source [file join $::env(PROJECT_FLOW) lib.tcl]
load_design 1_synth.odb 1_synth.sdc
set block [ord::get_db_block]

# tie cells and synthesis buffers
# Each tie load gets its own tie cell before the buffers go, or one tie would drive every load
# behind the buffers it fed.
set tie_low [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tie_high [lindex $::env(TIEHI_CELL_AND_PORT) 0]
repair_tie_fanout [get_lib_pins -of_objects [get_lib_cells $tie_low] -filter "direction == output"]
repair_tie_fanout [get_lib_pins -of_objects [get_lib_cells $tie_high] -filter "direction == output"]
remove_buffers

# scan replacement
# scan_replace crashes on this kit once the grid is built, so it runs here. The chains are
# stitched after global placement.
scan_replace

# outline
# The core is the one fixed at RTL freeze. The utilization counts the scan-replaced netlist and
# the macros.
set cell_area [cell_area $block]
set macro_area 0.0
foreach {wrapper master edge orient} $block::macros {
  lassign [macro_size $block $master] width height
  set macro_area [expr {$macro_area + $width * $height}]
}

set site [find_site $::env(PLACE_SITE)]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_width [snap_up $block::core_width $site_width]
set core_height [snap_up $block::core_height $row_height]
set margin_x [snap_up $block::margin $site_width]
set margin_y [snap_up $block::margin $row_height]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
source $::env(FASTROUTE_TCL)
write_db $::env(RESULTS_DIR)/2_1_floorplan.odb

# macros and channels
source [file join $::env(PROJECT_FLOW) macros.tcl]
write_db $::env(RESULTS_DIR)/2_2_floorplan_macro.odb

# rows
cut_rows -halo_width_x $block::halo -halo_width_y $block::halo
write_db $::env(RESULTS_DIR)/2_3_floorplan_tapcell.odb

# supply grid
source $::env(PDN_TCL)
pdngen

write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/2_floorplan.sdc
