module src_up_mixer
  import src_pkg::*;
(
  input  logic                     core_gclk,
  input  logic                     core_rst_n,

  input  logic [CHANNELS-1:0]      chan_enable,
  input  logic [CHANNELS*32-1:0]   up_fcw,

  input  logic                     lane_valid,
  input  logic [2:0]               lane_channel,
  input  logic                     lane_active,
  input  logic                     lane_first,
  input  logic                     z_valid,
  input  logic [2:0]               z_channel,
  input  logic [SAMPLE_WIDTH-1:0]  z_i,
  input  logic [SAMPLE_WIDTH-1:0]  z_q,

  input  logic                     up_host_req,
  input  logic                     up_host_expiring,
  input  logic                     up_host_we,
  input  logic [7:0]               up_host_addr,
  input  logic [31:0]              up_host_wdata,
  input  logic [31:0]              up_host_wmask,
  output logic                     up_host_done,
  output logic                     up_host_err,
  output logic [31:0]              up_host_rdata,

  output logic                     push,
  output logic [DAC_WIDTH-1:0]     push_data
);

  localparam int PRODUCT_WIDTH = 26;
  localparam int TERM_WIDTH = 34;
  localparam int SUM_WIDTH = 38;

  localparam logic [1:0] HOST_IDLE = 2'd0;
  localparam logic [1:0] HOST_READ = 2'd1;
  localparam logic [1:0] HOST_DONE = 2'd2;

  // up nco
  logic [CHANNELS-1:0][PHASE_WIDTH-1:0] accumulator;
  logic                                 nco_valid;
  logic [2:0]                           nco_channel;
  logic                                 nco_active;
  logic                                 nco_first;
  logic [PHASE_WIDTH-1:0]               nco_held;
  logic [PHASE_WIDTH-1:0]               nco_step;
  logic [PHASE_WIDTH-1:0]               nco_phase;
  logic                                 read_now;

  // table macro
  logic                                 table_enable;
  logic                                 table_write;
  logic [7:0]                           table_address;
  logic [31:0]                          table_write_data;
  logic [31:0]                          table_write_mask;
  logic [31:0]                          table_read;
  logic [31:0]                          table_data;

  // host access
  logic [1:0]                           host_state;
  logic [1:0]                           host_delay;
  logic                                 host_request;
  logic                                 host_refuse;
  logic                                 host_go;

  // mixer and summer pipeline
  logic                                 stage3_valid;
  logic [2:0]                           stage3_channel;
  logic                                 stage3_active;
  logic [1:0]                           stage3_quadrant;
  logic                                 stage4_valid;
  logic [2:0]                           stage4_channel;
  logic                                 stage4_active;
  logic [1:0]                           stage4_quadrant;
  logic                                 stage5_valid;
  logic [2:0]                           stage5_channel;
  logic                                 stage5_active;
  logic [1:0]                           stage5_quadrant;
  logic signed [15:0]                   table_cos;
  logic signed [15:0]                   table_sin;
  logic                                 stage6_valid;
  logic [2:0]                           stage6_channel;
  logic                                 stage6_active;
  logic signed [16:0]                   mix_cos;
  logic signed [16:0]                   mix_sin;
  logic                                 stage7_valid;
  logic [2:0]                           stage7_channel;
  logic                                 stage7_active;
  logic signed [PRODUCT_WIDTH-1:0]      high_i;
  logic signed [PRODUCT_WIDTH-1:0]      high_q;
  logic signed [PRODUCT_WIDTH-1:0]      low_i;
  logic signed [PRODUCT_WIDTH-1:0]      low_q;
  logic                                 stage8_valid;
  logic [2:0]                           stage8_channel;
  logic signed [TERM_WIDTH-1:0]         term;
  logic signed [SUM_WIDTH-1:0]          sum;
  logic                                 sum_ready;
  logic signed [SUM_WIDTH-1:0]          rounded;
  logic signed [SUM_WIDTH-16:0]         scaled;

  // lane control from the interpolator, one stage to line up with z
  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      nco_valid <= 1'b0;
      nco_active <= 1'b0;
      nco_first <= 1'b0;
    end else begin
      nco_valid <= lane_valid;
      nco_active <= lane_valid && lane_active;
      nco_first <= lane_first;
    end
  end

  // A channel's accumulator is written once per slot, so it is selected
  // here a cycle ahead of its update without a hazard.
  always_ff @(posedge core_gclk) begin
    nco_channel <= lane_channel;
    nco_held <= accumulator[lane_channel];
    nco_step <= up_fcw[32*lane_channel +: 32];
  end

  // phase used in this slot, then the step; zero while the channel is idle
  assign nco_phase = nco_first ? '0 : nco_held;
  assign read_now = nco_active;

  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      accumulator <= '0;
    end else if (nco_valid) begin
      accumulator[nco_channel] <= nco_active ? nco_phase + nco_step : '0;
    end
  end

  // The axi domain reads the host handshake on axi_clk, so the core reset
  // clears it through a register, on a clock edge, and never between two
  // edges.
  logic synchronous_clear;
  logic request_seen;

  always_ff @(posedge core_gclk) begin
    synchronous_clear <= !core_rst_n;
  end

  // A request is taken one edge after it is seen, when the enable copy has
  // caught up with any CTRL write answered before the request. Without it a
  // request that waits for a stopped core clock meets the copy's first update.
  always_ff @(posedge core_gclk) begin
    if (synchronous_clear) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= up_host_req;
    end
  end

  // host access only while every channel is disabled, in a cycle with no
  // datapath read
  assign host_request = up_host_req && request_seen && !up_host_expiring && (host_state == HOST_IDLE);
  assign host_refuse = host_request && (|chan_enable);
  assign host_go = host_request && !(|chan_enable) && !read_now;

  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      table_enable <= 1'b0;
      table_write <= 1'b0;
    end else begin
      table_enable <= read_now || host_go;
      table_write <= host_go && up_host_we;
    end
  end

  always_ff @(posedge core_gclk) begin
    table_address <= host_go ? up_host_addr : nco_phase[29:22];
    table_write_data <= up_host_wdata;
    table_write_mask <= up_host_wmask;
  end

  src_sram_1p u_up_table (
    .clk        (core_gclk),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (table_write_data),
    .write_mask (table_write_mask),
    .read_data  (table_read)
  );

  // macro output registered with nothing in front
  always_ff @(posedge core_gclk) begin
    table_data <= table_read;
  end

  always_ff @(posedge core_gclk) begin
    if (synchronous_clear) begin
      host_state <= HOST_IDLE;
      host_delay <= '0;
      up_host_err <= 1'b0;
      up_host_rdata <= '0;
    end else begin
      case (host_state)
        HOST_IDLE: begin
          host_delay <= '0;
          if (host_refuse) begin
            host_state <= HOST_DONE;
            up_host_err <= 1'b1;
          end else if (host_go) begin
            host_state <= up_host_we ? HOST_DONE : HOST_READ;
            up_host_err <= 1'b0;
          end
        end

        HOST_READ: begin
          if (!up_host_req) begin
            host_state <= HOST_IDLE;
          end else if (host_delay == 2'd2) begin
            host_state <= HOST_DONE;
            up_host_rdata <= table_data;
          end else begin
            host_delay <= host_delay + 2'd1;
          end
        end

        default: begin
          if (!up_host_req) begin
            host_state <= HOST_IDLE;
            up_host_err <= 1'b0;
          end
        end
      endcase
    end
  end

  assign up_host_done = host_state == HOST_DONE;

  // control pipeline
  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage3_valid <= 1'b0;
      stage3_active <= 1'b0;
      stage4_valid <= 1'b0;
      stage4_active <= 1'b0;
      stage5_valid <= 1'b0;
      stage5_active <= 1'b0;
      stage6_valid <= 1'b0;
      stage6_active <= 1'b0;
      stage7_valid <= 1'b0;
      stage7_active <= 1'b0;
      stage8_valid <= 1'b0;
    end else begin
      stage3_valid <= nco_valid;
      stage3_active <= nco_active;
      stage4_valid <= stage3_valid;
      stage4_active <= stage3_active;
      stage5_valid <= stage4_valid;
      stage5_active <= stage4_active;
      stage6_valid <= stage5_valid;
      stage6_active <= stage5_active;
      stage7_valid <= stage6_valid;
      stage7_active <= stage6_active;
      stage8_valid <= stage7_valid;
    end
  end

  always_ff @(posedge core_gclk) begin
    stage3_channel <= nco_channel;
    stage3_quadrant <= nco_phase[31:30];
    stage4_channel <= stage3_channel;
    stage4_quadrant <= stage3_quadrant;
    stage5_channel <= stage4_channel;
    stage5_quadrant <= stage4_quadrant;
    stage6_channel <= stage5_channel;
    stage7_channel <= stage6_channel;
    stage8_channel <= stage7_channel;
  end

  // quadrant
  assign table_cos = $signed(table_data[15:0]);
  assign table_sin = $signed(table_data[31:16]);

  always_ff @(posedge core_gclk) begin
    case (stage5_quadrant)
      2'd0: begin
        mix_cos <= 17'(table_cos);
        mix_sin <= 17'(table_sin);
      end
      2'd1: begin
        mix_cos <= -17'(table_sin);
        mix_sin <= 17'(table_cos);
      end
      2'd2: begin
        mix_cos <= -17'(table_cos);
        mix_sin <= -17'(table_sin);
      end
      default: begin
        mix_cos <= 17'(table_sin);
        mix_sin <= -17'(table_cos);
      end
    endcase
  end

  // real part of the product, multiplied on the bytes of z and added in
  // the next cycle so that each stage stays inside the slow-corner budget
  always_ff @(posedge core_gclk) begin
    high_i <= $signed(z_i[15:8]) * mix_cos;
    high_q <= $signed(z_q[15:8]) * mix_sin;
    low_i <= $signed({1'b0, z_i[7:0]}) * mix_cos;
    low_q <= $signed({1'b0, z_q[7:0]}) * mix_sin;
  end

  always_ff @(posedge core_gclk) begin
    if (stage7_active) begin
      term <= (TERM_WIDTH'(high_i) <<< 8) + TERM_WIDTH'(low_i) - (TERM_WIDTH'(high_q) <<< 8) - TERM_WIDTH'(low_q);
    end else begin
      term <= '0;
    end
  end

  // summer over the eight channels of a slot
  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sum <= '0;
      sum_ready <= 1'b0;
    end else begin
      sum_ready <= stage8_valid && (stage8_channel == 3'(CHANNELS - 1));
      if (stage8_valid) begin
        if (stage8_channel == 3'd0) begin
          sum <= SUM_WIDTH'(term);
        end else begin
          sum <= sum + SUM_WIDTH'(term);
        end
      end
    end
  end

  assign rounded = sum + SUM_WIDTH'(16384);
  assign scaled = rounded[SUM_WIDTH-1:15];

  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      push <= 1'b0;
      push_data <= '0;
    end else begin
      push <= sum_ready;
      if (sum_ready) begin
        if (scaled > (SUM_WIDTH-15)'(32767)) begin
          push_data <= 16'h7fff;
        end else if (scaled < -(SUM_WIDTH-15)'(32768)) begin
          push_data <= 16'h8000;
        end else begin
          push_data <= scaled[DAC_WIDTH-1:0];
        end
      end
    end
  end

  // z arrives in the cycle that the multipliers use it
  always @(posedge core_gclk) begin
    if (core_rst_n) begin
      assert (z_valid == stage6_valid);
      if (z_valid) begin
        assert (z_channel == stage6_channel);
      end
    end
  end

endmodule
