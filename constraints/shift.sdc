source /opt/signoff/sdc.tcl

set shift_period 40.0
set port_budget [expr {0.25 * $shift_period}]

# clocks
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name axi_clk -period $shift_period [get_ports axi_clk]
create_clock -name rx_clk -period $shift_period [get_ports rx_clk]
create_clock -name tx_clk -period $shift_period [get_ports tx_clk]

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shift mode
# Every flop takes its scan input, the resets come straight from their ports and the root
# clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# axi
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set axi_arrival [at_mean_arrival axi_clk]
set_input_delay {*}$axi_arrival -max $port_budget $axi_inputs
set_input_delay {*}$axi_arrival -min 0.0 $axi_inputs
set_output_delay {*}$axi_arrival -max $port_budget $axi_outputs
set_output_delay {*}$axi_arrival -min 0.0 $axi_outputs

# frame strobe
set core_arrival [at_mean_arrival core_clk]
set_input_delay {*}$core_arrival -max $port_budget [get_ports frame_strobe]
set_input_delay {*}$core_arrival -min 0.0 [get_ports frame_strobe]

# adc
set rx_arrival [at_mean_arrival rx_clk]
set_input_delay {*}$rx_arrival -max $port_budget [get_ports {adc_data* adc_valid}]
set_input_delay {*}$rx_arrival -min 0.0 [get_ports {adc_data* adc_valid}]

# dac
set tx_arrival [at_mean_arrival tx_clk]
set_output_delay {*}$tx_arrival -max $port_budget [get_ports {dac_data* dac_valid}]
set_output_delay {*}$tx_arrival -min 0.0 [get_ports {dac_data* dac_valid}]

# scan ports
# Each chain is timed against the clock of its flops, in the order in which the flow stitches
# the chains from scan_in[0].
set scan_chains {core_clk 16 axi_clk 2 rx_clk 1 tx_clk 1}
set scan_index 0
foreach {clock count} $scan_chains {
  set scan_inputs {}
  set scan_outputs {}
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend scan_inputs "scan_in\[$scan_index\]"
    lappend scan_outputs "scan_out\[$scan_index\]"
    incr scan_index
  }
  set scan_arrival [at_mean_arrival $clock]
  set scan_budget $port_budget
  set_input_delay {*}$scan_arrival -max $scan_budget [get_ports $scan_inputs]
  set_input_delay {*}$scan_arrival -min 0.0 [get_ports $scan_inputs]
  set_output_delay {*}$scan_arrival -max $scan_budget [get_ports $scan_outputs]
  set_output_delay {*}$scan_arrival -min 0.0 [get_ports $scan_outputs]
}

# resets
# In test mode the reset ports drive every flop directly and are held inactive while shifting,
# so their delay is bounded to half the shift period and hold is not checked.
set reset_ports [get_ports {core_rst_n axi_rst_n rx_rst_n tx_rst_n}]
set_max_delay [expr {0.5 * $shift_period}] -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# crossings
# The functional crossings between the stream clocks and the core stay in the netlist while
# shifting. They are bounded as in the functional mode and hold is not checked.
set crossing_bound 7.2727
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks {core_clk axi_clk}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks {core_clk axi_clk}] -to [get_clocks rx_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks {core_clk axi_clk}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks {core_clk axi_clk}] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks {core_clk axi_clk}]
set_false_path -hold -from [get_clocks {core_clk axi_clk}] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks {core_clk axi_clk}]
set_false_path -hold -from [get_clocks {core_clk axi_clk}] -to [get_clocks tx_clk]
