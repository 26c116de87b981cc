source /opt/signoff/sdc.tcl

set core_period 7.2727
set stream_period 58.8

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 2 [get_ports axi_clk]
create_clock -name rx_clk -period $stream_period [get_ports rx_clk]
create_clock -name tx_clk -period $stream_period [get_ports tx_clk]

set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.436 [get_clocks axi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axi_clk]
set_clock_uncertainty -setup 1.764 [get_clocks {rx_clk tx_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {rx_clk tx_clk}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode
# Scan shifting and the test bypass of the resets and the clock gate are off in this mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# axi
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set axi_arrival [at_mean_arrival axi_clk]
set_input_delay {*}$axi_arrival -max 7.3 $axi_inputs
set_input_delay {*}$axi_arrival -min 0.0 $axi_inputs
set_output_delay {*}$axi_arrival -max 7.3 $axi_outputs
set_output_delay {*}$axi_arrival -min 0.0 $axi_outputs

# frame strobe
set core_arrival [at_mean_arrival core_clk]
set_input_delay {*}$core_arrival -max 3.3 [get_ports frame_strobe]
set_input_delay {*}$core_arrival -min 0.0 [get_ports frame_strobe]

# adc, timed at the rx_clk pin
set_input_delay -clock rx_clk -max 26.0 [get_ports {adc_data* adc_valid}]
set_input_delay -clock rx_clk -min 0.0 [get_ports {adc_data* adc_valid}]

# dac, timed at the tx_clk pin
set_output_delay -clock tx_clk -max 24.0 [get_ports {dac_data* dac_valid}]
set_output_delay -clock tx_clk -min 0.0 [get_ports {dac_data* dac_valid}]

# scan ports
# Each chain is timed against the clock of its flops, in the order in which the flow stitches
# the chains from scan_in[0].
set scan_chains {core_clk 16 axi_clk 2 rx_clk 1 tx_clk 1}
set scan_periods [dict create core_clk $core_period axi_clk [expr {2 * $core_period}] rx_clk $stream_period \
  tx_clk $stream_period]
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
  # a generated clock's period reads 0 until the timer has been updated, so the table gives it
  set scan_budget [expr {0.25 * [dict get $scan_periods $clock]}]
  set_input_delay {*}$scan_arrival -max $scan_budget [get_ports $scan_inputs]
  set_input_delay {*}$scan_arrival -min 0.0 [get_ports $scan_inputs]
  set_output_delay {*}$scan_arrival -max $scan_budget [get_ports $scan_outputs]
  set_output_delay {*}$scan_arrival -min 0.0 [get_ports $scan_outputs]
}

# resets
# The reset ports are asserted asynchronously and released through each domain's synchronizer,
# so only their delay to the synchronizers is bounded and hold is not checked.
set reset_ports [get_ports {core_rst_n axi_rst_n rx_rst_n tx_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# crossings
# rx_clk and tx_clk have no phase relation to core_clk and axi_clk. Each crossing goes through
# a synchronizer or a Gray-qualified FIFO word, so its delay is bounded to one core period and
# hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks {core_clk axi_clk}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {core_clk axi_clk}] -to [get_clocks rx_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks {core_clk axi_clk}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {core_clk axi_clk}] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks {core_clk axi_clk}]
set_false_path -hold -from [get_clocks {core_clk axi_clk}] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks {core_clk axi_clk}]
set_false_path -hold -from [get_clocks {core_clk axi_clk}] -to [get_clocks tx_clk]
