source [file join $::env(PROJECT_FLOW) lib.tcl]
set block [ord::get_db_block]

# root gate beside the core_clk pin
# The gate's delay counts against the insertion limit, so it stands at the tree's root on the
# south edge, and the port drives it directly.
set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] != 1} {
  error "expected one root clock gate, found [llength $gates]"
}
set gate [lindex $gates 0]
lassign [box_of [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]] pin_x0
lassign [core_box $block] core_x0 core_y0
set site [[lindex [$block getRows] 0] getSite]
set gate_x [snap_down [expr {$pin_x0 - $core_x0}] [microns [$site getWidth]]]
set gate_y [expr {2 * [microns [$site getHeight]]}]
$gate setLocation [dbu [expr {$core_x0 + $gate_x}] ] [dbu [expr {$core_y0 + $gate_y}]]
$gate setPlacementStatus PLACED
detailed_placement
$gate setPlacementStatus FIRM
puts "root gate [$gate getName] at [inst_box $gate]"

# macros off the tree
# The tree builder gives the macros a tree of their own, which clocks them apart from the
# registers. Their clock pins are taken off here and hung on leaves of the register tree once
# it is built.
set ::macro_clocks {}
foreach inst [$block getInsts] {
  if {![is_macro $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] ne "NULL"} {
      lappend ::macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "[llength $::macro_clocks] macro clock pins taken off the tree"
