module src_interpolator
  import src_pkg::*;
(
  input  logic                          core_gclk,
  input  logic                          core_rst_n,

  input  logic [CHANNELS*3-1:0]         ucode,
  input  logic [CHANNELS-1:0]           int_bank,
  input  logic [CHANNELS-1:0]           int_swap_busy,

  input  logic                          fifo_full,
  input  logic [FIFO_POINTER_WIDTH-1:0] fifo_level,
  input  logic                          push,
  input  logic                          gate_closing,
  output logic                          output_busy,

  input  logic [CHANNELS*2-1:0]         state,
  input  logic [CHANNELS*32-1:0]        next_sample,
  input  logic [CHANNELS-1:0]           next_valid,
  output logic                          request_valid,
  output logic [2:0]                    request_channel,
  output logic                          take_valid,
  output logic [2:0]                    take_channel,
  output logic                          take_first,
  output logic [15:0]                   take_slot,

  output logic                          lane_valid,
  output logic [2:0]                    lane_channel,
  output logic                          lane_active,
  output logic                          lane_first,
  output logic                          z_valid,
  output logic [2:0]                    z_channel,
  output logic [SAMPLE_WIDTH-1:0]       z_i,
  output logic [SAMPLE_WIDTH-1:0]       z_q,

  input  logic                          int_host_req,
  input  logic                          int_host_expiring,
  input  logic                          int_host_we,
  input  logic [7:0]                    int_host_addr,
  input  logic                          int_host_sel,
  input  logic [31:0]                   int_host_wdata,
  input  logic [31:0]                   int_host_wmask,
  output logic                          int_host_done,
  output logic                          int_host_err,
  output logic [31:0]                   int_host_rdata,

  output logic [31:0]                   n_out,
  output logic [CHANNELS*16-1:0]        swap_t
);

  // The next resampled sample is requested this many slots before the
  // branch counter wraps. The resampler needs at most 64 cycles for eight
  // channels that all ask in the same slot.
  localparam int REQUEST_LEAD = 10;

  localparam logic [1:0] STATE_RUN = 2'd2;

  localparam logic [1:0] HOST_IDLE = 2'd0;
  localparam logic [1:0] HOST_READ = 2'd1;
  localparam logic [1:0] HOST_DONE = 2'd2;

  // z from the byte products of both taps, rounded and saturated
  function automatic logic [SAMPLE_WIDTH-1:0] round_taps(input logic signed [24:0] new_high,
                                                        input logic signed [24:0] new_low,
                                                        input logic signed [24:0] old_high,
                                                        input logic signed [24:0] old_low);
    logic signed [33:0] total;
    logic signed [18:0] scaled;
    total = (34'(new_high) <<< 8) + 34'(new_low) + (34'(old_high) <<< 8) + 34'(old_low) + 34'sd16384;
    scaled = total[33:15];
    if (scaled > 19'sd32767) begin
      return 16'h7fff;
    end else if (scaled < -19'sd32768) begin
      return 16'h8000;
    end
    return scaled[15:0];
  endfunction

  // slot sequencer
  logic                                 slot_run;
  logic                                 slot_boundary;
  logic [2:0]                           slot_cycle;
  logic [15:0]                          slot_number;
  logic [2:0]                           in_flight;
  logic                                 room;
  logic                                 slot_start;

  // per-channel branch state
  logic [CHANNELS-1:0]                  active;
  logic [CHANNELS-1:0][7:0]             branch;
  logic [CHANNELS-1:0][4:0]             polyphase;
  logic [CHANNELS-1:0][2:0]             repeat_count;
  logic [CHANNELS-1:0][31:0]            held_new;
  logic [CHANNELS-1:0][31:0]            held_old;
  logic [CHANNELS-1:0]                  bank_seen;
  logic [CHANNELS-1:0]                  swap_pending;
  logic [CHANNELS-1:0][15:0]            swap_slot;

  logic [CHANNELS-1:0]                  selected;
  logic [CHANNELS-1:0]                  running;
  logic [CHANNELS-1:0]                  starting;
  logic [CHANNELS-1:0]                  continuing;
  logic [CHANNELS-1:0]                  lane_on;
  logic [CHANNELS-1:0]                  take;
  logic [CHANNELS-1:0]                  wrap;
  logic [CHANNELS-1:0]                  request;
  logic [CHANNELS-1:0]                  swap_due;

  logic                                 read_now;
  logic                                 bank_now;
  logic [7:0]                           address_now;

  // coefficient macros
  logic                                 coef_enable_a;
  logic                                 coef_enable_b;
  logic                                 coef_write_a;
  logic                                 coef_write_b;
  logic [7:0]                           coef_address_a;
  logic [7:0]                           coef_address_b;
  logic [31:0]                          coef_write_data;
  logic [31:0]                          coef_write_mask;
  logic [31:0]                          coef_read_a;
  logic [31:0]                          coef_read_b;
  logic [31:0]                          coef_data_a;
  logic [31:0]                          coef_data_b;

  // host access
  logic [1:0]                           host_state;
  logic [1:0]                           host_delay;
  logic                                 host_read_bank;
  logic [2:0]                           host_channel;
  logic                                 host_request;
  logic                                 host_held;
  logic                                 host_refuse;
  logic                                 host_go;
  logic                                 host_go_a;
  logic                                 host_go_b;

  // filter pipeline
  logic                                 stage2_valid;
  logic [2:0]                           stage2_channel;
  logic                                 stage2_active;
  logic                                 stage2_bank;
  logic                                 stage3_valid;
  logic [2:0]                           stage3_channel;
  logic                                 stage3_active;
  logic                                 stage3_bank;
  logic                                 stage1_bank;
  logic                                 stage4_valid;
  logic [2:0]                           stage4_channel;
  logic                                 stage4_active;
  logic [31:0]                          selected_new;
  logic [31:0]                          selected_old;
  logic signed [15:0]                   tap_new;
  logic signed [15:0]                   tap_old;
  logic signed [15:0]                   new_i;
  logic signed [15:0]                   new_q;
  logic signed [15:0]                   old_i;
  logic signed [15:0]                   old_q;
  logic                                 stage5_valid;
  logic [2:0]                           stage5_channel;
  logic                                 stage5_active;
  logic signed [24:0]                   new_high_i;
  logic signed [24:0]                   new_high_q;
  logic signed [24:0]                   new_low_i;
  logic signed [24:0]                   new_low_q;
  logic signed [24:0]                   old_high_i;
  logic signed [24:0]                   old_high_q;
  logic signed [24:0]                   old_low_i;
  logic signed [24:0]                   old_low_q;

  // The room decision is registered to keep the pointer synchronizer off the
  // slot start. It is never stale by a slot, because a start is followed by
  // seven cycles without one and a push moves one count from in_flight to
  // the fill.
  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      room <= 1'b0;
    end else begin
      room <= !fifo_full && !gate_closing && ((6'(fifo_level) + 6'(in_flight)) < 6'(FIFO_DEPTH));
    end
  end

  // slot_boundary is kept as a register, equal to !slot_run || slot_cycle == 7
  assign slot_start = room && slot_boundary;

  // holds the root gate open until every started slot has pushed
  assign output_busy = room || slot_run || (in_flight != '0);

  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_run <= 1'b0;
      slot_boundary <= 1'b1;
      slot_cycle <= '0;
      slot_number <= '0;
      in_flight <= '0;
    end else begin
      if (slot_start) begin
        slot_run <= 1'b1;
        slot_boundary <= 1'b0;
        slot_cycle <= '0;
        slot_number <= n_out[15:0];
      end else if (slot_run) begin
        if (slot_cycle == 3'(SLOT_CYCLES - 1)) begin
          slot_run <= 1'b0;
        end else begin
          slot_boundary <= slot_cycle == 3'(SLOT_CYCLES - 2);
          slot_cycle <= slot_cycle + 3'd1;
        end
      end
      in_flight <= in_flight + 3'(slot_start) - 3'(push);
    end
  end

  // The axi domain reads N_OUT, SWAP and the host handshake on axi_clk, so the
  // core reset clears them through a register, on a clock edge, and never
  // between two edges.
  logic synchronous_clear;

  always_ff @(posedge core_gclk) begin
    synchronous_clear <= !core_rst_n;
  end

  always_ff @(posedge core_gclk) begin
    if (synchronous_clear) begin
      n_out <= '0;
    end else if (slot_start) begin
      n_out <= n_out + 32'd1;
    end
  end

  // branch decisions for the channel that owns this cycle
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      selected[c] = slot_run && (slot_cycle == 3'(c));
      running[c] = state[2*c +: 2] == STATE_RUN;
      starting[c] = selected[c] && running[c] && !active[c] && next_valid[c];
      continuing[c] = selected[c] && running[c] && active[c];
      lane_on[c] = starting[c] || continuing[c];
      take[c] = starting[c] || (continuing[c] && (branch[c] == 8'd0));
      wrap[c] = branch[c] == {ucode[3*c +: 3], 5'd31};
      request[c] = continuing[c] && (branch[c] == {ucode[3*c +: 3], 5'(32 - REQUEST_LEAD)});
      swap_due[c] = swap_pending[c] || (int_bank[c] != bank_seen[c]);
    end
  end

  // An idle channel keeps its counters at zero, so a segment's first slot
  // reads phase 0 without a special case.
  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      active <= '0;
      branch <= '0;
      polyphase <= '0;
      repeat_count <= '0;
      held_new <= '0;
      held_old <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (!running[c]) begin
          active[c] <= 1'b0;
          branch[c] <= '0;
          polyphase[c] <= '0;
          repeat_count[c] <= '0;
        end else if (lane_on[c]) begin
          active[c] <= 1'b1;
          if (wrap[c]) begin
            branch[c] <= '0;
            polyphase[c] <= '0;
            repeat_count[c] <= '0;
          end else begin
            branch[c] <= branch[c] + 8'd1;
            if (repeat_count[c] >= ucode[3*c +: 3]) begin
              repeat_count[c] <= '0;
              polyphase[c] <= polyphase[c] + 5'd1;
            end else begin
              repeat_count[c] <= repeat_count[c] + 3'd1;
            end
          end
        end

        if (take[c]) begin
          held_new[c] <= next_sample[32*c +: 32];
          held_old[c] <= starting[c] ? 32'd0 : held_new[c];
        end
      end
    end
  end

  // first read on a new bank
  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bank_seen <= '0;
      swap_pending <= '0;
    end else begin
      bank_seen <= int_bank;
      for (int c = 0; c < CHANNELS; c++) begin
        swap_pending[c] <= swap_due[c] && !lane_on[c];
      end
    end
  end

  always_ff @(posedge core_gclk) begin
    if (synchronous_clear) begin
      swap_slot <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (lane_on[c] && swap_due[c]) begin
          swap_slot[c] <= slot_number;
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      swap_t[16*c +: 16] = swap_slot[c];
    end
  end

  // resampler handshake
  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_valid <= 1'b0;
      take_valid <= 1'b0;
      take_first <= 1'b0;
    end else begin
      request_valid <= |request;
      take_valid <= |take;
      take_first <= |starting;
    end
  end

  always_ff @(posedge core_gclk) begin
    request_channel <= slot_cycle;
    take_channel <= slot_cycle;
    take_slot <= slot_number;
  end

  // coefficient read for this cycle's channel
  assign read_now = |lane_on;
  assign bank_now = int_bank[slot_cycle];
  assign address_now = {slot_cycle, polyphase[slot_cycle]};

  // host access: shadow writes and reads take a cycle in which the datapath
  // leaves the macro alone; writes to a channel in its swap wait
  assign host_channel = int_host_addr[7:5];
  assign host_request = int_host_req && !int_host_expiring && (host_state == HOST_IDLE);
  assign host_held = int_host_we && int_swap_busy[host_channel];
  assign host_refuse = host_request && int_host_we && !host_held && (int_bank[host_channel] == int_host_sel);
  assign host_go = host_request && !host_held && !host_refuse && !(read_now && (bank_now == int_host_sel));
  assign host_go_a = host_go && !int_host_sel;
  assign host_go_b = host_go && int_host_sel;

  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      coef_enable_a <= 1'b0;
      coef_enable_b <= 1'b0;
      coef_write_a <= 1'b0;
      coef_write_b <= 1'b0;
    end else begin
      coef_enable_a <= (read_now && !bank_now) || host_go_a;
      coef_enable_b <= (read_now && bank_now) || host_go_b;
      coef_write_a <= host_go_a && int_host_we;
      coef_write_b <= host_go_b && int_host_we;
    end
  end

  always_ff @(posedge core_gclk) begin
    coef_address_a <= host_go_a ? int_host_addr : address_now;
    coef_address_b <= host_go_b ? int_host_addr : address_now;
    coef_write_data <= int_host_wdata;
    coef_write_mask <= int_host_wmask;
  end

  src_sram_1p u_int_coef_a (
    .clk        (core_gclk),
    .enable     (coef_enable_a),
    .write      (coef_write_a),
    .address    (coef_address_a),
    .write_data (coef_write_data),
    .write_mask (coef_write_mask),
    .read_data  (coef_read_a)
  );

  src_sram_1p u_int_coef_b (
    .clk        (core_gclk),
    .enable     (coef_enable_b),
    .write      (coef_write_b),
    .address    (coef_address_b),
    .write_data (coef_write_data),
    .write_mask (coef_write_mask),
    .read_data  (coef_read_b)
  );

  // macro outputs are registered with nothing in front
  always_ff @(posedge core_gclk) begin
    coef_data_a <= coef_read_a;
    coef_data_b <= coef_read_b;
  end

  always_ff @(posedge core_gclk) begin
    if (synchronous_clear) begin
      host_state <= HOST_IDLE;
      host_delay <= '0;
      host_read_bank <= 1'b0;
      int_host_err <= 1'b0;
      int_host_rdata <= '0;
    end else begin
      case (host_state)
        HOST_IDLE: begin
          host_delay <= '0;
          host_read_bank <= int_host_sel;
          if (host_refuse) begin
            host_state <= HOST_DONE;
            int_host_err <= 1'b1;
          end else if (host_go) begin
            host_state <= int_host_we ? HOST_DONE : HOST_READ;
            int_host_err <= 1'b0;
          end
        end

        HOST_READ: begin
          if (!int_host_req) begin
            host_state <= HOST_IDLE;
          end else if (host_delay == 2'd2) begin
            host_state <= HOST_DONE;
            int_host_rdata <= host_read_bank ? coef_data_b : coef_data_a;
          end else begin
            host_delay <= host_delay + 2'd1;
          end
        end

        default: begin
          if (!int_host_req) begin
            host_state <= HOST_IDLE;
            int_host_err <= 1'b0;
          end
        end
      endcase
    end
  end

  assign int_host_done = host_state == HOST_DONE;

  // filter pipeline: select, multiply, round
  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_valid <= 1'b0;
      lane_active <= 1'b0;
      lane_first <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_active <= 1'b0;
      stage3_valid <= 1'b0;
      stage3_active <= 1'b0;
      stage4_valid <= 1'b0;
      stage4_active <= 1'b0;
      stage5_valid <= 1'b0;
      stage5_active <= 1'b0;
      z_valid <= 1'b0;
    end else begin
      lane_valid <= slot_run;
      lane_active <= read_now;
      lane_first <= |starting;
      stage2_valid <= lane_valid;
      stage2_active <= lane_active;
      stage3_valid <= stage2_valid;
      stage3_active <= stage2_active;
      stage4_valid <= stage3_valid;
      stage4_active <= stage3_active;
      stage5_valid <= stage4_valid;
      stage5_active <= stage4_active;
      z_valid <= stage5_valid;
    end
  end

  always_ff @(posedge core_gclk) begin
    lane_channel <= slot_cycle;
    stage1_bank <= bank_now;
    stage2_channel <= lane_channel;
    stage2_bank <= stage1_bank;
    stage3_channel <= stage2_channel;
    stage3_bank <= stage2_bank;
    stage4_channel <= stage3_channel;
    stage5_channel <= stage4_channel;
    z_channel <= stage5_channel;
  end

  // the held samples of a channel change only in its own cycle, eight
  // cycles apart, so they are read here rather than carried down the pipe
  assign selected_new = held_new[stage3_channel];
  assign selected_old = held_old[stage3_channel];

  always_ff @(posedge core_gclk) begin
    tap_new <= stage3_bank ? coef_data_b[15:0] : coef_data_a[15:0];
    tap_old <= stage3_bank ? coef_data_b[31:16] : coef_data_a[31:16];
    new_i <= selected_new[15:0];
    new_q <= selected_new[31:16];
    old_i <= selected_old[15:0];
    old_q <= selected_old[31:16];
  end

  // The 16 x 16 products are taken as 16 x 8 products on the sample bytes,
  // which the rounding stage adds, because a full 16 x 16 multiply does not
  // fit one cycle at the slow corner.
  always_ff @(posedge core_gclk) begin
    new_high_i <= tap_new * $signed(new_i[15:8]);
    new_high_q <= tap_new * $signed(new_q[15:8]);
    new_low_i <= tap_new * $signed({1'b0, new_i[7:0]});
    new_low_q <= tap_new * $signed({1'b0, new_q[7:0]});
    old_high_i <= tap_old * $signed(old_i[15:8]);
    old_high_q <= tap_old * $signed(old_q[15:8]);
    old_low_i <= tap_old * $signed({1'b0, old_i[7:0]});
    old_low_q <= tap_old * $signed({1'b0, old_q[7:0]});
  end

  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      z_i <= '0;
      z_q <= '0;
    end else if (stage5_active) begin
      z_i <= round_taps(new_high_i, new_low_i, old_high_i, old_low_i);
      z_q <= round_taps(new_high_q, new_low_q, old_high_q, old_low_q);
    end else begin
      z_i <= '0;
      z_q <= '0;
    end
  end

endmodule
