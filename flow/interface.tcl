source [file join $::env(PROJECT_FLOW) block.tcl]
source [file join $::env(PROJECT_FLOW) lib.tcl]

# macro interface registers
# {flop pin} pairs of one macro: the flops that drive its address, data, mask and enable pins
# through buffers and inverters, and the flops that capture its read data.
proc macro_interface {block wrapper} {
  set macro [table_macro $block $wrapper]
  set pairs {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        set driver [[[$driver getInst] findITerm A] getNet]
        set driver [expr {$driver eq "NULL" ? "NULL" : [$driver getFirstOutput]}]
      }
      if {$driver ne "NULL" && [is_scan_flop [$driver getInst]]} {
        lappend pairs [list [$driver getInst] $iterm]
      }
    } elseif {[$iterm isOutputSignal]} {
      foreach load [lindex [buffered_loads $net] 0] {
        if {[is_scan_flop [$load getInst]] && [[$load getMTerm] getName] eq "D"} {
          lappend pairs [list [$load getInst] $iterm]
        }
      }
    }
  }
  return $pairs
}

# The macros whose interface registers are shared, for example the write data of two banks, form
# one group: {wrappers flops} for each group.
proc interface_groups {block} {
  set flops_of {}
  set macros_of {}
  foreach {wrapper master edge orient} $::block::macros {
    dict set flops_of $wrapper {}
    foreach pair [macro_interface $block $wrapper] {
      set flop [[lindex $pair 0] getName]
      dict lappend flops_of $wrapper $flop
      dict lappend macros_of $flop $wrapper
    }
  }
  set groups {}
  set grouped {}
  foreach wrapper [dict keys $flops_of] {
    if {$wrapper in $grouped} {
      continue
    }
    set group [list $wrapper]
    for {set i 0} {$i < [llength $group]} {incr i} {
      foreach flop [dict get $flops_of [lindex $group $i]] {
        foreach other [dict get $macros_of $flop] {
          if {$other ni $group} {
            lappend group $other
          }
        }
      }
    }
    lappend grouped {*}$group
    set flops {}
    foreach member $group {
      lappend flops {*}[dict get $flops_of $member]
    }
    dict set groups $group [lsort -unique $flops]
  }
  return $groups
}

# The strip along a macro's pin edge, {x0 y0 x1 y1}, from the macro's halo outwards.
proc pin_strip {block wrapper depth} {
  set macro [table_macro $block $wrapper]
  lassign [inst_box $macro] mx0 my0 mx1 my1
  set xs {}
  set ys {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [box_of [$iterm getBBox]] px0 py0 px1 py1
    lappend xs $px0 $px1
    lappend ys [expr {($py0 + $py1) / 2.0}]
  }
  lassign [core_box $block] cx0 cy0 cx1 cy1
  set x0 [expr {max($cx0, [tcl::mathfunc::min {*}$xs] - $::block::halo)}]
  set x1 [expr {min($cx1, [tcl::mathfunc::max {*}$xs] + $::block::halo)}]
  set pin_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  if {abs($pin_y - $my1) < abs($pin_y - $my0)} {
    set y0 [expr {$my1 + $::block::halo}]
    return [list $x0 $y0 $x1 [expr {min($cy1, $y0 + $depth)}]]
  }
  set y1 [expr {$my0 - $::block::halo}]
  return [list $x0 [expr {max($cy0, $y1 - $depth)}] $x1 $y1]
}
