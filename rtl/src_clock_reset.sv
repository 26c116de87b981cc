module src_clock_reset
  import src_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          axi_clk,
  input  logic                          rx_clk,
  input  logic                          tx_clk,
  input  logic                          core_rst_n,
  input  logic                          axi_rst_n,
  input  logic                          rx_rst_n,
  input  logic                          tx_rst_n,
  input  logic                          test_mode,
  input  logic [2:0]                    soft_reset,
  input  logic [CHANNELS-1:0]           chan_enable,
  input  logic                          access_pending,
  input  logic                          clock_force,
  input  logic                          input_busy,
  input  logic                          output_busy,
  output logic                          core_gclk,
  output logic                          gate_en,
  output logic                          gate_closing,
  output logic [1:0]                    gclk_ticks,
  output logic [CORE_RESET_REGIONS-1:0] core_rst_n_sync,
  output logic                          axi_rst_n_sync,
  output logic                          rx_rst_n_sync,
  output logic                          tx_rst_n_sync,
  output logic                          core_in_reset_axi,
  output logic                          rx_in_reset_axi,
  output logic                          tx_in_reset_axi
);

  localparam int HOLDOFF_WIDTH = $clog2(GATE_HOLDOFF);

  logic                     core_rst_n_join;
  logic                     rx_rst_n_join;
  logic                     tx_rst_n_join;
  logic                     core_rst_n_stage2;
  logic                     clock_request;
  logic [HOLDOFF_WIDTH-1:0] holdoff;
  logic                     core_out_of_reset_axi;
  logic                     rx_out_of_reset_axi;
  logic                     tx_out_of_reset_axi;

  // soft resets join the port resets ahead of the synchronizers, masked in
  // test_mode because the register bits are scan flops
  assign core_rst_n_join = core_rst_n & ~(soft_reset[0] & ~test_mode);
  assign rx_rst_n_join = rx_rst_n & ~(soft_reset[1] & ~test_mode);
  assign tx_rst_n_join = tx_rst_n & ~(soft_reset[2] & ~test_mode);

  // reset synchronizers
  src_reset_sync #(.COPIES(CORE_RESET_REGIONS)) u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n_join),
    .test_mode(test_mode),
    .rst_n_sync(core_rst_n_stage2),
    .rst_n_copy(core_rst_n_sync)
  );

  src_reset_sync u_axi_reset (
    .clk(axi_clk),
    .rst_n(axi_rst_n),
    .test_mode(test_mode),
    .rst_n_sync(axi_rst_n_sync),
    .rst_n_copy()
  );

  src_reset_sync u_rx_reset (
    .clk(rx_clk),
    .rst_n(rx_rst_n_join),
    .test_mode(test_mode),
    .rst_n_sync(rx_rst_n_sync),
    .rst_n_copy()
  );

  src_reset_sync u_tx_reset (
    .clk(tx_clk),
    .rst_n(tx_rst_n_join),
    .test_mode(test_mode),
    .rst_n_sync(tx_rst_n_sync),
    .rst_n_copy()
  );

  // Root gate enable with hold-off. No slot starts once the hold-off has run
  // out, and the gate stays open until the started slots are complete, so
  // that the closed gate never freezes a slot that N_IN or N_OUT has counted.
  assign clock_request = (|chan_enable) | access_pending | clock_force;

  always_ff @(posedge core_clk or negedge core_rst_n_stage2) begin
    if (!core_rst_n_stage2) begin
      holdoff <= HOLDOFF_WIDTH'(GATE_HOLDOFF - 1);
      gate_en <= 1'b1;
      gate_closing <= 1'b0;
    end else begin
      if (clock_request) begin
        holdoff <= HOLDOFF_WIDTH'(GATE_HOLDOFF - 1);
      end else if (holdoff != '0) begin
        holdoff <= holdoff - 1'b1;
      end
      gate_en <= clock_request | (holdoff != '0) | input_busy | output_busy;
      gate_closing <= !clock_request && (holdoff <= HOLDOFF_WIDTH'(1));
    end
  end

  src_clock_gate u_root_gate (
    .clk(core_clk),
    .enable(gate_en),
    .test_enable(test_mode),
    .gated_clk(core_gclk)
  );

  // Gated edge count, for the axi side to see that the gated logic stepped.
  // The axi domain reads it on axi_clk, so the reset clears it through a
  // register, on a clock edge.
  logic synchronous_clear;

  always_ff @(posedge core_gclk) begin
    synchronous_clear <= !core_rst_n_stage2;
  end

  always_ff @(posedge core_gclk) begin
    if (synchronous_clear) begin
      gclk_ticks <= '0;
    end else begin
      gclk_ticks <= gclk_ticks + 1'b1;
    end
  end

  // domain resets as seen by the axi domain
  src_sync #(.WIDTH(3)) u_domain_sync (
    .clk(axi_clk),
    .rst_n(axi_rst_n_sync),
    .d({tx_rst_n_sync, rx_rst_n_sync, core_rst_n_sync[RESET_CONTROL]}),
    .q({tx_out_of_reset_axi, rx_out_of_reset_axi, core_out_of_reset_axi})
  );

  assign core_in_reset_axi = ~core_out_of_reset_axi;
  assign rx_in_reset_axi = ~rx_out_of_reset_axi;
  assign tx_in_reset_axi = ~tx_out_of_reset_axi;

endmodule
