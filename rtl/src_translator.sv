module src_translator
  import src_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   axi_clk,
  input  logic                   rx_clk,
  input  logic                   tx_clk,
  input  logic                   core_rst_n,
  input  logic                   axi_rst_n,
  input  logic                   rx_rst_n,
  input  logic                   tx_rst_n,

  input  logic [ADC_WIDTH-1:0]   adc_data,
  input  logic                   adc_valid,
  input  logic                   frame_strobe,
  output logic [DAC_WIDTH-1:0]   dac_data,
  output logic                   dac_valid,

  input  logic [15:0]            s_axi_awaddr,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  output logic [1:0]             s_axi_bresp,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  input  logic [15:0]            s_axi_araddr,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // clocks and resets
  logic                           core_gclk;
  logic                           gate_en;
  logic                           gate_closing;
  logic                           input_busy;
  logic                           output_busy;
  logic [1:0]                     gclk_ticks;
  logic [CORE_RESET_REGIONS-1:0]  core_rst_n_sync;
  logic                           axi_rst_n_sync;
  logic                           rx_rst_n_sync;
  logic                           tx_rst_n_sync;
  logic                           core_in_reset_axi;
  logic                           rx_in_reset_axi;
  logic                           tx_in_reset_axi;
  logic                           rx_in_reset_core;
  logic                           rx_dropping_core;
  logic                           tx_in_reset_core;
  logic                           stream_break;

  // configuration
  logic [CHANNELS-1:0]            chan_enable_axi;
  logic [CHANNELS-1:0]            chan_enable;
  logic [CHANNELS-1:0]            track;
  logic                           clock_force;
  logic [2:0]                     soft_reset;
  logic                           access_pending;
  logic [CHANNELS*32-1:0]         down_fcw;
  logic [CHANNELS*32-1:0]         up_fcw;
  logic [CHANNELS*STEP_WIDTH-1:0] step;
  logic [CHANNELS-1:0]            step_write;
  logic [CHANNELS*3-1:0]          dcode;
  logic [CHANNELS*3-1:0]          ucode;

  // swap
  logic [CHANNELS-1:0]            arm_dec;
  logic [CHANNELS-1:0]            arm_int;
  logic [CHANNELS-1:0]            arm_clear_dec;
  logic [CHANNELS-1:0]            arm_clear_int;
  logic [CHANNELS-1:0]            dec_bank;
  logic [CHANNELS-1:0]            int_bank;
  logic [CHANNELS-1:0]            dec_swap_busy;
  logic [CHANNELS-1:0]            int_swap_busy;

  // host memory ports
  logic [31:0]                    host_wdata;
  logic [31:0]                    host_wmask;
  logic                           dec_host_req;
  logic                           dec_host_expiring;
  logic                           dec_host_we;
  logic [7:0]                     dec_host_addr;
  logic                           dec_host_sel;
  logic                           dec_host_done;
  logic                           dec_host_err;
  logic [31:0]                    dec_host_rdata;
  logic                           int_host_req;
  logic                           int_host_expiring;
  logic                           int_host_we;
  logic [7:0]                     int_host_addr;
  logic                           int_host_sel;
  logic                           int_host_done;
  logic                           int_host_err;
  logic [31:0]                    int_host_rdata;
  logic                           down_host_req;
  logic                           down_host_expiring;
  logic                           down_host_we;
  logic [7:0]                     down_host_addr;
  logic                           down_host_done;
  logic                           down_host_err;
  logic [31:0]                    down_host_rdata;
  logic                           up_host_req;
  logic                           up_host_expiring;
  logic                           up_host_we;
  logic [7:0]                     up_host_addr;
  logic                           up_host_done;
  logic                           up_host_err;
  logic [31:0]                    up_host_rdata;

  // input side
  logic [31:0]                    rx_offered;
  logic [31:0]                    rx_accepted;
  logic [31:0]                    rx_resume;
  logic [95:0]                    rx_status_axi;
  logic                           input_pop;
  logic                           input_empty;
  logic [ADC_WIDTH-1:0]           input_data;
  logic                           dl_we;
  logic                           dl_odd;
  logic [7:0]                     dl_addr;
  logic [31:0]                    dl_wdata;
  logic                           job_start;
  logic [2:0]                     job_channel;
  logic [TRIGGER_WIDTH-1:0]       job_trigger;
  logic [6:0]                     job_fill;
  logic [15:0]                    job_index;
  logic [31:0]                    n_in;
  logic [CHANNELS*16-1:0]         start_n;
  logic                           dec_valid;
  logic [2:0]                     dec_channel;
  logic [15:0]                    dec_index;
  logic [TRIGGER_WIDTH-1:0]       dec_trigger;
  logic [SAMPLE_WIDTH-1:0]        dec_i;
  logic [SAMPLE_WIDTH-1:0]        dec_q;
  logic [CHANNELS*16-1:0]         swap_j;

  // output side
  logic                           request_valid;
  logic [2:0]                     request_channel;
  logic                           take_valid;
  logic [2:0]                     take_channel;
  logic                           take_first;
  logic [15:0]                    take_slot;
  logic [CHANNELS*32-1:0]         next_sample;
  logic [CHANNELS-1:0]            next_valid;
  logic [CHANNELS*2-1:0]          state;
  logic [CHANNELS*4-1:0]          fill;
  logic [CHANNELS*8-1:0]          resync_count;
  logic [CHANNELS*32-1:0]         sync;
  logic [CHANNELS-1:0]            overflow;
  logic [CHANNELS-1:0]            underflow;
  logic [2*CHANNELS-1:0]          sticky_clear;
  logic [CHANNELS*32-1:0]         trim_status;
  logic [CHANNELS*STEP_WIDTH-1:0] step_eff;
  logic                           lane_valid;
  logic [2:0]                     lane_channel;
  logic                           lane_active;
  logic                           lane_first;
  logic                           z_valid;
  logic [2:0]                     z_channel;
  logic [SAMPLE_WIDTH-1:0]        z_i;
  logic [SAMPLE_WIDTH-1:0]        z_q;
  logic [31:0]                    n_out;
  logic [CHANNELS*16-1:0]         swap_t;
  logic                           output_push;
  logic [DAC_WIDTH-1:0]           output_data;
  logic                           output_full;
  logic [FIFO_POINTER_WIDTH-1:0]  output_level;

  // scan chains are stitched by the flow
  assign scan_out = '0;

  src_clock_reset u_clock_reset (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .rx_clk(rx_clk),
    .tx_clk(tx_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .rx_rst_n(rx_rst_n),
    .tx_rst_n(tx_rst_n),
    .test_mode(test_mode),
    .soft_reset(soft_reset),
    .chan_enable(chan_enable),
    .access_pending(access_pending),
    .clock_force(clock_force),
    .input_busy(input_busy),
    .output_busy(output_busy),
    .core_gclk(core_gclk),
    .gate_en(gate_en),
    .gate_closing(gate_closing),
    .gclk_ticks(gclk_ticks),
    .core_rst_n_sync(core_rst_n_sync),
    .axi_rst_n_sync(axi_rst_n_sync),
    .rx_rst_n_sync(rx_rst_n_sync),
    .tx_rst_n_sync(tx_rst_n_sync),
    .core_in_reset_axi(core_in_reset_axi),
    .rx_in_reset_axi(rx_in_reset_axi),
    .tx_in_reset_axi(tx_in_reset_axi)
  );

  src_control u_control (
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n_sync),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .core_in_reset(core_in_reset_axi),
    .rx_in_reset(rx_in_reset_axi),
    .tx_in_reset(tx_in_reset_axi),
    .gate_en(gate_en),
    .gclk_ticks(gclk_ticks),
    .chan_enable(chan_enable_axi),
    .track(track),
    .clock_force(clock_force),
    .soft_reset(soft_reset),
    .access_pending(access_pending),
    .down_fcw(down_fcw),
    .up_fcw(up_fcw),
    .step(step),
    .step_write(step_write),
    .dcode(dcode),
    .ucode(ucode),
    .arm_dec(arm_dec),
    .arm_int(arm_int),
    .arm_clear_dec(arm_clear_dec),
    .arm_clear_int(arm_clear_int),
    .dec_bank(dec_bank),
    .int_bank(int_bank),
    .n_in(n_in),
    .n_out(n_out),
    .start_n(start_n),
    .swap_j(swap_j),
    .swap_t(swap_t),
    .state(state),
    .fill(fill),
    .resync_count(resync_count),
    .sync(sync),
    .overflow(overflow),
    .underflow(underflow),
    .sticky_clear(sticky_clear),
    .trim_status(trim_status),
    .step_eff(step_eff),
    .rx_offered(rx_status_axi[31:0]),
    .rx_accepted(rx_status_axi[63:32]),
    .rx_resume(rx_status_axi[95:64]),
    .host_wdata(host_wdata),
    .host_wmask(host_wmask),
    .dec_host_req(dec_host_req),
    .dec_host_expiring(dec_host_expiring),
    .dec_host_we(dec_host_we),
    .dec_host_addr(dec_host_addr),
    .dec_host_sel(dec_host_sel),
    .dec_host_done(dec_host_done),
    .dec_host_err(dec_host_err),
    .dec_host_rdata(dec_host_rdata),
    .int_host_req(int_host_req),
    .int_host_expiring(int_host_expiring),
    .int_host_we(int_host_we),
    .int_host_addr(int_host_addr),
    .int_host_sel(int_host_sel),
    .int_host_done(int_host_done),
    .int_host_err(int_host_err),
    .int_host_rdata(int_host_rdata),
    .down_host_req(down_host_req),
    .down_host_expiring(down_host_expiring),
    .down_host_we(down_host_we),
    .down_host_addr(down_host_addr),
    .down_host_done(down_host_done),
    .down_host_err(down_host_err),
    .down_host_rdata(down_host_rdata),
    .up_host_req(up_host_req),
    .up_host_expiring(up_host_expiring),
    .up_host_we(up_host_we),
    .up_host_addr(up_host_addr),
    .up_host_done(up_host_done),
    .up_host_err(up_host_err),
    .up_host_rdata(up_host_rdata)
  );

  // Every core user reads this one copy of the enables, so that a change,
  // an axi reset's clear included, reaches all units on the same core edge.
  always_ff @(posedge core_clk or negedge core_rst_n_sync[RESET_CONTROL]) begin
    if (!core_rst_n_sync[RESET_CONTROL]) begin
      chan_enable <= '0;
    end else begin
      chan_enable <= chan_enable_axi;
    end
  end

  src_swap u_swap (
    .core_clk(core_clk),
    .core_gclk(core_gclk),
    .rst_n(core_rst_n_sync[RESET_CONTROL]),
    .gate_en(gate_en),
    .frame_strobe(frame_strobe),
    .arm_dec(arm_dec),
    .arm_int(arm_int),
    .dec_bank(dec_bank),
    .int_bank(int_bank),
    .dec_swap_busy(dec_swap_busy),
    .int_swap_busy(int_swap_busy),
    .arm_clear_dec(arm_clear_dec),
    .arm_clear_int(arm_clear_int)
  );

  // rx counters to the axi domain
  src_toggle_sync #(.WIDTH(96)) u_rx_status (
    .src_clk(rx_clk),
    .src_rst_n(rx_rst_n_sync),
    .src_data({rx_resume, rx_accepted, rx_offered}),
    .dst_clk(axi_clk),
    .dst_rst_n(axi_rst_n_sync),
    .dst_clear(rx_in_reset_axi),
    .dst_data(rx_status_axi)
  );

  // input side
  src_input_fifo u_input_fifo (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n_sync),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .rx_offered(rx_offered),
    .rx_accepted(rx_accepted),
    .rx_resume(rx_resume),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n_sync[RESET_INPUT]),
    .rx_in_reset_core(rx_in_reset_core),
    .rx_dropping_core(rx_dropping_core),
    .gate_en(gate_en),
    .pop(input_pop),
    .empty(input_empty),
    .data(input_data)
  );

  src_down_mixer u_down_mixer (
    .core_gclk(core_gclk),
    .core_rst_n(core_rst_n_sync[RESET_INPUT]),
    .chan_enable(chan_enable),
    .down_fcw(down_fcw),
    .dcode(dcode),
    .fifo_empty(input_empty),
    .fifo_data(input_data),
    .pop(input_pop),
    .gate_closing(gate_closing),
    .input_busy(input_busy),
    .dl_we(dl_we),
    .dl_odd(dl_odd),
    .dl_addr(dl_addr),
    .dl_wdata(dl_wdata),
    .job_start(job_start),
    .job_channel(job_channel),
    .job_trigger(job_trigger),
    .job_fill(job_fill),
    .job_index(job_index),
    .n_in(n_in),
    .start_n(start_n),
    .down_host_req(down_host_req),
    .down_host_expiring(down_host_expiring),
    .down_host_we(down_host_we),
    .down_host_addr(down_host_addr),
    .down_host_wdata(host_wdata),
    .down_host_wmask(host_wmask),
    .down_host_done(down_host_done),
    .down_host_err(down_host_err),
    .down_host_rdata(down_host_rdata)
  );

  src_decimator u_decimator (
    .core_gclk(core_gclk),
    .core_rst_n(core_rst_n_sync[RESET_INPUT]),
    .chan_enable(chan_enable),
    .dec_bank(dec_bank),
    .dec_swap_busy(dec_swap_busy),
    .dl_we(dl_we),
    .dl_odd(dl_odd),
    .dl_addr(dl_addr),
    .dl_wdata(dl_wdata),
    .job_start(job_start),
    .job_channel(job_channel),
    .job_trigger(job_trigger),
    .job_fill(job_fill),
    .job_index(job_index),
    .dec_valid(dec_valid),
    .dec_channel(dec_channel),
    .dec_index(dec_index),
    .dec_trigger(dec_trigger),
    .dec_i(dec_i),
    .dec_q(dec_q),
    .swap_j(swap_j),
    .dec_host_req(dec_host_req),
    .dec_host_expiring(dec_host_expiring),
    .dec_host_we(dec_host_we),
    .dec_host_addr(dec_host_addr),
    .dec_host_sel(dec_host_sel),
    .dec_host_wdata(host_wdata),
    .dec_host_wmask(host_wmask),
    .dec_host_done(dec_host_done),
    .dec_host_err(dec_host_err),
    .dec_host_rdata(dec_host_rdata)
  );

  // output side
  assign stream_break = rx_in_reset_core | rx_dropping_core | tx_in_reset_core;

  src_resampler u_resampler (
    .core_gclk(core_gclk),
    .core_rst_n(core_rst_n_sync[RESET_OUTPUT]),
    .chan_enable(chan_enable),
    .track(track),
    .step(step),
    .step_write(step_write),
    .dcode(dcode),
    .n_in(n_in[TRIGGER_WIDTH-1:0]),
    .stream_break(stream_break),
    .dec_valid(dec_valid),
    .dec_channel(dec_channel),
    .dec_index(dec_index),
    .dec_trigger(dec_trigger),
    .dec_i(dec_i),
    .dec_q(dec_q),
    .request_valid(request_valid),
    .request_channel(request_channel),
    .take_valid(take_valid),
    .take_channel(take_channel),
    .take_first(take_first),
    .take_slot(take_slot),
    .next_sample(next_sample),
    .next_valid(next_valid),
    .state(state),
    .fill(fill),
    .resync_count(resync_count),
    .sync(sync),
    .overflow(overflow),
    .underflow(underflow),
    .sticky_clear(sticky_clear),
    .trim_status(trim_status),
    .step_eff(step_eff)
  );

  src_interpolator u_interpolator (
    .core_gclk(core_gclk),
    .core_rst_n(core_rst_n_sync[RESET_OUTPUT]),
    .ucode(ucode),
    .int_bank(int_bank),
    .int_swap_busy(int_swap_busy),
    .fifo_full(output_full),
    .fifo_level(output_level),
    .push(output_push),
    .gate_closing(gate_closing),
    .output_busy(output_busy),
    .state(state),
    .next_sample(next_sample),
    .next_valid(next_valid),
    .request_valid(request_valid),
    .request_channel(request_channel),
    .take_valid(take_valid),
    .take_channel(take_channel),
    .take_first(take_first),
    .take_slot(take_slot),
    .lane_valid(lane_valid),
    .lane_channel(lane_channel),
    .lane_active(lane_active),
    .lane_first(lane_first),
    .z_valid(z_valid),
    .z_channel(z_channel),
    .z_i(z_i),
    .z_q(z_q),
    .int_host_req(int_host_req),
    .int_host_expiring(int_host_expiring),
    .int_host_we(int_host_we),
    .int_host_addr(int_host_addr),
    .int_host_sel(int_host_sel),
    .int_host_wdata(host_wdata),
    .int_host_wmask(host_wmask),
    .int_host_done(int_host_done),
    .int_host_err(int_host_err),
    .int_host_rdata(int_host_rdata),
    .n_out(n_out),
    .swap_t(swap_t)
  );

  src_up_mixer u_up_mixer (
    .core_gclk(core_gclk),
    .core_rst_n(core_rst_n_sync[RESET_OUTPUT]),
    .chan_enable(chan_enable),
    .up_fcw(up_fcw),
    .lane_valid(lane_valid),
    .lane_channel(lane_channel),
    .lane_active(lane_active),
    .lane_first(lane_first),
    .z_valid(z_valid),
    .z_channel(z_channel),
    .z_i(z_i),
    .z_q(z_q),
    .up_host_req(up_host_req),
    .up_host_expiring(up_host_expiring),
    .up_host_we(up_host_we),
    .up_host_addr(up_host_addr),
    .up_host_wdata(host_wdata),
    .up_host_wmask(host_wmask),
    .up_host_done(up_host_done),
    .up_host_err(up_host_err),
    .up_host_rdata(up_host_rdata),
    .push(output_push),
    .push_data(output_data)
  );

  src_output_fifo u_output_fifo (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n_sync[RESET_OUTPUT]),
    .gate_en(gate_en),
    .push(output_push),
    .push_data(output_data),
    .full(output_full),
    .level(output_level),
    .tx_in_reset_core(tx_in_reset_core),
    .tx_clk(tx_clk),
    .tx_rst_n(tx_rst_n_sync),
    .dac_data(dac_data),
    .dac_valid(dac_valid)
  );

endmodule
