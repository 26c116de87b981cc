lassign $argv block_file model_file lib_file sdc_file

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

proc stop {message} {
  puts "FAIL inputs: $message"
  puts "$::passed passed, [incr ::failed] failed"
  exit 1
}

proc read_figures {file} {
  if {![file isfile $file]} {
    stop "no file $file"
  }
  set figures [dict create]
  set handle [open $file]
  gets $handle header
  if {$header ne "derate\tport\tfigure\tclock\tvalue_ns\twire_ns"} {
    stop "$file: unexpected header '$header'"
  }
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6 || [lindex $fields 0] ni {mode none} || ([lindex $fields 4] ne "untimed" && \
      ![string is double -strict [lindex $fields 4]]) || ([lindex $fields 5] ne "-" && \
      ![string is double -strict [lindex $fields 5]])} {
      stop "$file: unparsed line '$line'"
    }
    lassign $fields derate port figure clock value wire
    dict set figures [list $derate $port $figure] [list $clock $value $wire]
  }
  close $handle
  if {![dict size $figures]} {
    stop "$file holds no figures"
  }
  return $figures
}

set block [read_figures $block_file]
set model [read_figures $model_file]

# output load of the mode, which every output carries in both timings
if {![file isfile $sdc_file]} {
  stop "no file $sdc_file"
}
set loads {}
set handle [open $sdc_file]
set statements [split [string map [list "\\\n" " "] [read $handle]] \n]
close $handle
set latency_free {}
set late_derate ""
foreach line $statements {
  if {[regexp {^set_timing_derate -late ([0-9.]+)$} $line -> late_derate]} {
    continue
  }
  if {[regexp {^set_load -pin_load ([0-9.eE+-]+) } $line -> load]} {
    lappend loads $load
  }
  if {[string match "set_max_delay *-ignore_clock_latency*" $line]} {
    foreach {match name} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
      lappend latency_free $name
    }
  }
}
set loads [lsort -unique -real $loads]
if {[llength $loads] != 1} {
  stop "$sdc_file: expected one output load, found '$loads'"
}
set load [lindex $loads 0]
if {![string is double -strict $late_derate]} {
  stop "$sdc_file: no late derate"
}

# Delay tables of the model's outputs, by pin. Each is read as its load index and the rise and
# fall delays over it.
if {![file isfile $lib_file]} {
  stop "no file $lib_file"
}
set handle [open $lib_file]
set text [read $handle]
close $handle
set tables [dict create]
set insertion [dict create]
set pin ""
set type ""
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set table ""
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> table]} {
    set index {}
  } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
    set table ""
  } elseif {$pin ne "" && $type in {min_clock_tree_path max_clock_tree_path} && $table in {cell_rise cell_fall} && \
    [regexp {^\s*values\("([-0-9.]+)"\)} $line -> value]} {
    dict set insertion $pin [string range $type 0 2] $table $value
  } elseif {$pin ne "" && $table in {cell_rise cell_fall} && [regexp {^\s*index_1\("([^"]+)"\)} $line -> numbers]} {
    set index [split [string map {" " ""} $numbers] ,]
  } elseif {$pin ne "" && $table in {cell_rise cell_fall} && [llength $index] && [regexp {^\s*values\("([^"]+)"\)} $line -> numbers]} {
    dict lappend tables $pin [list $index [split [string map {" " ""} $numbers] ,]]
  }
}

# Tolerance of an output figure. The model reads its table between two load points by straight
# line, which errs by at most (x - x0)(x1 - x)/2 times the curvature, taken here as twice the
# largest second difference on either side and doubled for margin. It also lumps the wire into
# the port as the pin's capacitance, which drops the wire's own delay, so the block's wire delay
# at that port is allowed as well. Every figure allows for the model's rounding to 1e-5 ns and
# the figures' own.
set rounding 0.0001
proc interpolation_bound {pin load} {
  set bound 0.0
  if {![dict exists $::tables $pin]} {
    return ""
  }
  foreach table [dict get $::tables $pin] {
    lassign $table index values
    set count [llength $index]
    if {$count < 3 || [llength $values] != $count} {
      return ""
    }
    if {$load < [lindex $index 0] || $load > [lindex $index end]} {
      return ""
    }
    for {set i 0} {$i < $count - 1} {incr i} {
      if {$load >= [lindex $index $i] && $load <= [lindex $index [expr {$i + 1}]]} {
        break
      }
    }
    set curvature 0.0
    foreach j [list [expr {$i - 1}] $i] {
      if {$j < 0 || $j + 2 >= $count} {
        continue
      }
      lassign [lrange $index $j [expr {$j + 2}]] x0 x1 x2
      lassign [lrange $values $j [expr {$j + 2}]] y0 y1 y2
      set second [expr {2.0 * (($y2 - $y1) / ($x2 - $x1) - ($y1 - $y0) / ($x1 - $x0)) / ($x2 - $x0)}]
      set curvature [expr {max($curvature, abs($second))}]
    }
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set bound [expr {max($bound, 2.0 * ($load - $x0) * ($x1 - $load) / 2.0 * $curvature)}]
  }
  return $bound
}

# figures
# Without derate every figure must agree. With the mode's derate only the outputs must, because
# the derate scales the model's delay arcs but not its setup and hold arcs, so the inputs show
# the derate of the paths and clock trees behind them (the derate gap). A port whose bound
# ignores clock latency (the resets) is reported alone: the model's arc holds the capture
# clock's insertion delay, which the block's bound leaves out.
set worst [dict create]
set compared 0
foreach key [lsort -dictionary [dict keys $block]] {
  lassign $key derate port figure
  lassign [dict get $block $key] block_clock block_value block_wire
  set name "$port $figure[expr {$derate eq "mode" ? " derated" : ""}]"
  if {![dict exists $model $key]} {
    result $name 0 "missing from the model's figures"
    continue
  }
  lassign [dict get $model $key] model_clock model_value
  if {$block_value eq "untimed" || $model_value eq "untimed"} {
    result $name [expr {$block_value eq $model_value}] "block $block_value, model $model_value"
    continue
  }
  set difference [expr {$model_value - $block_value}]
  set detail [format "block %.5f, model %.5f ns (%s), difference %+.5f" $block_value $model_value $block_clock $difference]
  if {$port in $latency_free} {
    set group "latency-free bound, $derate derate"
  } elseif {$block_clock ne $model_clock} {
    result $name 0 "$detail, clocks $block_clock and $model_clock"
    continue
  } elseif {$derate eq "mode" && $figure in {setup_required hold_required}} {
    set group "derate gap of the inputs"
  } else {
    if {$figure in {late_arrival early_arrival}} {
      set bound [interpolation_bound $port $load]
      if {$bound eq ""} {
        result $name 0 "no delay table of the model covers the load $load pF"
        continue
      }
      if {![string is double -strict $block_wire]} {
        result $name 0 "no wire delay in the block's figures"
        continue
      }
      set scale [expr {$derate eq "mode" ? $late_derate : 1.0}]
      set tolerance [expr {$scale * $bound + $block_wire + $rounding}]
    } else {
      set tolerance $rounding
    }
    set group "compared, $derate derate"
    incr compared
    if {abs($difference) > $tolerance} {
      result $name 0 [format "%s, tolerance %.5f" $detail $tolerance]
    } else {
      incr ::passed
    }
    if {![dict exists $worst tolerance] || $tolerance > [dict get $worst tolerance]} {
      dict set worst tolerance $tolerance
    }
  }
  if {![dict exists $worst $group] || abs($difference) > abs([lindex [dict get $worst $group] 0])} {
    dict set worst $group [list $difference $name]
  }
}
foreach key [dict keys $model] {
  if {![dict exists $block $key]} {
    result $key 0 "in the model's figures only"
  }
}
# insertion delay of each clock port, for the chip's tree
dict for {pin delays} $insertion {
  set line "insertion $pin:"
  foreach side {min max} {
    foreach table {cell_rise cell_fall} {
      if {[dict exists $delays $side $table]} {
        append line " $side [string range $table 5 end] [dict get $delays $side $table]"
      }
    }
  }
  puts "$line ns"
}
dict for {group figure} $worst {
  if {$group eq "tolerance"} {
    puts [format "largest tolerance %.5f ns" $figure]
  } else {
    puts [format "largest difference, %s: %+.5f ns at %s" $group {*}$figure]
  }
}
puts "$compared figures compared"
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
