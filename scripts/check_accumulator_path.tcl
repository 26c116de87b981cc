set corner slow
source [file join [file dirname [info script]] load_corner.tcl]

# registers of the resampler's accumulator update, with their flop counts at 8 channels
# The job registers hold the picked channel's fraction, step and read point. The update writes the
# fraction (mu), the read point (base) and the first window entry (read_entry), and passes the new
# fraction to the polynomial (work_m).
set scope u_resampler
set launch {job_mu 22 job_step 24 job_base 16 job_start 1}
set capture {mu 176 base 128 read_entry 8 work_m 16}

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

# exceptions as the SDC sets them
# Each exception command is recorded with its evaluated arguments on its way to the timer. The call
# goes through eval because the timer reads its caller's command line as a list.
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set exceptions {}
foreach command $exception_commands {
  rename ::$command ::sdc_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    lappend ::exceptions [list COMMAND $args]
    eval [linsert $args 0 ::sdc_COMMAND]
  }]
}
load_constraints
foreach command $exception_commands {
  rename ::$command {}
  rename ::sdc_$command ::$command
}
puts "parasitics [load_parasitics]"
puts "exceptions in the SDC: [llength $exceptions]"

# registers by name
proc registers {scope name} {
  set pattern [format {^%s/%s(\[[0-9]+\])*($|\$)} $scope $name]
  set found {}
  foreach inst [all_registers -cells] {
    if {[regexp $pattern [string map {\\ {}} [get_full_name $inst]]]} {
      lappend found $inst
    }
  }
  return $found
}

set launch_cells {}
set capture_cells {}
foreach {role table} [list launch $launch capture $capture] {
  foreach {name count} $table {
    set cells [registers $scope $name]
    result registers/$name [expr {[llength $cells] == $count}] "[llength $cells] flops of $scope/$name (expected $count)"
    lappend ${role}_cells {*}$cells
  }
}
if {![llength $capture_cells] || ![llength $launch_cells]} {
  puts "$passed passed, $failed failed"
  exit 1
}

set endpoints {}
foreach inst $capture_cells {
  set pin [get_pins -quiet "[get_full_name $inst]/D"]
  if {$pin eq ""} {
    result registers/data_pin 0 "[get_full_name $inst] has no D pin"
    continue
  }
  lappend endpoints $pin
}

# worst path into each register
# The timer keeps its path objects only until the next search, so each search is read at once.
sta::worst_slack_cmd max
set reached {}
set worst {}
set bounded {}
foreach end [find_timing_paths -to $endpoints -path_delay max -group_path_count [llength $endpoints] -endpoint_path_count 1] {
  set name [get_full_name [$end pin]]
  dict set reached $name 1
  if {![llength $worst] || [$end slack] < [lindex $worst 0]} {
    set worst [list [$end slack] $name]
  }
  if {[$end is_path_delay] || ![$end is_check]} {
    lappend bounded $name
  }
}
set unreached {}
foreach pin $endpoints {
  if {![dict exists $reached [get_full_name $pin]]} {
    lappend unreached [get_full_name $pin]
  }
}
result constrained [expr {![llength $unreached]}] \
  [expr {[llength $unreached] ? "[llength $unreached] of [llength $endpoints] data pins have no timed path: [lrange $unreached 0 4]" : "all [llength $endpoints] data pins are timed"}]
result register_checks [expr {![llength $bounded]}] \
  [expr {[llength $bounded] ? "[llength $bounded] paths end on a path delay, not a setup check: [lrange $bounded 0 4]" : "every path ends on a register setup check"}]
if {[llength $worst]} {
  result slack [expr {[lindex $worst 0] >= 0.0}] \
    "worst setup slack [format %.3f [expr {[lindex $worst 0] * 1e9}]] ns at [lindex $worst 1]"
}

# the update itself, from the job registers
set update {}
foreach end [find_timing_paths -from $launch_cells -to $endpoints -path_delay max -group_path_count 1 -endpoint_path_count 1] {
  set update [list [$end slack] [get_full_name [$end pin]]]
}
if {![llength $update]} {
  result update 0 "no timed path from the job registers into the accumulator"
} else {
  result update [expr {[lindex $update 0] >= 0.0}] \
    "worst setup slack from the job registers [format %.3f [expr {[lindex $update 0] * 1e9}]] ns at [lindex $update 1]"
}

# launch and capture edges, from the timer's own report of each path
set work [expr {[info exists ::env(WORK)] && $::env(WORK) ne "" ? $::env(WORK) : [file join $root build checks]}]
file mkdir $work
set report_file [file join $work accumulator_paths.txt]
report_checks -to $endpoints -path_delay max -group_path_count [llength $endpoints] -endpoint_path_count 1 \
  -format full_clock_expanded -digits 4 > $report_file
set file [open $report_file]
set text [read $file]
close $file
set period [format %.4f [expr {[[sta::find_clock core_clk] period] * 1e9}]]
set blocks [regexp -all -inline -indices {Startpoint: } $text]
set multi {}
set unparsed {}
set seen 0
set starts [lmap pair $blocks {lindex $pair 0}]
lappend starts [string length $text]
for {set i 0} {$i < [llength $starts] - 1} {incr i} {
  set block [string range $text [lindex $starts $i] [expr {[lindex $starts [expr {$i + 1}]] - 1}]]
  if {![regexp -line {^Endpoint: (\S+)} $block -> endpoint]} {
    lappend unparsed "a path without its endpoint"
    continue
  }
  set edges [regexp -all -inline -line {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock (\S+) \((?:rise|fall) edge\)\s*$} $block]
  if {[llength $edges] != 6} {
    lappend unparsed "$endpoint: [expr {[llength $edges] / 3}] clock edges, not a launch and a capture"
    continue
  }
  if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $block]} {
    lappend unparsed "$endpoint: no slack line"
    continue
  }
  incr seen
  set cycle [format %.4f [expr {[lindex $edges 4] - [lindex $edges 1]}]]
  if {$cycle ne $period} {
    lappend multi "$endpoint ([lindex $edges 2] at [lindex $edges 1] to [lindex $edges 5] at [lindex $edges 4] ns)"
  }
}
result report [expr {![llength $unparsed] && $seen == [llength $endpoints]}] \
  [expr {[llength $unparsed] ? "[llength $unparsed] paths not read in $report_file: [lindex $unparsed 0]" : "$seen paths read of [llength $endpoints] endpoints"}]
result single_cycle [expr {$seen > 0 && ![llength $multi]}] \
  [expr {[llength $multi] ? "[llength $multi] paths are not captured one core period after launch: [lrange $multi 0 2]" : "every path is captured one core period ($period ns) after its launch"}]

# exceptions that touch these paths
# An exception touches them when its -from, -to and every -through all match them. A clock
# matches by the launch or capture clock, and an instance or pin by the registers and the fan-in.
set cone {}
set cone_nets {}
set cone_cells {}
foreach pin [get_fanin -to $endpoints -flat] {
  dict set cone [get_full_name $pin] 1
  set net [$pin net]
  if {$net ne "NULL" && $net ne ""} {
    dict set cone_nets [get_full_name $net] 1
  }
  if {![$pin is_top_level_port]} {
    dict set cone_cells [get_full_name [$pin instance]] 1
  }
}
set start_cells {}
set launch_clocks {}
foreach pin [get_fanin -to $endpoints -flat -startpoints_only] {
  dict set start_cells [get_full_name [$pin instance]] 1
  foreach clock [get_property $pin clocks] {
    dict set launch_clocks [get_name $clock] 1
  }
}
foreach inst $launch_cells {
  dict set start_cells [get_full_name $inst] 1
  foreach clock [get_property [get_pins "[get_full_name $inst]/CLK"] clocks] {
    dict set launch_clocks [get_name $clock] 1
  }
}
set end_cells {}
set capture_clocks {}
foreach inst $capture_cells {
  dict set end_cells [get_full_name $inst] 1
  foreach clock [get_property [get_pins "[get_full_name $inst]/CLK"] clocks] {
    dict set capture_clocks [get_name $clock] 1
  }
}
puts "fan-in: [dict size $cone] pins, [dict size $start_cells] start points; launch clocks [dict keys $launch_clocks], capture clocks [dict keys $capture_clocks]"

# {type name} for each object of an exception's list
proc objects {items} {
  set found {}
  foreach item $items {
    if {[sta::is_object $item]} {
      set type [sta::object_type $item]
      set name [expr {$type eq "Clock" ? [get_name $item] : [get_full_name $item]}]
      lappend found [list $type $name]
      continue
    }
    set matched 0
    foreach {type command} {Clock get_clocks Port get_ports Instance get_cells Pin get_pins Net get_nets} {
      foreach object [$command -quiet $item] {
        lappend found [list $type [expr {$type eq "Clock" ? [get_name $object] : [get_full_name $object]}]]
        set matched 1
      }
      if {$matched} {
        break
      }
    }
    if {!$matched} {
      lappend found [list unknown $item]
    }
  }
  return $found
}

proc matches_from {items} {
  foreach item [objects $items] {
    lassign $item type name
    switch $type {
      Clock { if {[dict exists $::launch_clocks $name]} { return 1 } }
      Instance { if {[dict exists $::start_cells $name]} { return 1 } }
      Pin - Port { if {[dict exists $::cone $name]} { return 1 } }
      default { return -1 }
    }
  }
  return 0
}

proc matches_to {items} {
  foreach item [objects $items] {
    lassign $item type name
    switch $type {
      Clock { if {[dict exists $::capture_clocks $name]} { return 1 } }
      Instance { if {[dict exists $::end_cells $name]} { return 1 } }
      Pin { if {[dict exists $::end_cells [string range $name 0 [expr {[string last / $name] - 1}]]]} { return 1 } }
      Port { }
      default { return -1 }
    }
  }
  return 0
}

proc matches_through {items} {
  foreach item [objects $items] {
    lassign $item type name
    switch $type {
      Pin - Port { if {[dict exists $::cone $name]} { return 1 } }
      Net { if {[dict exists $::cone_nets $name]} { return 1 } }
      Instance { if {[dict exists $::cone_cells $name]} { return 1 } }
      default { return -1 }
    }
  }
  return 0
}

proc describe {command arguments} {
  set words [list $command]
  foreach word $arguments {
    if {[llength $word] && [sta::is_object [lindex $word 0]]} {
      set names [lmap item [objects $word] {lindex $item 1}]
      lappend words "\[[join [lrange $names 0 2] { }][expr {[llength $names] > 3 ? " ..." : ""}]\]"
    } else {
      lappend words $word
    }
  }
  return [join $words " "]
}

set touching {}
set unread {}
foreach entry $exceptions {
  lassign $entry command arguments
  set text [describe $command $arguments]
  if {$command eq "set_clock_groups"} {
    set groups {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
      if {[lindex $arguments $i] eq "-group"} {
        incr i
        lappend groups [lmap item [objects [lindex $arguments $i]] {lindex $item 1}]
      }
    }
    for {set a 0} {$a < [llength $groups]} {incr a} {
      for {set b 0} {$b < [llength $groups]} {incr b} {
        if {$a == $b} {
          continue
        }
        foreach first [lindex $groups $a] {
          foreach second [lindex $groups $b] {
            if {[dict exists $launch_clocks $first] && [dict exists $capture_clocks $second]} {
              lappend touching $text
            }
          }
        }
      }
    }
    continue
  }
  set from {}
  set to {}
  set through {}
  set known 1
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    switch -- $word {
      -from - -rise_from - -fall_from { incr i; lappend from {*}[lindex $arguments $i] }
      -to - -rise_to - -fall_to { incr i; lappend to {*}[lindex $arguments $i] }
      -through - -rise_through - -fall_through { incr i; lappend through [lindex $arguments $i] }
      -comment { incr i }
      -setup - -hold - -rise - -fall - -start - -end - -reset_path - -ignore_clock_latency { }
      default {
        if {![string is double -strict $word]} {
          set known 0
        }
      }
    }
  }
  if {!$known} {
    lappend unread $text
    continue
  }
  set hit_from [expr {![llength $from] ? 1 : [matches_from $from]}]
  set hit_to [expr {![llength $to] ? 1 : [matches_to $to]}]
  set hit_through 1
  foreach list $through {
    set hit [matches_through $list]
    if {$hit != 1} {
      set hit_through $hit
    }
  }
  if {$hit_from < 0 || $hit_to < 0 || $hit_through < 0} {
    lappend unread $text
  } elseif {$hit_from && $hit_to && $hit_through} {
    lappend touching $text
  }
}
result exceptions/read [expr {![llength $unread]}] \
  [expr {[llength $unread] ? "[llength $unread] exceptions not understood: [lindex $unread 0]" : "all [llength $exceptions] exceptions were read"}]
result exceptions [expr {![llength $touching]}] \
  [expr {[llength $touching] ? "[llength $touching] exceptions touch the accumulator paths: [join [lrange $touching 0 2] {; }]" : "no exception of the SDC touches the accumulator paths"}]

# worst paths, in full
if {[llength $worst]} {
  puts ""
  puts "worst path into the accumulator registers"
  report_checks -to [get_pins [lindex $worst 1]] -path_delay max -format full_clock_expanded -digits 3
}
if {[llength $update] && [lindex $update 1] ne [lindex $worst 1]} {
  puts ""
  puts "worst path from the job registers"
  report_checks -from $launch_cells -to [get_pins [lindex $update 1]] -path_delay max -format full_clock_expanded -digits 3
}

puts ""
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
