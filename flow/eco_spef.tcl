# Parasitics of the repair stage at each corner
# One extraction serves every corner. The slow corner reads it with 12% more capacitance (max RC)
# and the fast corner with 12% less (min RC), the spread that sign-off's corners read, by scaling
# the file's capacitance unit.
set ::eco_spef_scales {slow 1.12 typ 1.0 fast 0.88}

proc eco_scale_spef {source target scale} {
  set in [open $source]
  set out [open $target w]
  set scaled 0
  while {[gets $in line] >= 0} {
    if {!$scaled && [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)\s*$} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $scale}] $unit"
      set scaled 1
    }
    puts $out $line
  }
  close $in
  close $out
  if {!$scaled} {
    error "eco: no capacitance unit in $source"
  }
}

proc eco_write_spefs {prefix} {
  write_spef $prefix.spef
  dict for {corner scale} $::eco_spef_scales {
    eco_scale_spef $prefix.spef ${prefix}_$corner.spef $scale
  }
  file delete $prefix.spef
}

proc eco_read_spefs {prefix} {
  dict for {corner scale} $::eco_spef_scales {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

proc eco_delete_spefs {prefix} {
  dict for {corner scale} $::eco_spef_scales {
    file delete ${prefix}_$corner.spef
  }
}
