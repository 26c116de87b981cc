source [file join $::env(PROJECT_FLOW) lib.tcl]
source [file join $::env(PROJECT_FLOW) clocks.tcl]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# register clock pins by port, with a test on the gated branch
proc behind_gate {net} {
  while {$net ne "NULL"} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      return 0
    }
    set driver [$output getInst]
    if {[string match sg13g2_slgcp* [[$driver getMaster] getName]]} {
      return 1
    }
    if {![is_buffer $driver]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# branch: all, gated or ungated
proc register_clock_pins {block port {branch all}} {
  set pins {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {[clock_root $clock] ne $port} {
      continue
    }
    if {$branch ne "all" && [behind_gate [$clock getNet]] != ($branch eq "gated")} {
      continue
    }
    lappend pins [get_pins "[$inst getName]/CLK"]
  }
  return $pins
}

proc late_arrival {pin} {
  set latest 0.0
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    if {[lindex $key 1] eq "slow"} {
      set latest [expr {max($latest, $time * 1e9)}]
    }
  }
  return $latest
}

proc mean_late {pins} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [late_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# A chain of delay buffers goes in ahead of a load pin of the tree until the sinks behind it
# reach the mean of the reference sinks. The first round uses the nominal stage delay and stops
# one stage short, and later rounds use the measured one. The chain stands in a row from the given
# place, so that legalizing it moves it little. The offset moves the target off the reference mean.
proc delay_branch {load_pin pins reference location prefix {offset 0.0}} {
  set before [mean_late $pins]
  set mean $before
  set target [expr {[mean_late $reference] + $offset}]
  set stage $::env(CLOCK_DELAY_STAGE)
  set stages 0
  lassign $location x y
  while {$stages < 60} {
    set count [expr {int(round(($target - $mean) / $stage))}]
    if {$stages == 0 && $count > 2} {
      incr count -1
    }
    if {$count <= 0} {
      break
    }
    for {set i 0} {$i < $count} {incr i} {
      # insert_buffer puts the buffer in the load's module and numbers its name.
      set buffer [insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins [get_pins $load_pin] \
        -location [list [expr {$x + 10.0 * $stages}] $y] -buffer_name $prefix -net_name "${prefix}_net"]
      set load_pin "[get_full_name $buffer]/A"
      incr stages
    }
    detailed_placement
    set mean [mean_late $pins]
    set target [expr {[mean_late $reference] + $offset}]
    set stage [expr {max(0.02, ($mean - $before) / $stages)}]
  }
  puts "$prefix: $stages stages of [format %.3f $stage] ns, mean late arrival [format %.3f $before] to [format %.3f $mean] ns (target [format %.3f $target])"
}

# Repeaters go in front of every load of a clock net that lies further than one and a half
# pitches from the driver, on the straight line between the two.
proc repeat_far_loads {net pitch} {
  lassign [inst_box [[$net getFirstOutput] getInst]] dx dy
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [inst_box [$iterm getInst]] lx ly
    set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
    if {$distance > 1.5 * $pitch} {
      lappend far [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $lx $ly $distance]
    }
  }
  foreach entry $far {
    lassign $entry load_pin lx ly distance
    set count [expr {int($distance / $pitch)}]
    for {set step $count} {$step > 0} {incr step -1} {
      set fraction [expr {double($step) / ($count + 1)}]
      set location [list [expr {$dx + $fraction * ($lx - $dx)}] [expr {$dy + $fraction * ($ly - $dy)}]]
      set buffer [insert_buffer -buffer_cell $::env(GATE_BUFFER_CELL) -load_pins [get_pins $load_pin] \
        -location $location -buffer_name clock_repeater -net_name clock_repeater_net]
      set load_pin "[get_full_name $buffer]/A"
    }
  }
  return [llength $far]
}

# Latency balancing in the tree builder delays the ungated branch against the gate's output
# before that output is buffered, so its delay buffers come out and the branch is balanced below.
set balancers {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    lappend balancers [$inst getName]
  }
}
# remove_buffers with no names strips every buffer, the tree too.
if {[llength $balancers]} {
  remove_buffers {*}$balancers
}
puts "removed [llength $balancers] delay buffers of the tree builder"

set gate ""
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    set gate $inst
  }
}

# buffers ahead of the gate
# The tree builder gives the gate's clock pin a tree of its own, two buffers deep, which only
# adds to the insertion delay, so the port drives the gate directly.
set ahead {}
set net [[$gate findITerm CLK] getNet]
while {[set output [$net getFirstOutput]] ne "NULL" && [is_buffer [$output getInst]]} {
  lappend ahead [[$output getInst] getName]
  set net [[[$output getInst] findITerm A] getNet]
}
if {[llength $ahead]} {
  remove_buffers {*}$ahead
}
puts "removed [llength $ahead] buffers between the port and the root gate"

# root gate output
# The gate can't drive the trunk of the gated tree, whose first buffer the tree builder puts at
# the middle of the sinks, about 800 um away, so a strong buffer takes over beside the gate and
# repeaters carry the trunk.
lassign [inst_box $gate] gate_x0 gate_y0 gate_x1
set gate_location [list $gate_x1 $gate_y0]
set gate_buffer [insert_buffer -buffer_cell $::env(GATE_BUFFER_CELL) -net [[[$gate findITerm GCLK] getNet] getName] \
  -location $gate_location -buffer_name root_gate_buffer -net_name root_gate_clock]
set repeater_pitch $::env(CTS_BUF_DISTANCE)
set trunk [[[$block findInst [get_full_name $gate_buffer]] findITerm X] getNet]
puts "[repeat_far_loads $trunk $repeater_pitch] loads of the gated trunk got repeaters"

# long wires of the ungated tree
# The ungated registers lie in a few distant groups, and the tree builder joins them with buffers
# that drive leaves up to a millimetre apart, so those leaves come late.
set ungated_nets {}
foreach net [$block getNets] {
  set output [$net getFirstOutput]
  if {$output eq "NULL"} {
    continue
  }
  set driver [$output getInst]
  if {[string match clkbuf_* [$driver getName]] && ![behind_gate $net] && [clock_root $output] eq "core_clk"} {
    lappend ungated_nets $net
  }
}
set repeated 0
foreach net $ungated_nets {
  incr repeated [repeat_far_loads $net $repeater_pitch]
}
puts "$repeated loads of the ungated tree got repeaters"

# clock nets over the fanout limit
# Where the upper levels of a small tree are shorter than the buffer distance, the tree builder
# leaves their buffers out, and one buffer then drives up to 16 others. The loads of such a net
# are split by position into groups of at most 8, each behind a buffer of its own, so that every
# load gains the same stage.
set fanout_limit 8
set wide_nets {}
foreach net [$block getNets] {
  set output [$net getFirstOutput]
  if {$output eq "NULL" || ![string match clkbuf_* [[$output getInst] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [inst_box [$iterm getInst]] x y
      lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
    }
  }
  if {[llength $loads] > $fanout_limit} {
    lappend wide_nets [list [$net getName] $loads]
  }
}
foreach wide $wide_nets {
  lassign $wide name loads
  set loads [lsort -real -index 1 $loads]
  set groups [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * [llength $loads] / $groups}] [expr {($group + 1) * [llength $loads] / $groups - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    insert_buffer -buffer_cell $::env(GATE_BUFFER_CELL) -load_pins [get_pins [lmap member $members {lindex $member 0}]] \
      -location [list $x $y] -buffer_name clock_split -net_name clock_split_net
  }
  puts "$name: [llength $loads] loads split behind $groups buffers"
}

# ungated leaves padded to the latest
# Even with repeaters, the ungated leaves far from the tree's branch points come several tenths
# of a nanosecond after the near ones, so delay buffers bring the early registers to the latest.
# The delay goes in front of each net's register pins and not in front of its driver, because a
# buffer that drives registers and further buffers would delay the registers below twice.
set leaf_times {}
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach net [$block getNets] {
  set output [$net getFirstOutput]
  if {$output eq "NULL" || ![is_buffer [$output getInst]] || [behind_gate $net] || [clock_root $output] ne "core_clk"} {
    continue
  }
  set registers {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [is_scan_flop [$iterm getInst]]} {
      lappend registers "[[$iterm getInst] getName]/CLK"
    }
  }
  if {[llength $registers]} {
    set time [tcl::mathfunc::max {*}[lmap pin $registers {late_arrival [get_pins $pin]}]]
    lappend leaf_times [list [$output getInst] $registers $time]
  }
}
set latest [tcl::mathfunc::max {*}[lmap entry $leaf_times {lindex $entry 2}]]
set pads 0
foreach entry $leaf_times {
  lassign $entry leaf registers time
  set count [expr {int(round(($latest - $time) / $::env(CLOCK_DELAY_STAGE)))}]
  lassign [inst_box $leaf] lx ly
  # get_pins misses escaped names given as one list, so each is looked up alone.
  set load_pins {}
  foreach pin $registers {
    lappend load_pins {*}[get_pins $pin]
  }
  for {set i 0} {$i < $count} {incr i} {
    set buffer [insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins $load_pins \
      -location [list [expr {$lx - 10.0 * ($i + 1)}] $ly] -buffer_name leaf_pad -net_name leaf_pad_net]
    set load_pins [get_pins "[get_full_name $buffer]/A"]
    incr pads
  }
}
detailed_placement
puts "[llength $leaf_times] ungated leaves from [format %.3f [tcl::mathfunc::min {*}[lmap entry $leaf_times {lindex $entry 2}]]] to [format %.3f $latest] ns, $pads pad buffers"

# ungated branch against the gated one
# The branch point is the last net that the gate's clock and an ungated register share, and the
# delay goes ahead of the ungated side's load on it.
set gated [register_clock_pins $block core_clk gated]
set ungated [register_clock_pins $block core_clk ungated]
set shared {}
set net [[$gate findITerm CLK] getNet]
while {$net ne "NULL"} {
  lappend shared [$net getName]
  set output [$net getFirstOutput]
  if {$output eq "NULL"} {
    break
  }
  set net [[[$output getInst] findITerm A] getNet]
}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && [clock_root [$inst findITerm CLK]] eq "core_clk" && ![behind_gate [[$inst findITerm CLK] getNet]]} {
    set below [$inst findITerm CLK]
    break
  }
}
set net [$below getNet]
while {[$net getName] ni $shared} {
  set below [[[$net getFirstOutput] getInst] findITerm A]
  set net [$below getNet]
}
delay_branch "[[$below getInst] getName]/A" $ungated $gated $gate_location core_ungated_delay

set core_pins [concat $gated $ungated]
set core_mean [mean_late $core_pins]
puts "core registers: [llength $core_pins], mean late arrival [format %.3f $core_mean] ns"

# macros on the register tree
# Each macro clock pin joins the leaf of the gated tree near it whose registers are clocked
# closest to the core mean, among leaves with room under the fanout limit of 8.
set leaves {}
foreach net [$block getNets] {
  set output [$net getFirstOutput]
  if {$output eq "NULL" || ![is_buffer [$output getInst]]} {
    continue
  }
  set sinks 0
  set register ""
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} {
      continue
    }
    incr sinks
    set inst [$iterm getInst]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      set register $inst
    } elseif {![string match clkload* [$inst getName]]} {
      set register ""
      break
    }
  }
  if {$register ne "" && $sinks < 8 && [behind_gate $net]} {
    lassign [inst_box [$output getInst]] x0 y0 x1 y1
    lappend leaves [list $net $sinks [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $register]
  }
}
puts "[llength $leaves] gated leaves with room"

set reach 250.0
foreach entry $::macro_clocks {
  lassign $entry name pin_name
  set iterm [[$block findInst $name] findITerm $pin_name]
  lassign [box_of [$iterm getBBox]] px0 py0 px1 py1
  set best ""
  set best_score 0
  foreach leaf $leaves {
    lassign $leaf net sinks lx ly register
    set distance [expr {abs($lx - ($px0 + $px1) / 2) + abs($ly - ($py0 + $py1) / 2)}]
    if {$sinks >= 8 || $distance > $reach} {
      continue
    }
    set arrival [late_arrival [get_pins "[$register getName]/CLK"]]
    set score [expr {abs($arrival - $core_mean) + 0.001 * $distance}]
    if {$best eq "" || $score < $best_score} {
      set best $leaf
      set best_score $score
    }
  }
  if {$best eq ""} {
    error "no gated leaf with room within $reach um of $name/$pin_name"
  }
  $iterm connect [lindex $best 0]
  lset leaves [lsearch -exact $leaves $best] 1 [expr {[lindex $best 1] + 1}]
  puts "$name/$pin_name on [[lindex $best 0] getName]"
}

# axi root
# The AXI tree is shallower than the core tree, and buffers at its root bring its mean arrival
# to the core's, which the skew limit between the two needs. The chain aims AXI_ROOT_OFFSET
# before the core mean, because the placement estimate puts the core tree's long wires later
# than they come out when routed, while the chain has almost no wire.
set axi_pins [register_clock_pins $block axi_clk]
set axi_root [lindex [[[$block findBTerm axi_clk] getNet] getITerms] 0]
lassign [box_of [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]] axi_x
set axi_location [list $axi_x [expr {[lindex [core_box $block] 1] + 5.0}]]
delay_branch "[[$axi_root getInst] getName]/[[$axi_root getMTerm] getName]" $axi_pins $core_pins $axi_location axi_root_delay \
  -$::env(AXI_ROOT_OFFSET)
detailed_placement

# constraints against the built tree
# The port budgets count from the tree's mean arrival, so the constraints are read again now
# that the tree exists, and the repair runs on them.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_trees slow $::env(REPORTS_DIR)/clock_trees_built.txt

# repair
# The hold repair is held to the fanout limit of the tree.
set_max_fanout $fanout_limit [current_design]
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_clock_trees slow $::env(REPORTS_DIR)/clock_trees.txt
report_clock_trees fast $::env(REPORTS_DIR)/clock_trees_fast.txt
