# Last round of the repair stage
# The repair stage's rounds end at the first round in which one of OpenROAD's repairs stops the
# session with an error, and the stage keeps the database and parasitics of the round before. In
# release 1.3 the setup repair of round 3 stopped so, with RSZ-0074 (no global route to all pins of
# a net that an earlier round had rerouted). This stage runs one more round of flow/eco.tcl on that
# database, in which such a stop ends only the repair that stopped, with its message in the log:
# the round goes on with the other repairs, legalization, routing and extraction, and its end report
# gives setup, hold and every electrical miss that is left.
rename repair_timing eco_repair_timing_unguarded
proc repair_timing {args} {
  if {[catch {eco_repair_timing_unguarded {*}$args} message]} {
    puts "eco: repair_timing $args stopped: $message"
  }
}
source [file join $::env(PROJECT_FLOW) eco.tcl]
