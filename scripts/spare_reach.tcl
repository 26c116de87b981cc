set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform [file join $flow_home platforms ihp-sg13g2]
set work [expr {[info exists ::env(WORK)] ? $::env(WORK) : "build/spares"}]
file mkdir $work

# A fix beside a register (reference) and the same fix made with a spare inverter and nand2 at a
# distance, both wires of that length: from the logic to the group and back to the register.
set netlist [file join $work spare_reach.v]
set out [open $netlist w]
puts $out {module spare_reach (clk, a, b);
  input clk, a, b;
  wire q, near, far, inverted, fixed, reference, lo, hi;
  sg13g2_tielo tie_lo (.L_LO(lo));
  sg13g2_tiehi tie_hi (.L_HI(hi));
  sg13g2_sdfrbpq_1 launch (.CLK(clk), .D(a), .SCD(lo), .SCE(lo), .RESET_B(hi), .Q(q));
  sg13g2_nand2_1 logic_near (.A(q), .B(b), .Y(near));
  sg13g2_sdfrbpq_1 capture_near (.CLK(clk), .D(near), .SCD(lo), .SCE(lo), .RESET_B(hi), .Q());
  sg13g2_nand2_1 logic_far (.A(q), .B(b), .Y(far));
  sg13g2_inv_1 spare_inv (.A(far), .Y(inverted));
  sg13g2_nand2_1 spare_nand (.A(inverted), .B(b), .Y(fixed));
  sg13g2_sdfrbpq_1 capture_far (.CLK(clk), .D(fixed), .SCD(lo), .SCE(lo), .RESET_B(hi), .Q());
endmodule}
close $out

read_lef [file join $platform lef sg13g2_tech.lef]
read_lef [file join $platform lef sg13g2_stdcell.lef]
read_liberty [file join $platform lib sg13g2_stdcell_slow_1p08V_125C.lib]
read_verilog $netlist
link_design spare_reach
create_clock -name core_clk -period 7.2727 [get_ports clk]
set_input_delay 0 -clock core_clk [get_ports {a b}]
set_input_transition 0.1 [get_ports {a b clk}]

# wire capacitance of the platform's signal estimate, in pF/um
set wire_cap 1.73072e-4
set local 10.0
foreach net {q near inverted} {
  set_load [expr {$local * $wire_cap}] [get_nets $net]
}

proc arrival {pin} {
  set path [lindex [find_timing_paths -from [get_pins launch/CLK] -to [get_pins $pin]] 0]
  return [expr {[[$path path] arrival] * 1e9}]
}

puts "slow corner, wire $wire_cap pF/um, $local um local wires"
puts [format "%12s %12s %12s" distance_um reference_ns added_ns]
foreach distance {0 50 100 150 200 250 300 350 400} {
  foreach net {far fixed} {
    set_load [expr {($local + $distance) * $wire_cap}] [get_nets $net]
  }
  set reference [arrival capture_near/D]
  puts [format "%12d %12.3f %12.3f" $distance $reference [expr {[arrival capture_far/D] - $reference}]]
}
