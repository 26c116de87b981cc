# interpolator round-and-saturate stage beside its products
# Global placement put the interpolator's output registers and the gates that saturate them beside
# the up mixer, on the far side of the interpolator's coefficient banks from the products that feed
# the four-term add, so the add's saturation select crossed about 550 um past the banks within one
# cycle (runs/route-3.rst). The registers and every gate between them and the product registers are
# drawn towards the products' centre, each by the same share of its distance, so that the long wire
# falls on the registers' outputs, which have a whole cycle for it.
set block [ord::get_db_block]
set pull 0.7

proc stage_register {inst} {
  string match sg13g2_*df* [[$inst getMaster] getName]
}

set outputs {}
foreach inst [$block getInsts] {
  if {[regexp {^u_interpolator/z_[iq]\\?\[[0-9]+\\?\]} [$inst getName]]} {
    lappend outputs $inst
  }
}

# the cone from the registers' data inputs back to the product registers
set cone [dict create]
set sources [dict create]
set pending {}
foreach inst $outputs {
  lappend pending [[$inst findITerm D] getNet]
}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set name [$inst getName]
  if {[dict exists $cone $name] || [dict exists $sources $name]} {
    continue
  }
  if {[stage_register $inst]} {
    dict set sources $name $inst
    continue
  }
  dict set cone $name $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pending [$iterm getNet]
    }
  }
}

proc centre {insts} {
  set sx 0.0
  set sy 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]
}

set moved [concat $outputs [dict values $cone]]
lassign [centre [dict values $sources]] target_x target_y
set far 0
foreach inst $moved {
  lassign [$inst getLocation] x y
  if {hypot($x - $target_x, $y - $target_y) > 150000} {
    incr far
  }
  $inst setLocation [expr {int($target_x + (1.0 - $pull) * ($x - $target_x))}] \
    [expr {int($target_y + (1.0 - $pull) * ($y - $target_y))}]
}
puts [format "round-and-saturate stage: %d registers and %d gates from %d product registers drawn towards %.0f, %.0f um, %d of them over 150 um away" \
  [llength $outputs] [dict size $cone] [dict size $sources] [expr {$target_x / 1000.0}] [expr {$target_y / 1000.0}] $far]
