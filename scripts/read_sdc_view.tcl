source [file join [file dirname [info script]] .. flow views_common.tcl]
set views $::env(VIEWS)
set mode $::env(MODE)

# The resolved constraints must read on the hand-off netlist alone, with no project script.
foreach file [corner_libs typ] {
  read_liberty $file
}
read_verilog $views/src_translator.v
link_design src_translator
read_sdc $views/src_translator_$mode.sdc

set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
set clocks [lsort $clocks]
set references 0
set handle [open $views/src_translator_$mode.sdc]
while {[gets $handle line] >= 0} {
  if {[string match "*-reference_pin*" $line]} {
    incr references
  }
}
close $handle
set ok [expr {$clocks eq {axi_clk core_clk rx_clk tx_clk} && $references > 0}]
puts "[expr {$ok ? "PASS" : "FAIL"}] sdc_$mode: clocks $clocks, $references budgets against a reference register"
report_worst_slack -max
exit [expr {!$ok}]
