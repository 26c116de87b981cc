# Clock tree bound of the stages that add clock delay to a register
# Requirements, Clocks: the core tree's skew is 0.6 ns or less, between core and axi too, and the
# rx and tx trees' 0.5 ns. The own clock-tree check (scripts/check_clock_tree.tcl) measures each on
# the final layout as the spread of the late arrivals, at the slow corner, of the active clock edge
# at every clock pin of a register or macro of the group's clocks, with spare flops whose clock is
# tied and clock gates left out. The repair stage's useful-skew buffers (flow/eco.tcl, in every
# round and in the trim round) and the clock leaf stage (flow/leaf.tcl) add clock delay to single
# registers, so each reads the same arrivals in its own session and keeps every such register under
# its group's ceiling: the group's earliest arrival plus its limit, less a guard. A stage reads its
# own extraction at the slow corner with 12% more capacitance, and on the layout of commit 5fc4d5b
# that read the core skew at 0.681 ns where the own check read 0.666 ns, between the same two
# registers, from the final layout's extraction. The guard of 0.01 ns is for what else differs
# between the two extractions. The procedures need a session with the slow scene loaded and
# propagated clocks.

proc skew_setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

# groups, their clocks and skew limits in ns, as the own check has them, and the guard in ns
set ::skew_trees {
  core {clocks {core_clk axi_clk} limit 0.6}
  rx   {clocks {rx_clk}           limit 0.5}
  tx   {clocks {tx_clk}           limit 0.5}
}
set ::skew_guard [skew_setting SKEW_GUARD 0.01]

proc skew_group_of {clock} {
  dict for {group settings} $::skew_trees {
    if {$clock in [dict get $settings clocks]} {
      return $group
    }
  }
  return ""
}

# Late arrival of the active edge at each tree sink, read at one scene, as a dict from the group to
# a dict from the clock pin's full name to the arrival in ns.
proc skew_arrivals {scene} {
  set block [ord::get_db_block]
  set arrivals [dict create]
  sta::worst_slack_cmd max
  foreach pin [all_registers -clock_pins] {
    set inst [$pin instance]
    set name [get_full_name $inst]
    # a spare flop whose clock pin is tied is no sink
    if {[string match spare_* $name]} {
      set db_inst [$block findInst $name]
      set net [[$db_inst findITerm [get_property $pin lib_pin_name]] getNet]
      if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"
          && [string match sg13g2_tie* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
        continue
      }
    }
    # a register that drives a clock is a clock gate, which drives the tree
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
      continue
    }
    set paths [$vertex path_iterator $active max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) [v^]max (\S+) ([v^]) \(clock prop\)} [$path tag] -> path_scene clock mark]} {
        continue
      }
      set group [skew_group_of $clock]
      if {$path_scene ne $scene || $group eq ""} {
        continue
      }
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set latency [expr {([$path arrival] - [[sta::find_clock $clock] time $source_edge]) * 1e9}]
      set pin_name [get_full_name $pin]
      if {![dict exists $arrivals $group $pin_name] || $latency > [dict get $arrivals $group $pin_name]} {
        dict set arrivals $group $pin_name $latency
      }
    }
    $paths finish
  }
  foreach group [dict keys $::skew_trees] {
    if {![dict exists $arrivals $group]} {
      error "skew: no sink of the $group tree has an arrival at $scene"
    }
  }
  return $arrivals
}

# {earliest pin latest pin} of one group's arrivals
proc skew_extremes {arrivals group} {
  set first ""
  set last ""
  dict for {pin arrival} [dict get $arrivals $group] {
    if {$first eq "" || $arrival < [dict get $arrivals $group $first]} {
      set first $pin
    }
    if {$last eq "" || $arrival > [dict get $arrivals $group $last]} {
      set last $pin
    }
  }
  return [list [dict get $arrivals $group $first] $first [dict get $arrivals $group $last] $last]
}

# a dict from each group to the latest arrival that its sinks may have, in ns: the earliest plus
# the limit, less the guard
proc skew_ceilings {arrivals} {
  set ceilings [dict create]
  dict for {group settings} $::skew_trees {
    lassign [skew_extremes $arrivals $group] earliest
    dict set ceilings $group [expr {$earliest + [dict get $settings limit] - $::skew_guard}]
  }
  return $ceilings
}

# the group and arrival of a clock pin, or {} if it is no sink
proc skew_sink {arrivals pin_name} {
  dict for {group pins} $arrivals {
    if {[dict exists $pins $pin_name]} {
      return [list $group [dict get $pins $pin_name]]
    }
  }
  return {}
}

# the groups whose skew is over their limit less the guard
proc skew_over {arrivals} {
  set over {}
  dict for {group settings} $::skew_trees {
    lassign [skew_extremes $arrivals $group] earliest first latest last
    if {$latest - $earliest > [dict get $settings limit] - $::skew_guard} {
      lappend over $group
    }
  }
  return $over
}

# one line on each tree
proc skew_summary {arrivals} {
  set parts {}
  dict for {group settings} $::skew_trees {
    lassign [skew_extremes $arrivals $group] earliest first latest last
    lappend parts [format "%s tree skew %.3f ns (limit %.3f): earliest %.3f ns at %s, latest %.3f ns at %s" \
      $group [expr {$latest - $earliest}] [dict get $settings limit] $earliest $first $latest $last]
  }
  return [join $parts "; "]
}

# late arrival at a pin of a clock's rising edge at one scene, in ns, for the clocks of a group
proc skew_pin_arrival {pin scene group} {
  set clocks [dict get $::skew_trees $group clocks]
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) [v^]max (\S+) \^ \(clock prop\)} [$path tag] -> path_scene clock]} {
      continue
    }
    if {$path_scene ne $scene || $clock ni $clocks} {
      continue
    }
    set latency [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
    if {$latest eq "" || $latency > $latest} {
      set latest $latency
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "skew: no arrival of the $group tree at [get_full_name $pin] at $scene"
  }
  return $latest
}

# The skew buffers of the repair stage (flow/eco.tcl) to take out so that every register is under
# its tree's ceiling again: for each register over it, the buffers that clock it, the nearest first,
# until the arrival at the input of the last one, which its clock pin then sees, is under the
# ceiling. Planned on the timing before any is taken out; returns {names, clock pins over}.
proc skew_plan_out {block arrivals ceilings label} {
  set names {}
  set over 0
  dict for {group pins} $arrivals {
    set ceiling [dict get $ceilings $group]
    dict for {pin_name arrival} $pins {
      if {$arrival <= $ceiling} {
        continue
      }
      incr over
      regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
      if {$inst eq "NULL"} {
        error "$label: no instance $inst_name in the database"
      }
      set net [[$inst findITerm $term_name] getNet]
      set seen $arrival
      while {$seen > $ceiling} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match *eco_skew_buf_* [[$driver getInst] getName]]} {
          break
        }
        set buffer [$driver getInst]
        set seen [skew_pin_arrival [get_pins [$buffer getName]/A] slow $group]
        if {[lsearch -exact $names [$buffer getName]] < 0} {
          lappend names [$buffer getName]
        }
        puts [format "%s: skew buffer %s out: %s at %.3f ns is over the %s tree's ceiling %.3f ns, its input at %.3f ns" \
          $label [$buffer getName] $pin_name $arrival $group $ceiling $seen]
        set net [[$buffer findITerm A] getNet]
      }
      if {$seen > $ceiling} {
        puts [format "%s: %s at %.3f ns stays over the %s tree's ceiling %.3f ns: no skew buffer of the repair stage is left above it" \
          $label $pin_name $seen $group $ceiling]
      }
    }
  }
  return [list $names $over]
}

# Takes the named buffers out: each one's loads go to the net that fed it. Returns the names of the
# nets that took over loads, which need new wires.
proc skew_take_out {block names} {
  set fed [dict create]
  foreach name $names {
    set buffer [$block findInst $name]
    set net [[$buffer findITerm X] getNet]
    set feed [[$buffer findITerm A] getNet]
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $feed
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    dict set fed [$feed getName] 1
  }
  return [dict keys $fed]
}
