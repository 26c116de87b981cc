set corner slow
source [file join [file dirname [info script]] load_corner.tcl]

# limits in ns
# core and axi form one group with the macros' clock pins, because paths between them are
# timed as single-cycle paths.
set groups {
  core {clocks {core_clk axi_clk} insertion 2.7 skew 0.6}
  rx   {clocks {rx_clk}           insertion 2.7 skew 0.5}
  tx   {clocks {tx_clk}           insertion 2.7 skew 0.5}
}

set passed 0
set failed 0

proc result {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

load_constraints
puts "parasitics [load_parasitics]"

# sinks
# Clock gates drive the tree and are left out. Every arrival is the late one, so the derate
# scales every branch alike and the skew is the tree's own spread. The early and late spread of a
# common branch belongs to the setup and hold checks.
set sinks {}
set gates {}
set spares {}
set unclocked {}
set unparsed {}
sta::worst_slack_cmd max
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]

  # A spare flop keeps its clock pin on a tie cell until a metal-only fix uses it, so it is no
  # sink. A tied clock pin on any other register is still a sink without a clock.
  set name [get_full_name $inst]
  if {[string match spare_* $name]} {
    set net [[[$block findInst $name] findITerm [get_property $pin lib_pin_name]] getNet]
    if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"
        && [string match sg13g2_tie* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
      lappend spares $name
      continue
    }
  }
  set drives_clock 0
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_driver] && [sta::is_clock $other]} {
      set drives_clock 1
    }
  }
  $pins finish
  if {$drives_clock} {
    lappend gates [get_full_name $inst]
    continue
  }

  set vertex [lindex [$pin vertices] 0]
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  if {$active eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }

  set found 0
  set paths [$vertex path_iterator $active max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ [v^]max (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} {
      lappend unparsed [$path tag]
      continue
    }
    if {$kind ne "prop"} {
      lappend unparsed "[get_full_name $pin] has an ideal clock $clock"
      continue
    }
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set latency [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
    set is_macro [dict exists $macro_masters [[$inst liberty_cell] name]]
    lappend sinks [list [get_full_name $pin] $clock $is_macro $latency]
    set found 1
  }
  $paths finish
  if {!$found} {
    lappend unclocked [get_full_name $pin]
  }
}

puts "clock gates left out: [llength $gates] [lrange $gates 0 4]"
puts "spare flops left out, clock tied: [llength $spares]"
result sinks/clocked [expr {![llength $unclocked]}] \
  [expr {[llength $unclocked] ? "[llength $unclocked] sink pins have no clock arrival: [lrange $unclocked 0 4]" : "every sink pin has a propagated clock arrival"}]
result sinks/parsed [expr {![llength $unparsed]}] \
  [expr {[llength $unparsed] ? "[llength $unparsed] arrivals not understood: [lrange $unparsed 0 1]" : "every arrival was read"}]

# table
proc spread {rows} {
  set sorted [lsort -real -index 3 $rows]
  set sum 0.0
  foreach row $rows {
    set sum [expr {$sum + [lindex $row 3]}]
  }
  return [list [llength $rows] [lindex $sorted 0] [lindex $sorted end] [expr {$sum / [llength $rows]}]]
}

set line "%-6s %-10s %7s %9s %9s %9s %9s"
puts ""
puts [format $line group sinks count earliest latest mean skew]
dict for {group settings} $groups {
  set members {}
  foreach sink $sinks {
    if {[lindex $sink 1] in [dict get $settings clocks]} {
      lappend members $sink
    }
  }
  if {![llength $members]} {
    result $group/sinks 0 "no sink of [dict get $settings clocks]"
    continue
  }
  set parts {}
  foreach clock [dict get $settings clocks] {
    lappend parts $clock [lsearch -all -inline -exact -index 1 [lsearch -all -inline -exact -index 2 $members 0] $clock]
  }
  if {$group eq "core"} {
    lappend parts macros [lsearch -all -inline -exact -index 2 $members 1]
  }
  lappend parts all $members
  foreach {label rows} $parts {
    if {![llength $rows]} {
      puts [format $line $group $label 0 - - - -]
      continue
    }
    lassign [spread $rows] count first last mean
    puts [format $line $group $label $count [ns [lindex $first 3]] [ns [lindex $last 3]] [ns $mean] \
      [ns [expr {[lindex $last 3] - [lindex $first 3]}]]]
  }
  lassign [spread $members] count first last mean
  set insertion [expr {[lindex $last 3] * 1e9}]
  set skew [expr {([lindex $last 3] - [lindex $first 3]) * 1e9}]
  set limit [dict get $settings insertion]
  dict set settings result insertion [list $insertion $limit [lindex $last 0]]
  dict set settings result skew [list $skew [dict get $settings skew] [lindex $first 0] [lindex $last 0]]
  dict set groups $group $settings
}
puts ""

# limits
dict for {group settings} $groups {
  if {![dict exists $settings result]} {
    continue
  }
  lassign [dict get $settings result insertion] value limit pin
  result $group/insertion [expr {$value <= $limit}] "latest arrival [format %.3f $value] ns at $pin (at most $limit)"
  lassign [dict get $settings result skew] value limit early late
  result $group/skew [expr {$value <= $limit}] "[format %.3f $value] ns from $early to $late (at most $limit)"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
