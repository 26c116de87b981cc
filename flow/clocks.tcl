source /opt/signoff/sdc.tcl

# clock sinks
# {clock {pin {late early}}}: the rising-edge arrival at each register and macro clock pin, in ns,
# at one corner, late and early as derated.
proc clock_sinks {corner} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {max min} {
      dict for {key time} [::clock_arrival::edges $vertex rise $side] {
        lassign $key clock at_corner
        if {$at_corner eq $corner} {
          dict set times $clock $side [expr {$time * 1e9}]
        }
      }
    }
    dict for {clock sides} $times {
      if {[dict exists $sides max] && [dict exists $sides min]} {
        dict set found $clock $pin [list [dict get $sides max] [dict get $sides min]]
      }
    }
  }
  return $found
}

proc is_macro_pin {pin} {
  return [expr {[[[$pin instance] cell] name] in [::clock_arrival::macros]}]
}

# {count mean_late max_late min_early} over some sinks
proc arrival_figures {sinks} {
  set count 0
  set total 0.0
  set latest ""
  set earliest ""
  dict for {pin times} $sinks {
    lassign $times late early
    incr count
    set total [expr {$total + $late}]
    set latest [expr {$latest eq "" ? $late : max($latest, $late)}]
    set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
  }
  if {!$count} {
    return {0 0 0 0}
  }
  return [list $count [expr {$total / $count}] $latest $earliest]
}

# insertion and skew by group, with the macros' pins apart
proc report_clock_trees {corner file} {
  set sinks [clock_sinks $corner]
  set out [open $file w]
  puts $out "corner $corner, rising edges, derated; skew is the latest late arrival less the earliest early one"
  puts $out [format "%-24s %7s %10s %10s %10s %10s" group sinks mean_ns insert_ns early_ns skew_ns]
  set groups [list core+axi {core_clk axi_clk} core_clk core_clk axi_clk axi_clk rx_clk rx_clk tx_clk tx_clk]
  foreach {name clocks} $groups {
    foreach kind {all registers macros} {
      set chosen {}
      foreach clock $clocks {
        if {![dict exists $sinks $clock]} {
          continue
        }
        dict for {pin times} [dict get $sinks $clock] {
          set macro [is_macro_pin $pin]
          if {$kind eq "all" || ($kind eq "macros") == $macro} {
            dict set chosen $pin $times
          }
        }
      }
      lassign [arrival_figures $chosen] count mean latest earliest
      if {$count} {
        puts $out [format "%-24s %7d %10.3f %10.3f %10.3f %10.3f" "$name $kind" $count $mean $latest $earliest \
          [expr {$latest - $earliest}]]
      }
    }
  }
  close $out
  puts [exec cat $file]
}
