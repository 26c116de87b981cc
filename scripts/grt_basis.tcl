set corner slow
source [file join [file dirname [info script]] load_corner.tcl]
set work $::env(WORK)
load_constraints
if {![grt::have_routes]} {
  stop inputs "$database holds no global routes"
}

set net_types [open [file join $work types.tsv] w]
foreach net [$block getNets] {
  puts $net_types "[$net getName]\t[$net getSigType]"
}
close $net_types

# One estimate for each layer and each cut, with that one set to 1 and the rest to 1e-9, gives
# each net's length on the layer, or its count of cuts, as the estimate sees them.
set metals {Metal1 Metal2 Metal3 Metal4 Metal5}
set cuts {Via1 Via2 Via3 Via4}
set small 1e-9
proc set_basis {one} {
  foreach metal $::metals {
    set value [expr {$metal eq $one ? 1.0 : $::small}]
    set_layer_rc -layer $metal -resistance $value -capacitance $value
  }
  foreach cut $::cuts {
    set_layer_rc -via $cut -resistance [expr {$cut eq $one ? 1.0 : $::small}]
  }
}

foreach layer [concat $metals $cuts] {
  set_basis $layer
  estimate_parasitics -global_routing -spef_file [file join $work basis_$layer.spef]
  puts "basis $layer written"
}

# the placement estimate's length of each net
set_wire_rc -signal -resistance 1.0 -capacitance 1.0
set_wire_rc -clock -resistance 1.0 -capacitance 1.0
estimate_parasitics -placement -spef_file [file join $work basis_placement.spef]
puts "basis placement written"
