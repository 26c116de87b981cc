# macro interface regions
# With the regions in place from the start of global placement, its timing-driven step ran at the
# first iteration, on the cells still stacked at the core's centre, and the resizer stopped there
# (RSZ-2008). The regions therefore come after global placement, and their members are moved in.
estimate_parasitics -placement
source [file join $::env(PROJECT_FLOW) regions.tcl]
source [file join $::env(PROJECT_FLOW) registers.tcl]

# The buffers that the placer's repair put between the members and the macro pins stay where the
# members were, so they are removed, and the design repair of this step buffers those nets again
# from the new places.
set stale {}
foreach {wrapper master edge orient} $::block::macros {
  foreach pair [macro_interface $block $wrapper] {
    lassign $pair flop iterm
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      while {[set driver [$net getFirstOutput]] ne "NULL" && [$driver getInst] ne $flop
             && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        lappend stale [[$driver getInst] getName]
        set net [[[$driver getInst] findITerm A] getNet]
      }
    } else {
      set pending [list $net]
      while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach load [$net getITerms] {
          set inst [$load getInst]
          if {[$load isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend stale [$inst getName]
            lappend pending [[$inst findITerm X] getNet]
          }
        }
      }
    }
  }
}
set stale [lsort -unique $stale]
# remove_buffers with no names strips every buffer.
if {[llength $stale]} {
  remove_buffers {*}$stale
}
puts "[llength $stale] buffers removed from the interface nets"
global_connect

# spare cells
source [file join $::env(PROJECT_FLOW) spares.tcl]
