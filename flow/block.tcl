namespace eval block {
  # outline
  # The core was sized at RTL freeze (commit 1f913fe) to 53% of the scan-replaced netlist with the
  # macros, and stays fixed through later RTL changes.
  variable core_width 2225.76
  variable core_height 1485.54
  variable aspect 1.5
  variable margin 10.0

  # macros
  variable channel 40.0
  # narrower gaps between macros are channels
  variable channel_limit 100.0
  variable pin_gap 250.0
  # Rows keep off the macros' well edges, and the back-to-back banks stand apart, because the
  # kit's well and Metal2 spacing rules fail where a macro edge meets a row or another macro.
  variable halo 5.0
  variable pair_gap 7.56

  # wrapper, master, edge, orientation
  variable macros {
    u_dly_even   RM_IHPSG13_2P_256x32_c2_bm_bist north R0
    u_dly_odd    RM_IHPSG13_2P_256x32_c2_bm_bist north R0
    u_dec_coef_a RM_IHPSG13_1P_256x32_c2_bm_bist south MX
    u_dec_coef_b RM_IHPSG13_1P_256x32_c2_bm_bist south MX
    u_up_table   RM_IHPSG13_1P_256x32_c2_bm_bist south MX
    u_int_coef_a RM_IHPSG13_1P_256x32_c2_bm_bist east  MX
    u_int_coef_b RM_IHPSG13_1P_256x32_c2_bm_bist east  R0
    u_down_table RM_IHPSG13_1P_256x32_c2_bm_bist west  MX
  }

  # scan chains by clock, in port order from scan_in[0]
  # The core clock's gated and ungated flops share chains, since the root gate is held open
  # while shifting.
  variable scan_length 600
  variable scan_chains {core_clk 16 axi_clk 2 rx_clk 1 tx_clk 1}

  # pins
  variable pins {
    west  {rx_clk adc_data* adc_valid frame_strobe}
    east  {tx_clk dac_data* dac_valid}
    south {s_axi_* core_clk axi_clk core_rst_n axi_rst_n rx_rst_n tx_rst_n scan_en test_mode scan_in* scan_out*}
  }
}
