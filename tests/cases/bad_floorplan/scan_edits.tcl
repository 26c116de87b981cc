# chain edits of the bad case, made on the placed database in memory

# the input pin on a net that leads to a scan_out port
proc output_link {net port} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} {
      continue
    }
    set buffer [$iterm getInst]
    foreach output [$buffer getITerms] {
      if {[$output isOutputSignal] && $port in [lindex [scan_data_loads [$output getNet]] 1]} {
        return $iterm
      }
    }
  }
  error "no link from [$net getName] to $port"
}

proc output_net {inst} {
  return [[$inst findITerm Q] getNet]
}

# chain 1 hung behind chain 0, which then ends at scan_out[1]
set first [lindex [trace_chain $block 0] 0]
set second [lindex [trace_chain $block 1] 0]
set tail [output_net [lindex $first end]]
[output_link $tail "scan_out\[0\]"] disconnect
[[lindex $second 0] findITerm SCD] connect $tail

# a core flop and an AXI flop swap chains
set core [lindex [trace_chain $block 2] 0]
set axi [lindex [trace_chain $block 16] 0]
set position 100
lassign [lrange $core [expr {$position - 1}] [expr {$position + 1}]] core_before core_flop core_after
lassign [lrange $axi [expr {$position - 1}] [expr {$position + 1}]] axi_before axi_flop axi_after
[$axi_flop findITerm SCD] connect [output_net $core_before]
[$core_after findITerm SCD] connect [output_net $axi_flop]
[$core_flop findITerm SCD] connect [output_net $axi_before]
[$axi_after findITerm SCD] connect [output_net $core_flop]

proc move_to_end {block index position} {
  set chain [lindex [trace_chain $block $index] 0]
  set flop [lindex $chain $position]
  set before [expr {$position > 0 ? [output_net [lindex $chain [expr {$position - 1}]]] : [[$block findBTerm "scan_in\[$index\]"] getNet]}]
  [[lindex $chain [expr {$position + 1}]] findITerm SCD] connect $before
  set tail [output_net [lindex $chain end]]
  set link [output_link $tail "scan_out\[$index\]"]
  [$flop findITerm SCD] connect $tail
  $link connect [output_net $flop]
  return $flop
}

# the rx reset synchronizer's first stage moved to the end of the rx chain
set rx [lindex [trace_chain $block 18] 0]
set stage [move_to_end $block 18 [lsearch -glob [lmap inst $rx {$inst getName}] *u_rx_reset/stage1*]]

# a flop without reset moved to the end of the second AXI chain
set axi [lindex [trace_chain $block 17] 0]
set position [lsearch [lmap inst $axi {has_reset $inst}] 0]
if {$position < 0} {
  error "chain 17 holds no flop without reset"
}
set loose [move_to_end $block 17 $position]
puts "scan edits: chain 1 behind chain 0, flop 100 of chains 2 and 16 swapped, [$stage getName] at the end of chain 18, [$loose getName] at the end of chain 17"
