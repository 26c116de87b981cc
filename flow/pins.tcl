# pin regions
# South pins stand in the gap of the south row, west pins above the down table on its pin side,
# east pins between the up table and the interpolator banks.
source [file join $::env(PROJECT_FLOW) block.tcl]
source [file join $::env(PROJECT_FLOW) lib.tcl]

set block [ord::get_db_block]
set inset 5.0

set decimator_bank [inst_box [table_macro $block u_dec_coef_b]]
set up_table [inst_box [table_macro $block u_up_table]]
set down_table [inst_box [table_macro $block u_down_table]]
set delay_line [inst_box [table_macro $block u_dly_even]]
set interpolator_bank [inst_box [table_macro $block u_int_coef_b]]

set south_region [list [expr {[lindex $decimator_bank 2] + $inset}] [expr {[lindex $up_table 0] - $inset}]]
set west_region [list [expr {[lindex $down_table 3] + $inset}] [expr {[lindex $delay_line 1] - $inset}]]
set east_region [list [expr {[lindex $up_table 3] + $inset}] [expr {[lindex $interpolator_bank 1] - $inset}]]

foreach {edge patterns} $block::pins {
  set ports {}
  foreach pattern $patterns {
    lappend ports {*}[get_ports $pattern]
  }
  switch $edge {
    south { set region "bottom:[join $south_region -]" }
    west { set region "left:[join $west_region -]" }
    east { set region "right:[join $east_region -]" }
  }
  set_io_pin_constraint -pin_names $ports -region $region
}
