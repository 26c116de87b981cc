# macro placement
# Each position follows from the core box and the macros' sizes, never from fixed coordinates.
set block [ord::get_db_block]
lassign [core_box $block] core_x0 core_y0 core_x1 core_y1
set core_middle [expr {($core_y0 + $core_y1) / 2.0}]
set channel $block::channel

proc place_wrapper {block wrapper x y} {
  set inst [table_macro $block $wrapper]
  set orient [lindex $::block::macros [expr {[lsearch -exact $::block::macros $wrapper] + 3}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

lassign [macro_size $block RM_IHPSG13_1P_256x32_c2_bm_bist] single_width single_height
lassign [macro_size $block RM_IHPSG13_2P_256x32_c2_bm_bist] dual_width dual_height

# north row: delay lines
set north_y [expr {$core_y1 - $dual_height}]
place_wrapper $block u_dly_even $core_x0 $north_y
place_wrapper $block u_dly_odd [expr {$core_x0 + $dual_width + $channel}] $north_y

# south row: decimator banks west, up table east, pins between
place_wrapper $block u_dec_coef_a $core_x0 $core_y0
place_wrapper $block u_dec_coef_b [expr {$core_x0 + $single_width + $channel}] $core_y0
place_wrapper $block u_up_table [expr {$core_x1 - $single_width}] $core_y0

# east edge: interpolator banks back to back
# The two banks face away from each other with their pins, so the gap between them is no channel.
set east_x [expr {$core_x1 - $single_width}]
place_wrapper $block u_int_coef_b $east_x [expr {$core_middle - $block::pair_gap / 2.0 - $single_height}]
place_wrapper $block u_int_coef_a $east_x [expr {$core_middle + $block::pair_gap / 2.0}]

# west edge: down table
place_wrapper $block u_down_table $core_x0 [expr {$core_middle - $single_height / 2.0}]

# channels
set placed {}
foreach inst [$block getInsts] {
  if {[is_macro $inst]} {
    lappend placed [inst_box $inst]
  }
}
set count [llength $placed]
for {set i 0} {$i < $count} {incr i} {
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    set gap [gap_between [lindex $placed $i] [lindex $placed $j]]
    if {$gap ne {} && [lindex $gap 1] > 0 && [lindex $gap 1] < $block::channel_limit} {
      soft_blockage $block [lindex $gap 0]
    }
  }
}
