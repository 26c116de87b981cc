source [file join [file dirname [info script]] eco_spef.tcl]

# Each corner's file is the final extraction with its capacitance unit scaled, as the repair
# stage reads it.
lassign $argv source prefix
dict for {corner scale} $::eco_spef_scales {
  set in [open $source]
  set out [open ${prefix}_$corner.spef.part w]
  set scaled 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)\s*$} $line -> value unit]} {
      puts $out "*C_UNIT [expr {$value * $scale}] $unit"
      set scaled 1
      break
    }
    puts $out $line
  }
  if {!$scaled} {
    error "no capacitance unit in $source"
  }
  fcopy $in $out
  close $in
  close $out
  file rename -force ${prefix}_$corner.spef.part ${prefix}_$corner.spef
  puts "$corner: capacitance scaled by $scale"
}
