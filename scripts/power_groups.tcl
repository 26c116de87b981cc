read_db $::env(DATABASE)
set block [ord::get_db_block]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc clock_net {net} {
  return [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
}

# clock ports
set ports {}
foreach bterm [$block getBTerms] {
  if {[clock_net [$bterm getNet]]} { lappend ports [$bterm getName] [$bterm getNet] }
}
if {[llength $ports] == 0} {
  puts "Error: no port of the database drives a clock net"
  exit 1
}

# tree walk
# A cell behind a clock net is part of the tree when it drives another clock net, or when it drives
# nothing on a pin that is not a clock pin (the tree builder's dummy loads). Every other cell is a
# sink. Passing a clock gate starts the gated branch of that clock.
set groups [open $::env(OUTPUT).part w]
puts $groups "instance\tgroup\tbranch"
set seen {}
foreach {port net} $ports {
  set queue [list $net $port]
  while {[llength $queue]} {
    set queue [lassign $queue net branch]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [plain [$inst getName]]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      set master [$inst getMaster]
      if {[$master getType] eq "BLOCK"} {
        puts $groups "$name\tmacro\t$branch"
        continue
      }
      set outputs {}
      set driving 0
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        incr driving
        if {[clock_net [$output getNet]]} { lappend outputs [$output getNet] }
      }
      set clocked [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
      if {[llength $outputs] == 0 && ($driving > 0 || $clocked)} {
        puts $groups "$name\tregister\t$branch"
        continue
      }
      set next $branch
      if {[string match *lgcp* [$master getName]]} {
        set next "$port gated"
        puts $groups "$name\troot gate\t$branch"
      } else {
        puts $groups "$name\tclock tree\t$branch"
      }
      foreach output $outputs { lappend queue $output $next }
    }
  }
}

# macro supplies
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set rail [expr {$net eq "NULL" ? "open" : [$net getName]}]
    puts $groups "[plain [$inst getName]]\tsupply [[$iterm getMTerm] getName]\t$rail"
  }
}
close $groups
file rename -force $::env(OUTPUT).part $::env(OUTPUT)
puts "clock ports: [dict keys $ports]"
puts "cells grouped: [dict size $seen]"
