proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

# box in microns: {x0 y0 x1 y1}
proc box_of {rect} {
  return [list [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]]]
}

proc core_box {block} {
  return [box_of [$block getCoreArea]]
}

proc inst_box {inst} {
  return [box_of [$inst getBBox]]
}

# The wrapper instance holds the macro as u_macro. Flattening joins the path with '/', a flat
# synthesis with '.', so both are accepted.
proc find_macro {block wrapper master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {[regexp "(^|\[/.\])${wrapper}\[/.\]u_macro\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master under $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

# a macro of the block's table, by its wrapper
proc table_macro {block wrapper} {
  foreach {name master edge orient} $::block::macros {
    if {$name eq $wrapper} {
      return [find_macro $block $wrapper $master]
    }
  }
  error "$wrapper is not in the macro table"
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no site $name"
}

proc macro_size {block master} {
  set cell [[$block getDb] findMaster $master]
  return [list [microns [$cell getWidth]] [microns [$cell getHeight]]]
}

proc is_macro {inst} {
  return [[$inst getMaster] isBlock]
}

proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc macro_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    if {[is_macro $inst]} {
      lassign [inst_box $inst] x0 y0 x1 y1
      set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    }
  }
  return $area
}

proc soft_blockage {block box} {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  $blockage setSoft
  return $blockage
}

# The channel between two boxes that face each other, as {box width}, or {} where they don't face.
proc gap_between {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x0 [expr {max($ax0, $bx0)}]
  set x1 [expr {min($ax1, $bx1)}]
  set y0 [expr {max($ay0, $by0)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$x1 > $x0 && $y1 <= $y0} {
    return [list [list $x0 $y1 $x1 $y0] [expr {$y0 - $y1}]]
  }
  if {$y1 > $y0 && $x1 <= $x0} {
    return [list [list $x1 $y0 $x0 $y1] [expr {$x0 - $x1}]]
  }
  return {}
}

# scan

proc is_scan_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# The synchronizer wrappers name their first stages meta and stage1.
proc is_first_stage {inst} {
  return [regexp {/(meta|stage1)(\\\[[0-9]+\\\])?\$} [$inst getName]]
}

# A flop without reset has its RESET_B held high by a tie cell.
proc has_reset {inst} {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return 0
  }
  set driver [[$pin getNet] getFirstOutput]
  return [expr {$driver eq "NULL" || ![string match *tie* [[[$driver getInst] getMaster] getName]]}]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate|inv)_?} [[$inst getMaster] getName]]
}

# The port that clocks a pin, through clock buffers, inverters and the root gate. Clock nets
# hold thousands of pins, so each net's answer is kept.
proc clock_root {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "unconnected"
  }
  set key [$net getId]
  if {[info exists ::clock_roots($key)]} {
    return $::clock_roots($key)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  if {$root eq ""} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      set root "undriven [$net getName]"
    } else {
      set driver [$output getInst]
      set master [[$driver getMaster] getName]
      if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
        set root [clock_root [$driver findITerm CLK]]
      } elseif {[is_buffer $driver]} {
        set root [clock_root [$driver findITerm A]]
      } else {
        set root "[$driver getName] ($master)"
      }
    }
  }
  set ::clock_roots($key) $root
  return $root
}

# The input pins and ports that a net reaches through buffers, as {iterms bterms}.
proc buffered_loads {net} {
  set iterms {}
  set bterms {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend bterms $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend iterms $iterm
      }
    }
  }
  return [list $iterms $bterms]
}
