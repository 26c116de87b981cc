# dac_valid's flop gets its clock from a new tie-low cell, as a spare flop has it
set tied {}
foreach inst [$block getInsts] {
  if {[regexp {^u_output_fifo/dac_valid\$} [$inst getName]] && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
    lappend tied $inst
  }
}
if {[llength $tied] != 1} {
  error "expected one dac_valid flop, found [llength $tied]"
}
set inst [lindex $tied 0]
set tie [odb::dbInst_create $block [[$block getDb] findMaster sg13g2_tielo] bad_case_tielo]
$tie setLocation {*}[$inst getLocation]
$tie setPlacementStatus PLACED
set net [odb::dbNet_create $block bad_case_tie_net]
[$tie findITerm L_LO] connect $net
set clock [$inst findITerm CLK]
$clock disconnect
$clock connect $net
puts "tied the clock of [$inst getName] to [$tie getName]"
