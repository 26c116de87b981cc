# Electrical margin
# OpenSTA lists pins by slack and not by their share of the limit, so each listing is read down to
# the slack that the share leaves on the largest limit in the loaded Liberty files. A listing that
# stops short of that slack is read again, longer.
proc electrical_largest_limit {attribute} {
  set largest 0.0
  foreach lib [get_libs *] {
    set handle [open [get_property $lib filename]]
    foreach line [split [read $handle] \n] {
      if {[regexp "^\\s*(default_)?${attribute}\\s*:\\s*(\[0-9.eE+-\]+)" $line -> default value] && $value > $largest} {
        set largest $value
      }
    }
    close $handle
  }
  if {$largest <= 0.0} {
    error "electrical: no $attribute in the loaded Liberty files"
  }
  return $largest
}

proc electrical_listing {option count file} {
  report_check_types $option -max_count $count -digits 5 > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> pin limit value slack]} {
      lappend pins [list $pin $limit $value $slack]
    } elseif {[regexp {\((MET|VIOLATED)\)} $line]} {
      error "electrical: unread line in the $option listing: $line"
    }
  }
  return $pins
}

# Writes every pin over the fraction of its limit to the file and returns their count, fanout
# over the limit included.
proc electrical_margin {fraction file} {
  set out [open $file w]
  set over 0
  set scratch $file.listing
  foreach {name option attribute} {slew -max_slew max_transition capacitance -max_capacitance max_capacitance} {
    set bound [expr {(1.0 - $fraction) * [electrical_largest_limit $attribute]}]
    set count 2000
    while {1} {
      set pins [electrical_listing $option $count $scratch]
      if {[llength $pins] < $count || [lindex $pins end 3] >= $bound} {
        break
      }
      set count [expr {$count * 4}]
      if {$count > 512000} {
        error "electrical: the $name listing still ends below a slack of $bound at $count pins"
      }
    }
    set worst_pin ""
    set worst 0.0
    foreach entry $pins {
      lassign $entry pin limit value slack
      if {$limit <= 0.0} {
        continue
      }
      set share [expr {$value / $limit}]
      if {$share > $worst} {
        set worst $share
        set worst_pin $pin
      }
      if {$share > $fraction} {
        puts $out [format "%-12s %-60s %10.5f %10.5f %6.1f%%" $name $pin $limit $value [expr {100.0 * $share}]]
        incr over
      }
    }
    puts $out [format "worst %s share %.1f%% at %s, %d pins read" $name [expr {100.0 * $worst}] $worst_pin [llength $pins]]
  }
  report_check_types -max_fanout -violators -digits 0 > $scratch
  set handle [open $scratch]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+(\d+)\s+(\d+)\s+(-?\d+)?\s*\(VIOLATED\)\s*$} $line -> pin limit value slack]} {
      puts $out [format "%-12s %-60s %10d %10d" fanout $pin $limit $value]
      incr over
    } elseif {[regexp {VIOLATED} $line]} {
      close $handle
      error "electrical: unread line in the fanout listing: $line"
    }
  }
  close $handle
  file delete $scratch
  puts $out "$over pins over [format %.0f [expr {100.0 * $fraction}]]% of a slew or capacitance limit or over the fanout limit"
  close $out
  return $over
}
