source [file join [file dirname [info script]] .. flow views_common.tcl]
set views $::env(VIEWS)
set design src_translator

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

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

proc need {path} {
  if {![file isfile $path]} {
    result inputs 0 "no file $path"
    finish
  }
  return $path
}

# die of the final database, from its DEF
set die {}
set handle [open [need $::env(DEF)]]
while {[gets $handle line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} {
    continue
  }
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [list [expr {$x0 / double($def_units)}] [expr {$y0 / double($def_units)}] \
      [expr {$x1 / double($def_units)}] [expr {$y1 / double($def_units)}]]
    break
  }
}
close $handle
if {![llength $die]} {
  result inputs 0 "no DIEAREA in $::env(DEF)"
  finish
}
lassign $die die_x0 die_y0 die_x1 die_y1

# pins of the database, from the flow's table
set expected [dict create]
set handle [open [need $views/${design}_pins.tsv]]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string match "pin\t*" $line]} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 9} {
    result inputs 0 "unparsed line in the pin table: $line"
    finish
  }
  lassign $fields pin direction use edge layer x0 y0 x1 y1
  dict lappend expected $pin [list $layer [format %.3f $x0] [format %.3f $y0] [format %.3f $x1] [format %.3f $y1]]
}

# timing model of one mode and corner, in a session of its own, because a session with several
# libraries of one cell matches their arcs against each other
if {$::env(PART) eq "liberty"} {
  set mode $::env(MODE)
  set corner $::env(CORNER)
  set library src_translator_${mode}_$corner
  read_liberty [need $views/${design}_${mode}_$corner.lib]
  if {[get_lib_cells -quiet $library/$design] eq ""} {
    result liberty_${mode}_$corner 0 "no cell $design in library $library"
    finish
  }
  set model_pins {}
  foreach pin [get_lib_pins -quiet $library/$design/*] {
    if {[$pin is_bus]} {
      set members [$pin member_iterator]
      while {[$members has_next]} {
        lappend model_pins [get_name [$members next]]
      }
      $members finish
    } else {
      lappend model_pins [get_name $pin]
    }
  }
  set model_pins [lsort -unique $model_pins]
  set missing {}
  foreach name [dict keys $expected] {
    if {$name ni $model_pins} {
      lappend missing $name
    }
  }
  set extra {}
  foreach name $model_pins {
    if {![dict exists $expected $name]} {
      lappend extra $name
    }
  }
  result liberty_${mode}_$corner [expr {![llength $missing] && ![llength $extra]}] \
    "[llength $model_pins] pins[expr {[llength $missing] ? ", missing [lrange $missing 0 9]" : ""}][expr {[llength $extra] ? ", extra [lrange $extra 0 9]" : ""}]"

  # Supply pins are plain inputs in the model, and must carry no arc.
  set handle [open $views/${design}_${mode}_$corner.lib]
  set text [read $handle]
  close $handle
  set timed_supplies {}
  foreach name {VDD VSS} {
    set start [string first "pin(\"$name\")" $text]
    set end [string first "\n    \}" $text $start]
    if {$start < 0 || $end < 0 || [string first timing [string range $text $start $end]] >= 0 || \
      [string first "related_pin : \"$name\"" $text] >= 0} {
      lappend timed_supplies $name
    }
  }
  result liberty_${mode}_${corner}_supplies [expr {![llength $timed_supplies]}] \
    "[expr {[llength $timed_supplies] ? "arcs on, or no plain pin for, $timed_supplies" : "no arc on VDD or VSS"}]"
  finish
}

foreach file [kit_lefs] {
  read_lef $file
}

# netlist with supply pins, on the kit's cells, in a session of its own
# The kit's Liberty is left out, because its fill cells have no supply pins.
if {$::env(PART) eq "netlist"} {
  read_verilog [need $views/${design}_pg.v]
  link_design $design
  set block [ord::get_db_block]
  set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
  set expected_ports [lsort [dict keys $expected]]
  result netlist_pg_ports [expr {$ports eq $expected_ports}] "[llength $ports] ports, [llength [$block getInsts]] cells"
  set unpowered 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unpowered
      }
    }
  }
  result netlist_pg_supplies [expr {$unpowered == 0}] "$unpowered supply pins of cells unconnected"
  finish
}

# abstract
read_lef [need $views/$design.lef]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  result lef 0 "no macro $design in $views/$design.lef"
  finish
}
proc microns {value} {
  return [ord::dbu_to_microns $value]
}
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
result lef_class [expr {[$master getType] eq "BLOCK"}] "class [$master getType]"
result lef_size [expr {abs($width - ($die_x1 - $die_x0)) < 0.001 && abs($height - ($die_y1 - $die_y0)) < 0.001}] \
  "$width x $height um, die $die"

# pins on their edges and layers
set wrong {}
set off_edge {}
set signal_layers {}
set supply_layers {}
set lef_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  lappend lef_pins $name
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set x0 [microns [$box xMin]]
      set y0 [microns [$box yMin]]
      set x1 [microns [$box xMax]]
      set y1 [microns [$box yMax]]
      lappend boxes [list $layer [format %.3f $x0] [format %.3f $y0] [format %.3f $x1] [format %.3f $y1]]
      if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supply_layers $layer 1
      } else {
        dict set signal_layers $layer 1
        if {$x0 > 0.001 && $y0 > 0.001 && $x1 < $width - 0.001 && $y1 < $height - 0.001} {
          lappend off_edge $name
        }
      }
    }
  }
  if {![dict exists $expected $name]} {
    lappend wrong "$name (not in the database)"
  } elseif {[lsort $boxes] ne [lsort -unique [dict get $expected $name]]} {
    lappend wrong "$name (shapes differ from the database)"
  }
}
foreach name [dict keys $expected] {
  if {$name ni $lef_pins} {
    lappend wrong "$name (missing)"
  }
}
result lef_pins [expr {![llength $wrong]}] "[llength $lef_pins] pins[expr {[llength $wrong] ? ", [lrange $wrong 0 9]" : " as in the database"}]"
result lef_pin_edges [expr {![llength $off_edge]}] \
  "[expr {[llength $off_edge] ? "off the edge: [lrange $off_edge 0 9]" : "every signal pin on an edge"}], layers [lsort [dict keys $signal_layers]]"
result lef_supply_layers [expr {[lsort [dict keys $supply_layers]] eq {TopMetal1}}] "supply pins on [lsort [dict keys $supply_layers]]"

# obstructions
set obstructed {}
foreach box [$master getObstructions] {
  dict set obstructed [[$box getTechLayer] getName] 1
}
set obstructed [lsort [dict keys $obstructed]]
result lef_obstructions [expr {$obstructed eq {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}}] "on $obstructed"
result lef_topmetal2_free [expr {"TopMetal2" ni $obstructed && ![dict exists $signal_layers TopMetal2] && \
  ![dict exists $supply_layers TopMetal2]}] "no shape on TopMetal2"

finish
