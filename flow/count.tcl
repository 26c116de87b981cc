# cells by unit
# A unit is the first level of the hierarchy, read from the instance names. Buffers and ties are
# counted apart, and the macros are left out.
read_db $::env(DATABASE)
set block [ord::get_db_block]

set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  set name [$inst getName]
  set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "top"}]
  set cell [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict incr units $unit
  foreach {kind pattern} {flops *_*df* buffers *_buf_* ties *_tie*} {
    if {![dict exists $units $unit,$kind]} {
      dict set units $unit,$kind 0
    }
    if {[string match $pattern $cell]} {
      dict incr units $unit,$kind
    }
  }
  if {![dict exists $units $unit,area]} {
    dict set units $unit,area 0.0
  }
  dict set units $unit,area [expr {[dict get $units $unit,area] + $area}]
}

set names [lsort [lsearch -all -inline -not [dict keys $units] *,*]]
set report [open $::env(REPORT) w]
set total {cells 0 flops 0 buffers 0 ties 0 area 0.0}
puts $report [format "%-16s %8s %8s %8s %6s %12s" unit cells flops buffers ties area_um2]
foreach unit $names {
  set cells [dict get $units $unit]
  set row [list $cells [dict get $units $unit,flops] [dict get $units $unit,buffers] [dict get $units $unit,ties] [dict get $units $unit,area]]
  puts $report [format "%-16s %8d %8d %8d %6d %12.0f" $unit {*}$row]
  foreach key {cells flops buffers ties area} value $row {
    dict set total $key [expr {[dict get $total $key] + $value}]
  }
}
puts $report [format "%-16s %8d %8d %8d %6d %12.0f" total {*}[dict values $total]]
close $report
puts [exec cat $::env(REPORT)]
