set root [file normalize [file join [file dirname [info script]] ..]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set platform_dir [file join $flow_home platforms ihp-sg13g2]
set sram_dir [file join $pdk_root ihp-sg13g2 libs.ref sg13g2_sram]

proc stop {check message} {
  puts "FAIL $check: $message"
  puts "0 passed, 1 failed"
  exit 1
}

proc input_file {name {default ""}} {
  set path [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
  if {$path eq ""} {
    stop inputs "$name is not set"
  }
  if {![file isfile $path]} {
    stop inputs "$name names no file ($path)"
  }
  return $path
}

proc optional_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    return ""
  }
  return [input_file $name]
}

# libraries of the corner
set corners {
  slow {cells sg13g2_stdcell_slow_1p08V_125C macros slow_1p08V_125C label "slow, 1.08 V, 125 C"}
  typ  {cells sg13g2_stdcell_typ_1p20V_25C   macros typ_1p20V_25C   label "typical, 1.20 V, 25 C"}
  fast {cells sg13g2_stdcell_fast_1p32V_m40C macros fast_1p32V_m55C label "fast, 1.32 V, -40 C"}
}
if {![dict exists $corners $corner]} {
  stop inputs "no corner $corner"
}
set cell_lib [file join $platform_dir lib "[dict get $corners $corner cells].lib"]
if {![file isfile $cell_lib]} {
  stop inputs "no standard-cell Liberty $cell_lib"
}
read_liberty $cell_lib

set database [input_file DATABASE]
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop inputs "$database holds no block"
}

# Each macro master of the database takes its Liberty from the kit, so a macro without one
# stops the run instead of timing as a black box.
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}
foreach master [dict keys $macro_masters] {
  set macro_lib [file join $sram_dir lib "${master}_[dict get $corners $corner macros].lib"]
  if {![file isfile $macro_lib]} {
    stop inputs "no Liberty for the macro $master ($macro_lib)"
  }
  read_liberty $macro_lib
}
puts "database $database"
puts "corner [dict get $corners $corner label], macros [lsort [dict keys $macro_masters]]"

# bad cases edit the database in memory
set overlay [optional_file OVERLAY]
if {$overlay ne ""} {
  puts "overlay $overlay"
  source $overlay
}

# parasitics
# A routed database without a SPEF is extracted here with the platform's rules, and a placed
# one is estimated from placement.
proc routed {block} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc load_parasitics {} {
  set spef [optional_file SPEF]
  if {$spef ne ""} {
    # sign-off's own extraction writes | as the hierarchy divider
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
    return "read from $spef"
  }
  # The extraction reaches the timer only through a SPEF, so it is written and read back.
  if {[routed $::block]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
    set folder [expr {[info exists ::env(TMPDIR)] && $::env(TMPDIR) ne "" ? $::env(TMPDIR) : "/tmp"}]
    set extracted [file join $folder "load_corner_[pid].spef"]
    write_spef $extracted
    read_spef $extracted
    file delete $extracted
    return "extracted with [file join $::platform_dir rcx_patterns.rules]"
  }
  source [file join $::platform_dir setRC.tcl]
  estimate_parasitics -placement
  return "estimated from placement"
}

# constraints against the built tree
# The specification's 5% derate is set again after the SDC, so that the figures never rest on
# the SDC's own settings.
proc load_constraints {} {
  set files [expr {[info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : [file join $::root constraints func.sdc]}]
  foreach file $files {
    if {![file isfile $file]} {
      stop inputs "SDC names no file ($file)"
    }
  }
  set ::clock_tree_built 1
  foreach file $files {
    read_sdc $file
  }
  set_propagated_clock [all_clocks]
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  puts "constraints $files"
  return $files
}
