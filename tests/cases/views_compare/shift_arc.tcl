# moves the setup arcs of one input 10 ps later
lassign $argv source target
set pin {s_axi_wdata[5]}
set shift 0.010

set in [open $source]
set out [open $target w]
set inside 0
set setup 0
set edited 0
while {[gets $in line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set inside [expr {$name eq $pin}]
  } elseif {$inside && [regexp {timing_type : (\S+);} $line -> type]} {
    set setup [expr {$type eq "setup_rising"}]
  } elseif {$inside && $setup && [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head value tail]} {
    set line "$head[format %.5f [expr {$value + $shift}]]$tail"
    incr edited
  }
  puts $out $line
}
close $in
close $out
if {$edited != 2} {
  puts "expected the rise and fall setup of $pin, edited $edited values"
  exit 1
}
