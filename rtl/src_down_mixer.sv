module src_down_mixer
  import src_pkg::*;
(
  input  logic                           core_gclk,
  input  logic                           core_rst_n,

  input  logic [CHANNELS-1:0]            chan_enable,
  input  logic [CHANNELS*PHASE_WIDTH-1:0] down_fcw,
  input  logic [CHANNELS*3-1:0]          dcode,

  input  logic                           fifo_empty,
  input  logic [ADC_WIDTH-1:0]           fifo_data,
  output logic                           pop,
  input  logic                           gate_closing,
  output logic                           input_busy,

  output logic                           dl_we,
  output logic                           dl_odd,
  output logic [7:0]                     dl_addr,
  output logic [31:0]                    dl_wdata,

  output logic                           job_start,
  output logic [2:0]                     job_channel,
  output logic [TRIGGER_WIDTH-1:0]       job_trigger,
  output logic [6:0]                     job_fill,
  output logic [15:0]                    job_index,

  output logic [31:0]                    n_in,
  output logic [CHANNELS*16-1:0]         start_n,

  input  logic                           down_host_req,
  input  logic                           down_host_expiring,
  input  logic                           down_host_we,
  input  logic [7:0]                     down_host_addr,
  input  logic [31:0]                    down_host_wdata,
  input  logic [31:0]                    down_host_wmask,
  output logic                           down_host_done,
  output logic                           down_host_err,
  output logic [31:0]                    down_host_rdata
);

  localparam logic [6:0] FILL_FULL = 7'(TAPS);

  // input slots
  logic                 slot_active;
  logic                 slot_boundary;
  logic [2:0]           slot_cycle;
  logic [15:0]          slot_n;
  logic [ADC_WIDTH-1:0] slot_sample;
  logic                 popped;

  // slot_boundary is kept as a register, equal to !slot_active || slot_cycle == 7
  assign pop = slot_boundary && !fifo_empty && !gate_closing;
  assign input_busy = slot_active;

  // The axi domain reads N_IN, START and the host handshake on axi_clk, so the
  // core reset clears them through a register, on a clock edge, and never
  // between two edges.
  logic synchronous_clear;

  always_ff @(posedge core_gclk) begin
    synchronous_clear <= !core_rst_n;
  end

  // pops are at least eight cycles apart, so the count is taken one cycle late to
  // keep the 32-bit increment off the pop path
  always_ff @(posedge core_gclk) begin
    if (synchronous_clear) begin
      popped <= 1'b0;
      n_in <= '0;
    end else begin
      popped <= pop;
      if (popped) begin
        n_in <= n_in + 32'd1;
      end
    end
  end

  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_active <= 1'b0;
      slot_boundary <= 1'b1;
      slot_cycle <= '0;
      slot_n <= '0;
      slot_sample <= '0;
    end else if (pop) begin
      slot_active <= 1'b1;
      slot_boundary <= 1'b0;
      slot_cycle <= '0;
      slot_n <= n_in[15:0];
      slot_sample <= fifo_data;
    end else if (slot_boundary) begin
      slot_active <= 1'b0;
    end else begin
      slot_boundary <= (slot_cycle == 3'd6);
      slot_cycle <= slot_cycle + 3'd1;
    end
  end

  // per-channel state
  logic [CHANNELS-1:0]                  running;
  logic [CHANNELS-1:0][PHASE_WIDTH-1:0] phase_acc;
  logic [CHANNELS-1:0][6:0]             fill;
  logic [CHANNELS-1:0][2:0]             frame;
  logic [CHANNELS-1:0][15:0]            index;
  logic [CHANNELS-1:0][15:0]            start_record;

  assign start_n = start_record;

  // stage a: channel c in slot cycle c, state select and table address
  logic                   channel_on;
  logic                   starting;
  logic [PHASE_WIDTH-1:0] phase_selected;

  assign channel_on = slot_active && chan_enable[slot_cycle];
  assign starting = channel_on && !running[slot_cycle];
  assign phase_selected = starting ? '0 : phase_acc[slot_cycle];

  logic                    stage1_valid;
  logic                    stage1_starting;
  logic                    stage1_last;
  logic [2:0]              stage1_channel;
  logic [PHASE_WIDTH-1:0]  stage1_phase;
  logic [PHASE_WIDTH-1:0]  stage1_fcw;
  logic [6:0]              stage1_fill;
  logic [2:0]              stage1_frame;
  logic [2:0]              stage1_dcode;
  logic [15:0]             stage1_index;
  logic                    stage1_frame_edge;
  logic [15:0]             stage1_n;
  logic [ADC_WIDTH-1:0]    stage1_sample;

  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      running <= '0;
      stage1_valid <= 1'b0;
      stage1_starting <= 1'b0;
      stage1_last <= 1'b0;
      stage1_channel <= '0;
      stage1_phase <= '0;
      stage1_fcw <= '0;
      stage1_fill <= '0;
      stage1_frame <= '0;
      stage1_dcode <= '0;
      stage1_index <= '0;
      stage1_frame_edge <= 1'b0;
      stage1_n <= '0;
      stage1_sample <= '0;
    end else begin
      // state is only held while enabled, a disable clears it in any cycle
      running <= running & chan_enable;
      if (channel_on) begin
        running[slot_cycle] <= 1'b1;
      end

      stage1_valid <= channel_on;
      stage1_starting <= starting;
      stage1_last <= slot_active && (slot_cycle == 3'd7);
      stage1_channel <= slot_cycle;
      stage1_phase <= phase_selected;
      stage1_fcw <= down_fcw[slot_cycle*PHASE_WIDTH +: PHASE_WIDTH];
      stage1_fill <= fill[slot_cycle];
      stage1_frame <= frame[slot_cycle];
      stage1_dcode <= dcode[slot_cycle*3 +: 3];
      stage1_index <= index[slot_cycle];
      stage1_frame_edge <= (slot_n[4:0] == {slot_cycle, 2'b11});
      stage1_n <= slot_n;
      stage1_sample <= slot_sample;
    end
  end

  // stage 1: state update and trigger; channel c is read again in stage a
  // no earlier than six cycles after this write
  logic [6:0]  fill_now;
  logic [6:0]  fill_next;
  logic [2:0]  frame_now;
  logic [3:0]  frame_step;
  logic [3:0]  frame_period;
  logic [2:0]  frame_next;
  logic [15:0] index_now;
  logic        trigger;

  assign fill_now = stage1_starting ? '0 : stage1_fill;
  assign fill_next = (fill_now == FILL_FULL) ? FILL_FULL : fill_now + 7'd1;
  assign frame_now = stage1_starting ? '0 : stage1_frame;
  assign index_now = stage1_starting ? '0 : stage1_index;

  // frame counter, modulo the decimation ratio over 32
  assign frame_step = {1'b0, frame_now} + 4'd1;
  assign frame_period = {1'b0, stage1_dcode} + 4'd1;
  assign frame_next = 3'(frame_step % frame_period);
  assign trigger = stage1_valid && stage1_frame_edge && (frame_now == 3'd0);

  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase_acc <= '0;
      fill <= '0;
      frame <= '0;
      index <= '0;
    end else if (stage1_valid) begin
      phase_acc[stage1_channel] <= stage1_phase + stage1_fcw;
      fill[stage1_channel] <= fill_next;
      frame[stage1_channel] <= stage1_frame_edge ? frame_next : frame_now;
      index[stage1_channel] <= trigger ? index_now + 16'd1 : index_now;
    end
  end

  always_ff @(posedge core_gclk) begin
    if (synchronous_clear) begin
      start_record <= '0;
    end else if (stage1_valid && stage1_starting) begin
      start_record[stage1_channel] <= stage1_n;
    end
  end

  // job requests, launched together after stage 1 of channel 7
  logic job_pending;

  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      job_pending <= 1'b0;
      job_start <= 1'b0;
      job_channel <= '0;
      job_trigger <= '0;
      job_fill <= '0;
      job_index <= '0;
    end else begin
      if (trigger) begin
        job_channel <= stage1_channel;
        job_trigger <= stage1_n[TRIGGER_WIDTH-1:0];
        job_fill <= fill_next;
        job_index <= index_now;
      end
      if (stage1_last) begin
        job_start <= job_pending || trigger;
        job_pending <= 1'b0;
      end else begin
        job_start <= 1'b0;
        job_pending <= job_pending || trigger;
      end
    end
  end

  // down table
  logic        table_enable;
  logic        table_write;
  logic [7:0]  table_address;
  logic [31:0] table_write_data;
  logic [31:0] table_write_mask;
  logic [31:0] table_read_data;
  logic [31:0] table_word;

  src_sram_1p u_down_table (
    .clk        (core_gclk),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (table_write_data),
    .write_mask (table_write_mask),
    .read_data  (table_read_data)
  );

  // the host read data is taken from here, so it stays off the reset
  always_ff @(posedge core_gclk) begin
    table_word <= table_read_data;
  end

  // sample and slot data alongside the table read
  logic                 stage2_valid;
  logic [2:0]           stage2_channel;
  logic [1:0]           stage2_quadrant;
  logic [ADC_WIDTH-1:0] stage2_sample;
  logic                 stage2_odd;
  logic [4:0]           stage2_word;
  logic                 stage3_valid;
  logic [2:0]           stage3_channel;
  logic [1:0]           stage3_quadrant;
  logic [ADC_WIDTH-1:0] stage3_sample;
  logic                 stage3_odd;
  logic [4:0]           stage3_word;

  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage2_valid <= 1'b0;
      stage2_channel <= '0;
      stage2_quadrant <= '0;
      stage2_sample <= '0;
      stage2_odd <= 1'b0;
      stage2_word <= '0;
      stage3_valid <= 1'b0;
      stage3_channel <= '0;
      stage3_quadrant <= '0;
      stage3_sample <= '0;
      stage3_odd <= 1'b0;
      stage3_word <= '0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_channel <= stage1_channel;
      stage2_quadrant <= stage1_phase[31:30];
      stage2_sample <= stage1_sample;
      stage2_odd <= stage1_n[0];
      stage2_word <= stage1_n[5:1];
      stage3_valid <= stage2_valid;
      stage3_channel <= stage2_channel;
      stage3_quadrant <= stage2_quadrant;
      stage3_sample <= stage2_sample;
      stage3_odd <= stage2_odd;
      stage3_word <= stage2_word;
    end
  end

  // quadrant: ci is C, -S, -C, S and si is -S, -C, S, C, so the multiplier
  // operands are picked here and the sign is applied when rounding
  logic                    stage4_valid;
  logic [2:0]              stage4_channel;
  logic                    stage4_odd;
  logic [4:0]              stage4_word;
  logic                    stage4_negate_i;
  logic                    stage4_negate_q;
  logic signed [ADC_WIDTH-1:0] stage4_sample;
  logic signed [15:0]      operand_i;
  logic signed [15:0]      operand_q;

  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage4_valid <= 1'b0;
      stage4_channel <= '0;
      stage4_odd <= 1'b0;
      stage4_word <= '0;
      stage4_negate_i <= 1'b0;
      stage4_negate_q <= 1'b0;
      stage4_sample <= '0;
      operand_i <= '0;
      operand_q <= '0;
    end else begin
      stage4_valid <= stage3_valid;
      stage4_channel <= stage3_channel;
      stage4_odd <= stage3_odd;
      stage4_word <= stage3_word;
      stage4_negate_i <= stage3_quadrant[1] ^ stage3_quadrant[0];
      stage4_negate_q <= !stage3_quadrant[1];
      stage4_sample <= stage3_sample;
      operand_i <= stage3_quadrant[0] ? table_word[31:16] : table_word[15:0];
      operand_q <= stage3_quadrant[0] ? table_word[15:0] : table_word[31:16];
    end
  end

  // mixer products, two cycles
  localparam int MIXED = ADC_WIDTH + 16;

  logic signed [MIXED-1:0] product_i;
  logic signed [MIXED-1:0] product_q;

  src_multiplier #(
    .A_WIDTH (ADC_WIDTH),
    .B_WIDTH (16)
  ) u_multiply_i (
    .clk     (core_gclk),
    .rst_n   (core_rst_n),
    .a       (stage4_sample),
    .b       (operand_i),
    .product (product_i)
  );

  src_multiplier #(
    .A_WIDTH (ADC_WIDTH),
    .B_WIDTH (16)
  ) u_multiply_q (
    .clk     (core_gclk),
    .rst_n   (core_rst_n),
    .a       (stage4_sample),
    .b       (operand_q),
    .product (product_q)
  );

  logic       stage5_valid;
  logic [2:0] stage5_channel;
  logic       stage5_odd;
  logic [4:0] stage5_word;
  logic       stage5_negate_i;
  logic       stage5_negate_q;
  logic       stage6_valid;
  logic [2:0] stage6_channel;
  logic       stage6_odd;
  logic [4:0] stage6_word;
  logic       stage6_negate_i;
  logic       stage6_negate_q;

  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage5_valid <= 1'b0;
      stage5_channel <= '0;
      stage5_odd <= 1'b0;
      stage5_word <= '0;
      stage5_negate_i <= 1'b0;
      stage5_negate_q <= 1'b0;
      stage6_valid <= 1'b0;
      stage6_channel <= '0;
      stage6_odd <= 1'b0;
      stage6_word <= '0;
      stage6_negate_i <= 1'b0;
      stage6_negate_q <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
      stage5_channel <= stage4_channel;
      stage5_odd <= stage4_odd;
      stage5_word <= stage4_word;
      stage5_negate_i <= stage4_negate_i;
      stage5_negate_q <= stage4_negate_q;
      stage6_valid <= stage5_valid;
      stage6_channel <= stage5_channel;
      stage6_odd <= stage5_odd;
      stage6_word <= stage5_word;
      stage6_negate_i <= stage5_negate_i;
      stage6_negate_q <= stage5_negate_q;
    end
  end

  // sign and rounding
  logic [15:0] mixed_i;
  logic [15:0] mixed_q;

  src_round_saturate #(
    .WIDTH (MIXED),
    .SHIFT (13)
  ) u_round_i (
    .value  (product_i),
    .negate (stage6_negate_i),
    .result (mixed_i)
  );

  src_round_saturate #(
    .WIDTH (MIXED),
    .SHIFT (13)
  ) u_round_q (
    .value  (product_q),
    .negate (stage6_negate_q),
    .result (mixed_q)
  );

  // delay-line write request
  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dl_we <= 1'b0;
      dl_odd <= 1'b0;
      dl_addr <= '0;
      dl_wdata <= '0;
    end else begin
      dl_we <= stage6_valid;
      dl_odd <= stage6_odd;
      dl_addr <= {stage6_channel, stage6_word};
      dl_wdata <= {mixed_q, mixed_i};
    end
  end

  // host access to the down table, refused while any channel is enabled
  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_READ,
    HOST_CAPTURE,
    HOST_DONE
  } host_state_t;

  host_state_t host_state;
  logic        request_seen;
  logic        host_start;
  logic        host_issue;
  logic        host_data_ready;

  // A request is taken one edge after it is seen, when the enable copy has
  // caught up with any CTRL write answered before the request. Without it a
  // request that waits for a stopped core clock meets the copy's first update.
  always_ff @(posedge core_gclk) begin
    if (synchronous_clear) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= down_host_req;
    end
  end

  assign host_start = (host_state == HOST_IDLE) && down_host_req && request_seen && !down_host_expiring;
  assign host_issue = host_start && (chan_enable == '0);

  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      table_enable <= 1'b0;
      table_write <= 1'b0;
      table_address <= '0;
      table_write_data <= '0;
      table_write_mask <= '0;
    end else begin
      table_enable <= channel_on || host_issue;
      table_write <= !channel_on && host_issue && down_host_we;
      table_address <= channel_on ? phase_selected[29:22] : down_host_addr;
      table_write_data <= down_host_wdata;
      table_write_mask <= down_host_wmask;
    end
  end

  always_ff @(posedge core_gclk) begin
    if (synchronous_clear) begin
      host_state <= HOST_IDLE;
      host_data_ready <= 1'b0;
      down_host_done <= 1'b0;
      down_host_err <= 1'b0;
      down_host_rdata <= '0;
    end else begin
      host_data_ready <= 1'b0;
      case (host_state)
        HOST_IDLE: begin
          if (host_start && !host_issue) begin
            host_state <= HOST_DONE;
            down_host_done <= 1'b1;
            down_host_err <= 1'b1;
          end else if (host_issue && down_host_we) begin
            host_state <= HOST_DONE;
            down_host_done <= 1'b1;
            down_host_err <= 1'b0;
          end else if (host_issue) begin
            host_state <= HOST_READ;
          end
        end
        HOST_READ: begin
          host_state <= HOST_CAPTURE;
        end
        HOST_CAPTURE: begin
          host_data_ready <= 1'b1;
          host_state <= HOST_DONE;
        end
        HOST_DONE: begin
          if (host_data_ready) begin
            down_host_rdata <= table_word;
            down_host_done <= down_host_req;
            down_host_err <= 1'b0;
          end
          if (!down_host_req) begin
            host_state <= HOST_IDLE;
            down_host_done <= 1'b0;
          end
        end
        default: begin
          host_state <= HOST_IDLE;
        end
      endcase
    end
  end

endmodule
