set corner slow
source [file join [file dirname [info script]] load_corner.tcl]

set clock_group core_clk
set endpoint_count 100
set window 0.1
set work $::env(WORK)
set endpoints_file [file join $work estimated.tsv]

proc endpoint_slacks {} {
  set slacks {}
  foreach path [find_timing_paths -path_group $::clock_group -path_delay max -sort_by_slack \
    -group_path_count 1000000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    if {![dict exists $slacks $name]} {
      dict set slacks $name [get_property $path slack]
    }
  }
  return $slacks
}

# estimated side
# The global routes are read back from the database's guides and timed with the layer values of
# the RC file, as the flow's repairs see them, or the placement is timed with its wire averages.
# Every endpoint is written, worst first.
if {$::env(SIDE) eq "estimated"} {
  set rc_file [input_file RC]
  set estimate [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) ne "" ? $::env(ESTIMATE) : "global_routing"}]
  if {$estimate ni {global_routing placement}} {
    stop inputs "no estimate $estimate"
  }
  load_constraints
  puts "wire values $rc_file, estimate from $estimate"
  source $rc_file
  if {$estimate eq "global_routing" && ![grt::have_routes]} {
    stop inputs "$database holds no global routes"
  }
  estimate_parasitics -$estimate

  set slacks [endpoint_slacks]
  if {[dict size $slacks] < $endpoint_count} {
    stop inputs "only [dict size $slacks] $clock_group setup endpoints"
  }
  set out [open $endpoints_file w]
  dict for {name slack} $slacks {
    puts $out [format "%s\t%.4f" $name $slack]
  }
  close $out
  puts "[dict size $slacks] $clock_group setup endpoints written to $endpoints_file"
  exit 0
}

# extracted side
if {![file isfile $endpoints_file]} {
  stop inputs "no estimated endpoints ($endpoints_file)"
}
set estimated {}
set checked {}
set in [open $endpoints_file]
while {[gets $in line] >= 0} {
  if {![regexp {^(\S+)\t(-?[0-9]+\.[0-9]+)$} $line -> name slack]} {
    stop inputs "unparsed line in $endpoints_file: $line"
  }
  if {[dict exists $estimated $name]} {
    stop inputs "$name twice in $endpoints_file"
  }
  dict set estimated $name $slack
  if {[llength $checked] < $endpoint_count} {
    lappend checked $name
  }
}
close $in
if {[llength $checked] < $endpoint_count} {
  stop inputs "[llength $checked] estimated endpoints, not $endpoint_count"
}

# The SPEF's capacitance unit is scaled first when it holds the raw extraction.
set spef [input_file SPEF]
set scale [expr {[info exists ::env(SPEF_SCALE)] && $::env(SPEF_SCALE) ne "" ? $::env(SPEF_SCALE) : 1.0}]
if {$scale != 1.0} {
  source [file join $root flow eco_spef.tcl]
  set scaled [file join $work routed_$corner.spef]
  eco_scale_spef $spef $scaled $scale
  set spef $scaled
}
read_spef $spef
puts "parasitics $spef (capacitance scaled by $scale)"
load_constraints
set extracted [endpoint_slacks]

# comparison
proc compare {names} {
  set found 0
  set within 0
  set sum 0.0
  set largest 0.0
  set absent {}
  foreach name $names {
    if {![dict exists $::estimated $name] || ![dict exists $::extracted $name]} {
      lappend absent $name
      continue
    }
    set difference [expr {[dict get $::estimated $name] - [dict get $::extracted $name]}]
    incr found
    if {abs($difference) <= $::window} {
      incr within
    }
    set sum [expr {$sum + $difference}]
    if {abs($difference) > abs($largest)} {
      set largest $difference
    }
  }
  return [list found $found within $within mean [expr {$found ? $sum / $found : 0.0}] largest $largest absent $absent]
}

set table [open [file join $work correlation.txt] w]
set header [format "%-60s %10s %10s %10s" endpoint estimated extracted difference]
puts $header
puts $table $header
foreach name $checked {
  if {[dict exists $extracted $name]} {
    set other [dict get $extracted $name]
    set line [format "%-60s %10.3f %10.3f %+10.3f" $name [dict get $estimated $name] $other \
      [expr {[dict get $estimated $name] - $other}]]
  } else {
    set line [format "%-60s %10.3f %10s %10s" $name [dict get $estimated $name] absent -]
  }
  puts $line
  puts $table $line
}
close $table

set summary [compare $checked]
puts [format "summary: %d of %d within %.1f ns, mean difference %+.3f ns, largest %+.3f ns (estimated less extracted)" \
  [dict get $summary within] $endpoint_count $window [dict get $summary mean] [dict get $summary largest]]

# The worst endpoints of the extraction are shown too, since an estimate that is optimistic there
# leaves them out of its own worst list. They are not judged.
set worst_extracted [lrange [dict keys $extracted] 0 [expr {$endpoint_count - 1}]]
set reverse [compare $worst_extracted]
puts [format "worst %d extracted endpoints: %d within %.1f ns, mean difference %+.3f ns, largest %+.3f ns, %d absent" \
  $endpoint_count [dict get $reverse within] $window [dict get $reverse mean] [dict get $reverse largest] \
  [llength [dict get $reverse absent]]]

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

set absent [dict get $summary absent]
result endpoints [expr {[llength $absent] == 0}] \
  "[dict get $summary found] of $endpoint_count found on the routed side[expr {[llength $absent] ? ", absent [lindex $absent 0]" : ""}]"
result window [expr {[llength $absent] == 0 && [dict get $summary within] == $endpoint_count}] \
  "[dict get $summary within] of $endpoint_count within $window ns"
result bias [expr {[llength $absent] == 0 && [dict get $summary mean] <= 0}] \
  [format "mean difference %+.3f ns" [dict get $summary mean]]
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
