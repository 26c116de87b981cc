# Slew and capacitance against a share of their limits, fanout against its limit, at one corner
# of a routed database read with its SPEF.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
source [file join [file dirname [info script]] load_corner.tcl]
source [file join $root flow electrical.tcl]
set fraction [expr {[info exists ::env(FRACTION)] ? $::env(FRACTION) : 0.97}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "electrical_margin.txt"}]

# The flow's final SPEF holds one extraction, read at each corner with the repair stage's scale.
if {[info exists ::env(SCALE_SPEF)] && $::env(SCALE_SPEF) eq "1"} {
  source [file join $root flow eco_spef.tcl]
  set scaled [file join [file dirname [file normalize $report]] electrical_$corner.spef]
  eco_scale_spef [input_file SPEF] $scaled [dict get $::eco_spef_scales $corner]
  set ::env(SPEF) $scaled
}
puts "parasitics [load_parasitics]"
if {[info exists scaled]} {
  file delete $scaled
}
load_constraints

if {[catch {electrical_margin $fraction $report} over]} {
  stop electrical $over
}
set handle [open $report]
puts -nonewline [read $handle]
close $handle
if {$over > 0} {
  puts "FAIL electrical_margin: $over pins over their share at the $corner corner"
  puts "0 passed, 1 failed"
  exit 1
}
puts "PASS electrical_margin: every slew and capacitance within [format %.0f [expr {100.0 * $fraction}]]% of its limit, no fanout over its limit, $corner corner"
puts "1 passed, 0 failed"
