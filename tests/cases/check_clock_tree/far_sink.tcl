# dac_valid's flop, a tx sink beside the east edge, is moved to the north-west corner of the core
set moved {}
foreach inst [$block getInsts] {
  if {[regexp {^u_output_fifo/dac_valid\$} [$inst getName]] && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
    lappend moved $inst
  }
}
if {[llength $moved] != 1} {
  error "expected one dac_valid flop, found [llength $moved]"
}
set inst [lindex $moved 0]
set core [$block getCoreArea]
set location [$inst getLocation]
$inst setPlacementStatus PLACED
$inst setLocation [$core xMin] [expr {[$core yMax] - [[$inst getMaster] getHeight]}]
puts "moved [$inst getName] from $location to [$inst getLocation]"
