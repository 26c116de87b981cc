set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
source [file join [file dirname [info script]] load_corner.tcl]

load_constraints
puts "parasitics [load_parasitics]"
sta::worst_slack_cmd max
sta::worst_slack_cmd min

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# clock arrivals
# Late and early rising-edge arrivals, derated, at the register clock pins of each clock.
proc rise_arrival {pin side} {
  set found ""
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
    if {[lindex $key 2] eq "rise"} {
      set found $time
    }
  }
  return $found
}

set line "%-9s %-5s %7s %9s %9s %9s"
puts ""
puts [format $line clock side sinks mean earliest latest]
foreach clock {core_clk axi_clk} {
  foreach side {max min} {
    set times {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      set time [rise_arrival $pin $side]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {![llength $times]} {
      error "no arrival of $clock at any register"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format $line $clock $side [llength $times] [ns $mean] [ns [tcl::mathfunc::min {*}$times]] \
      [ns [tcl::mathfunc::max {*}$times]]]
  }
}

# axi root chain
# The chain's own stage delay, late and early, from its first inner stage, gives the slack that
# one stage more or less moves.
set chain {}
foreach inst [$block getInsts] {
  if {[string match axi_root_delay* [$inst getName]]} {
    lappend chain [$inst getName]
  }
}
if {[llength $chain] < 3} {
  error "found [llength $chain] axi_root_delay buffers, too few to measure a stage"
}
# the buffer nearest the port has the least arrival
set outputs {}
foreach name $chain {
  set pin [get_pins $name/X]
  lappend outputs [list $name [rise_arrival $pin max] [rise_arrival $pin min]]
}
set outputs [lsort -real -index 1 $outputs]
lassign [lindex $outputs 0] first first_late first_early
lassign [lindex $outputs 1] second second_late second_early
lassign [lindex $outputs end] last last_late last_early
set stage_late [expr {$second_late - $first_late}]
set stage_early [expr {$second_early - $first_early}]
puts ""
puts "axi root chain: [llength $chain] buffers, output [ns $last_late] ns late and [ns $last_early] ns early,\
 stage [ns $stage_late] ns late and [ns $stage_early] ns early"

# slack of the crossings
# Every path between the two clocks, worst per endpoint. The shifted columns move the AXI clock
# earlier by the given number of chain stages, late or early as each check uses it.
set moved [expr {[info exists ::env(STAGES)] ? $::env(STAGES) : 2}]
set line "%-19s %-5s %6s %5s %8s %8s %8s %8s %6s %6s %6s %6s"
puts ""
puts [format $line paths check moved ends worst p1 p5 median <0.1 <0.2 <0.3 <0.5]
foreach {from to} {axi_clk core_clk core_clk axi_clk} {
  foreach side {max min} {
    set slacks {}
    foreach end [sta::find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
      -group_path_count 1000000 -endpoint_path_count 1] {
      lappend slacks [$end slack]
    }
    if {![llength $slacks]} {
      error "no path from $from to $to"
    }
    set slacks [lsort -real $slacks]
    set count [llength $slacks]
    set launch_axi [expr {$from eq "axi_clk"}]
    set setup [expr {$side eq "max"}]
    foreach stages [list 0 $moved] {
      # setup: axi launch gains its late stage, axi capture loses its early one; hold the reverse
      if {$setup} {
        set change [expr {$launch_axi ? $stages * $stage_late : -$stages * $stage_early}]
      } else {
        set change [expr {$launch_axi ? -$stages * $stage_early : $stages * $stage_late}]
      }
      set values [lmap slack $slacks {expr {$slack + $change}}]
      set below {}
      foreach limit {0.1 0.2 0.3 0.5} {
        lappend below [llength [lmap value $values {if {$value * 1e9 >= $limit} continue; set value}]]
      }
      puts [format $line "$from>$to" [expr {$setup ? "setup" : "hold"}] $stages $count \
        [ns [lindex $values 0]] [ns [lindex $values [expr {$count / 100}]]] [ns [lindex $values [expr {$count / 20}]]] \
        [ns [lindex $values [expr {$count / 2}]]] {*}$below]
    }
  }
}
