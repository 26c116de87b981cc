# macro interface wires
# Distances from each interface flop to its macro pin, and the pins that break a slew or
# capacitance limit with the placement's estimated wires.
source [file join $::env(PROJECT_FLOW) interface.tcl]
set block [ord::get_db_block]

sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violators [sta::redirect_string_end]
set over_slew {}
set over_cap {}
set section ""
foreach line [split $violators "\n"] {
  if {[string match "max slew*" $line]} {
    set section slew
  } elseif {[string match "max capacitance*" $line]} {
    set section cap
  } elseif {[regexp {^(\S+)\s.*VIOLATED} $line -> pin]} {
    if {$section eq "slew"} {
      dict set over_slew $pin 1
    } elseif {$section eq "cap"} {
      dict set over_cap $pin 1
    }
  }
}

set out [open $::env(REPORTS_DIR)/interface.txt w]
puts $out [format "%-14s %6s %8s %8s %12s %10s %10s" macro flops mean_um max_um worst_slew_ns slew_over cap_over]
foreach {wrapper master edge orient} $::block::macros {
  set pairs [macro_interface $block $wrapper]
  set total 0.0
  set longest 0.0
  set worst 0.0
  set slew_count 0
  set cap_count 0
  foreach pair $pairs {
    lassign $pair flop iterm
    lassign [inst_box $flop] fx0 fy0 fx1 fy1
    lassign [box_of [$iterm getBBox]] px0 py0 px1 py1
    set distance [expr {abs(($fx0 + $fx1 - $px0 - $px1) / 2.0) + abs(($fy0 + $fy1 - $py0 - $py1) / 2.0)}]
    set total [expr {$total + $distance}]
    set longest [expr {max($longest, $distance)}]
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [get_pins $pin_name] slew_max])}]
      incr slew_count [dict exists $over_slew $pin_name]
    } else {
      incr cap_count [dict exists $over_cap $pin_name]
    }
  }
  set flops [llength [lsort -unique [lmap pair $pairs {[lindex $pair 0] getName}]]]
  puts $out [format "%-14s %6d %8.1f %8.1f %12.3f %10d %10d" $wrapper $flops [expr {$total / max(1, [llength $pairs])}] \
    $longest $worst $slew_count $cap_count]
}
close $out
puts [exec cat $::env(REPORTS_DIR)/interface.txt]
