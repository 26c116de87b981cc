# scan chains
# execute_dft_plan mixes clocks in one chain and adds no lockup latch, so the chains are stitched
# here, by clock domain and by location, after the placement without pins. The pin placer then
# puts each scan port beside the end of its chain.
source [file join $::env(PROJECT_FLOW) block.tcl]
source [file join $::env(PROJECT_FLOW) lib.tcl]

set block [ord::get_db_block]

# flops by clock domain
set domains {}
set flops 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  lassign [inst_box $inst] x0 y0 x1 y1
  dict lappend domains $root [list $inst [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  incr flops
}
dict for {root members} $domains {
  puts "scan: [llength $members] flops on $root"
}

# chain table against the ports
set ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
set chains 0
dict for {clock count} $block::scan_chains {
  if {![dict exists $domains $clock]} {
    error "scan: the chain table names $clock, which clocks no flop"
  }
  incr chains $count
}
foreach root [dict keys $domains] {
  if {![dict exists $block::scan_chains $root]} {
    error "scan: flops on $root have no chains in the table"
  }
}
if {$chains > $ports} {
  error "scan: the table has $chains chains and the block $ports scan ports"
}

# ports start from the pin gap of the south row
set left [inst_box [table_macro $block u_dec_coef_b]]
set right [inst_box [table_macro $block u_up_table]]
set origin_x [expr {([lindex $left 2] + [lindex $right 0]) / 2.0}]
set origin_y [lindex [core_box $block] 1]

# Each domain is cut into wedges of equal count around the pin gap, one per chain. A chain runs
# out along one half of its wedge and back along the other, in bands across the wedge.
set band 40.0
set scan_enable [[$block findBTerm scan_en] getNet]
set buffer [[$block getDb] findMaster sg13g2_buf_2]
set index 0
dict for {clock count} $block::scan_chains {
  set members {}
  foreach member [dict get $domains $clock] {
    lassign $member inst x y
    set angle [expr {atan2($y - $origin_y, $x - $origin_x)}]
    set radius [expr {hypot($x - $origin_x, $y - $origin_y)}]
    lappend members [list $inst $angle $radius]
  }
  set members [lsort -real -index 1 $members]
  set total [llength $members]
  for {set wedge 0} {$wedge < $count} {incr wedge} {
    set first [expr {$wedge * $total / $count}]
    set last [expr {($wedge + 1) * $total / $count - 1}]
    set part [lrange $members $first $last]
    set half [expr {[llength $part] / 2}]
    set order {}
    foreach side [list [lrange $part 0 [expr {$half - 1}]] [lrange $part $half end]] direction {increasing decreasing} {
      set bands {}
      foreach member $side {
        dict lappend bands [expr {int([lindex $member 2] / $band)}] $member
      }
      set keys [lsort -integer -$direction [dict keys $bands]]
      set flip [expr {$direction eq "decreasing"}]
      foreach key $keys {
        set sorted [lsort -real -index 1 [dict get $bands $key]]
        if {$flip} {
          set sorted [lreverse $sorted]
        }
        lappend order {*}[lmap member $sorted {lindex $member 0}]
        set flip [expr {!$flip}]
      }
    }

    # A chain that ended on a synchronizer's first stage would give that stage a second load, and
    # one that ended on a flop without reset would leave scan_out unknown after reset in functional
    # mode. The last flop that is neither is moved to the end.
    for {set tail [expr {[llength $order] - 1}]} {$tail >= 0} {incr tail -1} {
      set inst [lindex $order $tail]
      if {![is_first_stage $inst] && [has_reset $inst]} {
        break
      }
    }
    if {$tail < 0} {
      error "scan: chain $index holds no flop with reset that may end it"
    }
    set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

    # stitch
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $order {
      [$inst findITerm SCE] connect $scan_enable
      [$inst findITerm SCD] connect $previous
      set output [$inst findITerm Q]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
    }

    # The tie cell that held the output low gives way to a buffer from the last flop.
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$index"]
    lassign [inst_box [lindex $order end]] x0 y0
    $driver setLocation [dbu $x0] [dbu $y0]
    $driver setPlacementStatus PLACED
    [$driver findITerm A] connect $previous
    [$driver findITerm X] connect $port_net
    puts "scan: chain $index on $clock, [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
    if {[llength $order] > $block::scan_length} {
      puts "scan: warning, chain $index is over the limit of $block::scan_length flops"
    }
    incr index
  }
}
puts "scan: $index chains over $flops flops, [expr {$ports - $index}] ports unused"

# Unused outputs stay tied low and unused inputs unread.
global_connect
