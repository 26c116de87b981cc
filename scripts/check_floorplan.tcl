set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow lib.tcl]

# targets
# the core fixed at RTL freeze, 53% of the frozen netlist with the macros
set frozen_core {2225.76 1485.54}
set target_aspect 1.5
set min_channel 40.0
set min_pin_gap 250.0
set max_chain_length 600
set related_clocks {core_clk axi_clk}
set edge_tolerance 0.01
# the widest well spacing of the kit's rules (NBL.c) that a macro edge can meet
set min_keepout 3.2
set macro_table {
  u_dly_even   RM_IHPSG13_2P_256x32_c2_bm_bist north R0
  u_dly_odd    RM_IHPSG13_2P_256x32_c2_bm_bist north R0
  u_dec_coef_a RM_IHPSG13_1P_256x32_c2_bm_bist south MX
  u_dec_coef_b RM_IHPSG13_1P_256x32_c2_bm_bist south MX
  u_up_table   RM_IHPSG13_1P_256x32_c2_bm_bist south MX
  u_int_coef_a RM_IHPSG13_1P_256x32_c2_bm_bist east  MX
  u_int_coef_b RM_IHPSG13_1P_256x32_c2_bm_bist east  R0
  u_down_table RM_IHPSG13_1P_256x32_c2_bm_bist west  {R0 MX}
}
set back_to_back {{u_int_coef_a u_int_coef_b}}
set pin_sides {
  west  {rx_clk adc_data* adc_valid frame_strobe}
  east  {tx_clk dac_data* dac_valid}
  south {s_axi_* core_clk axi_clk *_rst_n scan_en test_mode scan_in* scan_out*}
}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_pin_layer TopMetal1
set empty_layer TopMetal2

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

proc fmt {value} {
  return [format %.2f $value]
}

# inputs
# SETTINGS may name a folder whose block.tcl and floorplan.mk stand in for the flow's, OVERLAY
# a DEF fragment of components that moves macros of the placed database, and SCAN_EDITS a script
# that rewires its chains, all for the bad case.
foreach name {FLOORPLAN_DB PLACED_DB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL inputs: $name is not set or names no file"
    puts "0 passed, 1 failed"
    exit 1
  }
}
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : [file join $root flow]}]
puts "floorplan $::env(FLOORPLAN_DB)"
puts "placed $::env(PLACED_DB)"
puts "settings $settings"

# flow settings
source [file join $settings block.tcl]
set make_settings {}
set file [open [file join $settings floorplan.mk]]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set make_settings $key $value
  }
}
close $file

lassign $frozen_core frozen_width frozen_height
result settings/outline [expr {$block::core_width == $frozen_width && $block::core_height == $frozen_height}] \
  "the flow's core is $block::core_width x $block::core_height um (fixed at $frozen_width x $frozen_height)"
result settings/aspect [expr {abs($block::aspect - $target_aspect) < 1e-9}] \
  "the flow's core ratio is $block::aspect (target $target_aspect)"
result settings/channel [expr {$block::channel >= $min_channel}] \
  "the flow leaves channels of $block::channel um (at least $min_channel)"
result settings/halo [expr {$block::halo >= $min_keepout}] \
  "rows are cut $block::halo um around the macros (at least $min_keepout)"
result settings/pair_gap [expr {$block::pair_gap >= $min_keepout && $block::pair_gap <= 2 * $block::halo}] \
  "back-to-back macros stand $block::pair_gap um apart (at least $min_keepout, and no row between them)"
result settings/pin_gap [expr {$block::pin_gap >= $min_pin_gap}] \
  "the flow leaves a south pin gap of $block::pin_gap um (at least $min_pin_gap)"
set flow_table {}
foreach {wrapper master edge orient} $block::macros {
  lappend flow_table [list $wrapper $master $edge $orient]
}
set wrong {}
foreach {wrapper master edge orient} $macro_table {
  set entry [lsearch -inline -index 0 $flow_table $wrapper]
  if {$entry eq "" || [lindex $entry 1] ne $master || [lindex $entry 2] ne $edge || [lindex $entry 3] ni $orient} {
    lappend wrong $wrapper
  }
}
result settings/macros [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? "the flow's table differs from the plan for $wrong" : "the flow's macro table follows the plan"}]
set low [dict get $make_settings MIN_ROUTING_LAYER]
set high [dict get $make_settings MAX_ROUTING_LAYER]
result settings/routing_layers [expr {$low in $signal_layers && $high in $signal_layers}] \
  "signals route on $low to $high (allowed [lindex $signal_layers 0] to [lindex $signal_layers end])"

# utilization at the floorplan
read_db $::env(FLOORPLAN_DB)
set floorplan [ord::get_db_block]
lassign [core_box $floorplan] x0 y0 x1 y1
set core_width [expr {$x1 - $x0}]
set core_height [expr {$y1 - $y0}]
set used [expr {[cell_area $floorplan] + [macro_area $floorplan]}]
set utilization [expr {$used / ($core_width * $core_height)}]
set ok [expr {abs($core_width - $frozen_width) < 0.01 && abs($core_height - $frozen_height) < 0.01}]
result outline $ok "core [fmt $core_width] x [fmt $core_height] um (fixed at $frozen_width x $frozen_height), utilization [fmt [expr {100 * $utilization}]]% (53% at RTL freeze)"
set aspect [expr {$core_width / $core_height}]
result aspect [expr {abs($aspect - $target_aspect) <= 0.01 * $target_aspect}] "core ratio [format %.3f $aspect] (target $target_aspect)"

# grid reaches every macro
# The standard cells are not placed yet at the floorplan, so they are taken out of this copy.
foreach inst [$floorplan getInsts] {
  if {[[$inst getMaster] isCore]} {
    odb::dbInst_destroy $inst
  }
}
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net} message]}]
  result grid/$net $ok [expr {$ok ? "every macro supply pin reaches the straps" : $message}]
}

# placed database
set placed_db [odb::dbDatabase_create]
odb::read_db $placed_db $::env(PLACED_DB)
set block [[$placed_db getChip] getBlock]
lassign [core_box $block] x0 y0 x1 y1

# overlay
set orientations {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
if {[info exists ::env(OVERLAY)] && $::env(OVERLAY) ne ""} {
  set file [open $::env(OVERLAY)]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> wrapper master x y orient]} {
      set inst [find_macro $block $wrapper $master]
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      $inst setOrient [dict get $orientations $orient]
      $inst setLocation $x $y
      $inst setPlacementStatus $status
      puts "overlay: $wrapper at ($x $y) $orient"
    }
  }
  close $file
}

# macros
set boxes {}
foreach {wrapper master edge orient} $macro_table {
  if {[catch {find_macro $block $wrapper $master} inst]} {
    result macro/$wrapper 0 $inst
    continue
  }
  set box [inst_box $inst]
  dict set boxes $wrapper $box
  lassign $box mx0 my0 mx1 my1
  set inside [expr {$mx0 >= $x0 - $edge_tolerance && $my0 >= $y0 - $edge_tolerance && $mx1 <= $x1 + $edge_tolerance && $my1 <= $y1 + $edge_tolerance}]
  result macro/$wrapper/inside $inside "at [fmt $mx0] [fmt $my0] [fmt $mx1] [fmt $my1] in the core [fmt $x0] [fmt $y0] [fmt $x1] [fmt $y1]"
  set distance [dict create north [expr {$y1 - $my1}] south [expr {$my0 - $y0}] east [expr {$x1 - $mx1}] west [expr {$mx0 - $x0}]]
  set on_edge [expr {abs([dict get $distance $edge]) <= $edge_tolerance}]
  result macro/$wrapper/edge $on_edge "[fmt [dict get $distance $edge]] um from the $edge edge of the core"
  result macro/$wrapper/orientation [expr {[$inst getOrient] in $orient}] "[$inst getOrient] (the plan has $orient)"
  result macro/$wrapper/fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "placement status [$inst getPlacementStatus]"
}

# overlap, channels and keep-outs
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [box_of [$blockage getBBox]]
  }
}
set names [dict keys $boxes]
for {set i 0} {$i < [llength $names]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
    set first [lindex $names $i]
    set second [lindex $names $j]
    set a [dict get $boxes $first]
    set b [dict get $boxes $second]
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set overlap [expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}]
    if {$overlap} {
      result overlap/$first/$second 0 "the macros overlap"
      continue
    }
    set gap [gap_between $a $b]
    if {$gap eq {}} {
      continue
    }
    lassign $gap channel width
    set paired [expr {[list $first $second] in $back_to_back || [list $second $first] in $back_to_back}]
    if {$paired} {
      result channel/$first/$second [expr {$width >= $min_keepout - $edge_tolerance && $width <= 2 * $block::halo + $edge_tolerance}] \
        "[fmt $width] um between a back-to-back pair (at least $min_keepout, with no row between)"
      continue
    }
    # wider gaps are open floor, not channels
    if {$width < 100.0} {
      result channel/$first/$second [expr {$width >= $min_channel}] "[fmt $width] um (at least $min_channel)"
      lassign $channel cx0 cy0 cx1 cy1
      set covered 0
      foreach keepout $soft {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$kx0 <= $cx0 + $edge_tolerance && $ky0 <= $cy0 + $edge_tolerance && $kx1 >= $cx1 - $edge_tolerance && $ky1 >= $cy1 - $edge_tolerance} {
          set covered 1
        }
      }
      result keepout/$first/$second $covered "soft placement blockage over the channel [fmt $cx0] [fmt $cy0] [fmt $cx1] [fmt $cy1]"
    }
  }
}

# rows clear of the macros
set close {}
foreach row [$block getRows] {
  lassign [box_of [$row getBBox]] rx0 ry0 rx1 ry1
  dict for {wrapper box} $boxes {
    lassign $box mx0 my0 mx1 my1
    set dx [expr {max(0.0, max($mx0 - $rx1, $rx0 - $mx1))}]
    set dy [expr {max(0.0, max($my0 - $ry1, $ry0 - $my1))}]
    if {hypot($dx, $dy) < $min_keepout - $edge_tolerance} {
      lappend close "[$row getName] at [fmt [expr {hypot($dx, $dy)}]] um from $wrapper"
    }
  }
}
result rows/keepout [expr {![llength $close]}] \
  [expr {[llength $close] ? "[llength $close] rows within $min_keepout um of a macro: [lrange $close 0 2]" : "every row keeps $min_keepout um off the macros"}]

# macros to the core's edges
dict for {wrapper box} $boxes {
  lassign $box mx0 my0 mx1 my1
  foreach {side distance} [list west [expr {$mx0 - $x0}] east [expr {$x1 - $mx1}] south [expr {$my0 - $y0}] north [expr {$y1 - $my1}]] {
    if {$distance > $edge_tolerance && $distance < $min_channel} {
      result edge_channel/$wrapper/$side 0 "[fmt $distance] um to the $side edge of the core (flush, or at least $min_channel)"
    }
  }
}

# south pin gap
set south {}
foreach {wrapper master edge orient} $macro_table {
  if {$edge eq "south" && [dict exists $boxes $wrapper]} {
    lappend south [dict get $boxes $wrapper]
  }
}
set south [lsort -real -index 0 $south]
set widest 0.0
set gap_start $x0
set gap_end $x0
for {set i 1} {$i < [llength $south]} {incr i} {
  set left [lindex $south [expr {$i - 1}] 2]
  set right [lindex $south $i 0]
  if {$right - $left > $widest} {
    set widest [expr {$right - $left}]
    set gap_start $left
    set gap_end $right
  }
}
result pin_gap [expr {$widest >= $min_pin_gap}] "widest gap of the south row [fmt $widest] um (at least $min_pin_gap)"

# pins
lassign [box_of [$block getDieArea]] dx0 dy0 dx1 dy1
set misplaced {}
set stray {}
set unlisted {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  if {$wanted eq ""} {
    lappend unlisted $name
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lassign [box_of $shape] px0 py0 px1 py1
      set sides {}
      if {abs($px0 - $dx0) < $edge_tolerance} { lappend sides west }
      if {abs($px1 - $dx1) < $edge_tolerance} { lappend sides east }
      if {abs($py0 - $dy0) < $edge_tolerance} { lappend sides south }
      if {abs($py1 - $dy1) < $edge_tolerance} { lappend sides north }
      if {$wanted ni $sides} {
        lappend misplaced "$name ($sides)"
      } elseif {$wanted eq "south" && ($px0 < $gap_start || $px1 > $gap_end)} {
        lappend stray $name
      }
      if {[[$shape getTechLayer] getName] ni $signal_layers} {
        lappend wrong_layer $name
      }
    }
  }
}
result pins/listed [expr {![llength $unlisted]}] [expr {[llength $unlisted] ? "ports with no side: [lrange $unlisted 0 9]" : "every port has a side"}]
result pins/sides [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? "[llength $misplaced] pins off their side: [lrange $misplaced 0 9]" : "every pin is on its side"}]
result pins/gap [expr {![llength $stray]}] [expr {[llength $stray] ? "[llength $stray] south pins outside the pin gap: [lrange $stray 0 9]" : "the south pins stand in the pin gap"}]
result pins/layers [expr {![llength $wrong_layer]}] [expr {[llength $wrong_layer] ? "pins above the signal layers: [lrange $wrong_layer 0 9]" : "signal pins on [lindex $signal_layers 0] to [lindex $signal_layers end]"}]

# routing layers
set high_wires {}
set on_empty 0
set supply_pins {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layers {}
      if {[$wire isVia]} {
        set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
        if {[$via getTopLayer] ne "NULL"} {
          lappend layers [[$via getTopLayer] getName]
        }
      } else {
        lappend layers [[$wire getTechLayer] getName]
      }
      if {$empty_layer in $layers} {
        incr on_empty
      }
      if {!$supply && [lindex $layers 0] ni $signal_layers} {
        lappend high_wires [$net getName]
      }
    }
  }
  set wire [$net getWire]
  if {!$supply && $wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getName] ni $signal_layers} {
        lappend high_wires [$net getName]
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      dict incr supply_pins [[$shape getTechLayer] getName]
    }
  }
}
result layers/signals [expr {![llength $high_wires]}] \
  [expr {[llength $high_wires] ? "signal wires above the signal layers: [lrange [lsort -unique $high_wires] 0 9]" : "no signal wire above [lindex $signal_layers end]"}]
result layers/$empty_layer [expr {$on_empty == 0}] "$on_empty shapes on $empty_layer"
result layers/supply_pins [expr {[dict keys $supply_pins] eq $supply_pin_layer}] \
  "supply pin shapes by layer: [expr {[dict size $supply_pins] ? $supply_pins : "none"}] (all on $supply_pin_layer)"

# scan flops
set plain {}
set flops 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[regexp {^sg13g2_s?df} $cell]} {
    incr flops
    if {![regexp {^sg13g2_sdf} $cell]} {
      lappend plain "[$inst getName] ($cell)"
    }
  }
}
result scan/flops [expr {$flops > 0 && ![llength $plain]}] \
  "$flops flops, [llength $plain] without scan[expr {[llength $plain] ? ": [lrange $plain 0 4]" : ""}]"

# scan chains
# A chain is followed from its scan_in port through buffers and delay cells, from each flop's Q
# to the one scan data pin that it feeds, until it reaches a scan_out port.
proc scan_data_loads {net} {
  lassign [buffered_loads $net] iterms bterms
  set pins {}
  foreach iterm $iterms {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend pins $iterm
    }
  }
  set ports {}
  foreach bterm $bterms {
    if {[string match {scan_out\[*} [$bterm getName]]} {
      lappend ports [$bterm getName]
    }
  }
  return [list $pins $ports]
}

proc trace_chain {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set seen {}
  while 1 {
    lassign [scan_data_loads $net] pins ports
    if {[llength $pins] == 1 && ![llength $ports]} {
      set inst [[lindex $pins 0] getInst]
      if {[dict exists $seen [$inst getName]]} {
        return [list $flops "" "a loop at [$inst getName]"]
      }
      dict set seen [$inst getName] 1
      lappend flops $inst
      set net [[$inst findITerm Q] getNet]
      if {$net eq "NULL"} {
        return [list $flops "" "[$inst getName] has no output net"]
      }
    } elseif {![llength $pins] && [llength $ports] == 1} {
      return [list $flops [lindex $ports 0] ""]
    } elseif {![llength $pins] && ![llength $ports]} {
      return [list $flops "" "[expr {[llength $flops] ? "stops after [[lindex $flops end] getName]" : "reads nothing"}]"]
    } else {
      return [list $flops "" "branches into [llength $pins] scan inputs and [llength $ports] ports"]
    }
  }
}

if {[info exists ::env(SCAN_EDITS)] && $::env(SCAN_EDITS) ne ""} {
  source $::env(SCAN_EDITS)
}

set ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
set expected {}
dict for {clock count} $block::scan_chains {
  lappend expected {*}[lrepeat $count $clock]
}
result settings/scan_length [expr {$block::scan_length <= $max_chain_length}] \
  "the flow stitches chains of at most $block::scan_length flops (at most $max_chain_length)"
result scan/ports [expr {[llength $expected] <= $ports}] "[llength $expected] chains in the flow's table, $ports scan ports"

set broken {}
set long {}
set mixed {}
set bad_ends {}
set loose_ends {}
set on_chains {}
set longest 0
for {set index 0} {$index < $ports} {incr index} {
  if {$index >= [llength $expected]} {
    lassign [scan_data_loads [[$block findBTerm "scan_in\[$index\]"] getNet]] pins
    set tied 0
    foreach iterm [[[$block findBTerm "scan_out\[$index\]"] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match *tielo* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {[llength $pins] || !$tied} {
      lappend broken "unused chain $index is not tied off"
    }
    continue
  }
  lassign [trace_chain $block $index] flops end error
  if {$error ne ""} {
    lappend broken "chain $index $error"
    continue
  }
  if {$end ne "scan_out\[$index\]"} {
    lappend broken "chain $index ends at $end"
  }
  foreach inst $flops {
    dict incr on_chains [$inst getName]
  }
  set length [llength $flops]
  set longest [expr {max($longest, $length)}]
  if {$length > $max_chain_length} {
    lappend long "$index ($length)"
  }
  set clock [lindex $expected $index]
  set strays 0
  foreach inst $flops {
    if {[clock_root [$inst findITerm CLK]] ne $clock} {
      incr strays
    }
  }
  if {$strays} {
    lappend mixed "$index ($strays flops not on $clock)"
  }

  # A last flop whose data comes straight from a port or an unrelated clock is a first stage
  # too. Core and AXI paths are timed as single-cycle paths, so those two clocks are related.
  set tail [lindex $flops end]
  set source ""
  set net [[$tail findITerm D] getNet]
  while {$net ne "NULL" && $source eq ""} {
    set next "NULL"
    foreach bterm [$net getBTerms] {
      set source "port [$bterm getName]"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[is_buffer $driver]} {
        set next [[$driver findITerm A] getNet]
      } elseif {[is_scan_flop $driver]} {
        set driver_clock [clock_root [$driver findITerm CLK]]
        if {$driver_clock ne $clock && !($driver_clock in $related_clocks && $clock in $related_clocks)} {
          set source "[$driver getName] on $driver_clock"
        }
      }
    }
    set net $next
  }
  if {[is_first_stage $tail] || $source ne ""} {
    lappend bad_ends "$index ([$tail getName][expr {$source ne "" ? ", data from $source" : ""}])"
  }
  if {![has_reset $tail]} {
    lappend loose_ends "$index ([$tail getName])"
  }
}

set flops 0
set missing 0
set twice 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr flops
    if {![dict exists $on_chains [$inst getName]]} {
      incr missing
    } elseif {[dict get $on_chains [$inst getName]] > 1} {
      incr twice
    }
  }
}
if {$missing || $twice} {
  lappend broken "$missing scan flops on no chain, $twice on more than one"
}
result scan/chains [expr {![llength $broken]}] \
  [expr {[llength $broken] ? [join [lrange $broken 0 4] "; "] : "[llength $expected] chains from scan_in to scan_out hold all $flops scan flops"}]
result scan/lengths [expr {![llength $long]}] \
  [expr {[llength $long] ? "chains over $max_chain_length flops: $long" : "the longest chain holds $longest flops (at most $max_chain_length)"}]
result scan/domains [expr {![llength $mixed]}] \
  [expr {[llength $mixed] ? "chains that mix clocks: $mixed" : "each chain stays on its clock ($block::scan_chains)"}]
result scan/ends [expr {![llength $bad_ends]}] \
  [expr {[llength $bad_ends] ? "chains ending on a synchronizer's first stage: [lrange $bad_ends 0 4]" : "no chain ends on a synchronizer's first stage"}]
result scan/reset_ends [expr {![llength $loose_ends]}] \
  [expr {[llength $loose_ends] ? "chains ending on a flop without reset: [lrange $loose_ends 0 4]" : "every chain ends on a flop with reset"}]

lassign [buffered_loads [[$block findBTerm scan_en] getNet]] iterms
set enabled [llength [lsearch -all [lmap iterm $iterms {[$iterm getMTerm] getName}] SCE]]
result scan/enable [expr {$enabled == $flops}] "scan_en reaches $enabled of $flops scan enables"

# supply connections
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supply/connected [expr {![llength $loose]}] \
  [expr {[llength $loose] ? "[llength $loose] supply pins on no net: [lrange $loose 0 4]" : "every supply pin is on a supply net"}]

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
