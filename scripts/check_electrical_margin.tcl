# Slew and capacitance against a share of their limits, fanout against its limit, at one corner
# of a routed database read with its SPEF.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
source [file join [file dirname [info script]] load_corner.tcl]
source [file join $root flow electrical.tcl]
set fraction [expr {[info exists ::env(FRACTION)] ? $::env(FRACTION) : 0.97}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "electrical_margin.txt"}]

puts "parasitics [load_parasitics]"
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
