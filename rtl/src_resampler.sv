module src_resampler
  import src_pkg::*;
(
  input  logic                           core_gclk,
  input  logic                           core_rst_n,

  input  logic [CHANNELS-1:0]            chan_enable,
  input  logic [CHANNELS-1:0]            track,
  input  logic [CHANNELS*STEP_WIDTH-1:0] step,
  input  logic [CHANNELS-1:0]            step_write,
  input  logic [CHANNELS*3-1:0]          dcode,
  input  logic [TRIGGER_WIDTH-1:0]       n_in,
  input  logic                           stream_break,

  input  logic                           dec_valid,
  input  logic [2:0]                     dec_channel,
  input  logic [15:0]                    dec_index,
  input  logic [TRIGGER_WIDTH-1:0]       dec_trigger,
  input  logic [SAMPLE_WIDTH-1:0]        dec_i,
  input  logic [SAMPLE_WIDTH-1:0]        dec_q,

  input  logic                           request_valid,
  input  logic [2:0]                     request_channel,
  input  logic                           take_valid,
  input  logic [2:0]                     take_channel,
  input  logic                           take_first,
  input  logic [15:0]                    take_slot,
  output logic [CHANNELS*32-1:0]         next_sample,
  output logic [CHANNELS-1:0]            next_valid,

  output logic [CHANNELS*2-1:0]          state,
  output logic [CHANNELS*4-1:0]          fill,
  output logic [CHANNELS*8-1:0]          resync_count,
  output logic [CHANNELS*32-1:0]         sync,
  output logic [CHANNELS-1:0]            overflow,
  output logic [CHANNELS-1:0]            underflow,
  input  logic [2*CHANNELS-1:0]          sticky_clear,
  output logic [CHANNELS*32-1:0]         trim_status,
  output logic [CHANNELS*STEP_WIDTH-1:0] step_eff
);

  localparam int DEPTH = 8;
  localparam int START_FILL = 5;
  localparam int WINDOW = 4;
  localparam int TERM_WIDTH = 22;
  localparam int SUM_WIDTH = 40;
  localparam int RESULT_WIDTH = 21;

  localparam logic [STEP_WIDTH-1:0] STEP_RESET = 24'h40_0000;
  localparam int TRIM_WIDTH = 16;
  localparam int STEP_BLOCK = 6;
  localparam int STEP_BLOCKS = STEP_WIDTH / STEP_BLOCK;
  localparam int TRIM_LIMIT = 32767;
  localparam int LAG_WIDTH = 10;
  localparam int ERROR_SUM_WIDTH = 14;
  localparam int INTEGRAL_WIDTH = 15;
  localparam int LOOP_WIDTH = 16;
  localparam int LOOP_LIMIT = TRIM_LIMIT / 16;
  localparam int LAG_TARGET_BASE = 262;

  // writer progress per input sample, 2^14 / D rounded
  localparam logic [79:0] PROGRESS_RATE = {10'd64, 10'd73, 10'd85, 10'd102, 10'd128, 10'd171, 10'd256, 10'd512};

  localparam logic [1:0] STATE_OFF = 2'd0;
  localparam logic [1:0] STATE_FILL = 2'd1;
  localparam logic [1:0] STATE_RUN = 2'd2;

  // engine phases, one job every six cycles
  localparam logic [2:0] PHASE_PICK = 3'd0;
  localparam logic [2:0] PHASE_UPDATE = 3'd1;
  localparam logic [2:0] PHASE_LAST = 3'd5;

  // lag and trim steps in the phases after the update
  localparam logic [2:0] PHASE_PROGRESS = 3'd2;
  localparam logic [2:0] PHASE_ERROR = 3'd3;
  localparam logic [2:0] PHASE_SUM = 3'd4;
  localparam logic [2:0] PHASE_INTEGRAL = 3'd5;
  localparam logic [2:0] PHASE_TRIM = 3'd0;

  function automatic logic [SAMPLE_WIDTH-1:0] saturate(input logic signed [RESULT_WIDTH-1:0] value);
    if (value > RESULT_WIDTH'(32767)) begin
      return 16'h7fff;
    end else if (value < -RESULT_WIDTH'(32768)) begin
      return 16'h8000;
    end
    return value[SAMPLE_WIDTH-1:0];
  endfunction

  logic [CHANNELS-1:0][1:0]               channel_state;
  logic [CHANNELS-1:0][3:0]               count;
  logic [CHANNELS-1:0][15:0]              base;
  logic [CHANNELS-1:0][MU_WIDTH-1:0]      mu;
  logic [CHANNELS*DEPTH-1:0][31:0]        buffer;
  logic [CHANNELS-1:0][31:0]              next_word;
  logic [CHANNELS-1:0]                    next_ready;
  logic [CHANNELS-1:0]                    pending;
  logic [CHANNELS-1:0]                    pending_start;
  logic [CHANNELS-1:0][7:0]               resyncs;
  logic [CHANNELS-1:0][31:0]              sync_record;
  logic                                   stream_break_seen;
  logic                                   restart;

  logic                                   write_enable;
  logic [CHANNELS-1:0]                    write_hit;
  logic [CHANNELS-1:0]                    overflow_hit;
  logic [CHANNELS-1:0]                    update_hit;
  logic [CHANNELS-1:0]                    underflow_hit;
  logic [CHANNELS-1:0]                    request_hit;
  logic [CHANNELS-1:0]                    take_hit;
  logic [CHANNELS-1:0]                    result_hit;

  logic [2:0]                             phase;
  logic                                   pick_valid;
  logic [2:0]                             pick_channel;
  logic                                   pick;

  logic                                   job_valid;
  logic [2:0]                             job_channel;
  logic                                   job_start;
  logic [MU_WIDTH-1:0]                    job_mu;
  logic [STEP_WIDTH-1:0]                  job_step;
  logic [15:0]                            job_base;

  logic [MU_WIDTH:0]                      fraction_sum;
  logic [6:0]                             block_sum_0;
  logic [6:0]                             block_sum_1;
  logic [5:0]                             block_sum_2;
  logic [5:0]                             block_sum_3;
  logic [3:0]                             block_generate;
  logic [3:1]                             block_propagate;
  logic                                   fraction_carry;
  logic [1:0]                             whole_step;
  logic [MU_WIDTH-1:0]                    mu_next;
  logic [15:0]                            base_next;
  logic [3:0]                             job_count;
  logic [3:0]                             count_next;
  logic                                   shortage;

  // The two candidates of each carry select are kept as nets, because synthesis otherwise folds the
  // select into the +1 carry chain and puts that chain in series after the fraction carry.
  (* keep *) logic [15:0]                 base_stay;
  (* keep *) logic [15:0]                 base_step;
  (* keep *) logic [3:0]                  count_stay;
  (* keep *) logic [3:0]                  count_step;
  (* keep *) logic                        short_stay;
  (* keep *) logic                        short_step;

  logic                                   work_valid;
  logic [2:0]                             work_channel;
  logic [15:0]                            work_m;
  logic [DEPTH-1:0]                       entry_stay;
  logic [DEPTH-1:0]                       entry_step;
  logic [DEPTH-1:0]                       read_entry;
  logic [CHANNELS-1:0]                    read_channel;
  logic [CHANNELS-1:0][31:0]              channel_word;
  logic [31:0]                            read_word;
  logic                                   record_valid;
  logic [2:0]                             record_channel;
  logic [15:0]                            record_slot;
  logic [WINDOW-1:0][31:0]                window;

  logic                                   horner_valid;
  logic [2:0]                             horner_channel;
  logic [15:0]                            horner_m;
  logic signed [TERM_WIDTH-1:0]           k1_i;
  logic signed [TERM_WIDTH-1:0]           k1_q;
  logic signed [TERM_WIDTH-1:0]           k2_i;
  logic signed [TERM_WIDTH-1:0]           k2_q;
  logic signed [SAMPLE_WIDTH-1:0]         v0_i;
  logic signed [SAMPLE_WIDTH-1:0]         v0_q;
  logic signed [TERM_WIDTH-1:0]           term_i;
  logic signed [TERM_WIDTH-1:0]           term_q;
  logic signed [TERM_WIDTH+8:0]           product_low_i;
  logic signed [TERM_WIDTH+8:0]           product_low_q;
  logic signed [TERM_WIDTH+8:0]           product_high_i;
  logic signed [TERM_WIDTH+8:0]           product_high_q;
  logic signed [TERM_WIDTH-1:0]           addend_i;
  logic signed [TERM_WIDTH-1:0]           addend_q;
  logic signed [SUM_WIDTH-1:0]            total_i;
  logic signed [SUM_WIDTH-1:0]            total_q;
  logic                                   result_valid;
  logic [2:0]                             result_channel;
  logic signed [RESULT_WIDTH-1:0]         result_i;
  logic signed [RESULT_WIDTH-1:0]         result_q;

  logic signed [TERM_WIDTH-1:0]           vm1_i;
  logic signed [TERM_WIDTH-1:0]           vm1_q;
  logic signed [TERM_WIDTH-1:0]           v0w_i;
  logic signed [TERM_WIDTH-1:0]           v0w_q;
  logic signed [TERM_WIDTH-1:0]           v1_i;
  logic signed [TERM_WIDTH-1:0]           v1_q;
  logic signed [TERM_WIDTH-1:0]           v2_i;
  logic signed [TERM_WIDTH-1:0]           v2_q;

  logic [CHANNELS-1:0]                    tracking;
  logic [CHANNELS-1:0][STEP_WIDTH-1:0]    effective_step;
  logic [CHANNELS-1:0][STEP_WIDTH-1:0]    trim_addend;
  logic [CHANNELS-1:0][STEP_WIDTH-1:0]    trimmed_step;
  logic [CHANNELS-1:0][STEP_BLOCKS:0]     step_carry;
  logic [CHANNELS-1:0][STEP_BLOCKS-1:0][STEP_BLOCK:0] step_low;
  logic [CHANNELS-1:0][STEP_BLOCKS-1:0][STEP_BLOCK:0] step_high;
  logic [CHANNELS-1:0][TRIGGER_WIDTH-1:0] newest_trigger;
  logic [CHANNELS-1:0][TRIM_WIDTH-1:0]    trim;
  logic [CHANNELS-1:0][INTEGRAL_WIDTH-1:0] integral;
  logic [CHANNELS-1:0][ERROR_SUM_WIDTH-1:0] error_sum;
  logic [CHANNELS-1:0][3:0]               error_count;
  logic [CHANNELS-1:0][7:0]               windows;
  logic [CHANNELS-1:0]                    at_bound;

  logic [CHANNELS-1:0]                    measure_hit;
  logic [CHANNELS-1:0]                    start_hit;
  logic [CHANNELS-1:0]                    sum_hit;
  logic [CHANNELS-1:0]                    trim_hit;
  logic [CHANNELS-1:0]                    record_hit;
  logic [CHANNELS-1:0]                    in_engine;

  logic                                   lag_valid;
  logic                                   lag_live;
  logic [3:0]                             lag_count;
  logic [TRIGGER_WIDTH-1:0]               lag_distance;
  logic [9:0]                             progress_rate;
  logic [17:0]                            progress_product;
  logic [5:0]                             lag_progress;
  logic signed [LAG_WIDTH-1:0]            lag_value;
  logic signed [LAG_WIDTH-1:0]            lag_target;
  logic signed [LAG_WIDTH-1:0]            lag_error;
  logic signed [ERROR_SUM_WIDTH-1:0]      error_total;
  logic                                   loop_valid;
  logic signed [LAG_WIDTH-1:0]            loop_error;
  logic signed [INTEGRAL_WIDTH-1:0]       loop_integral;
  logic signed [LOOP_WIDTH-1:0]           loop_value;
  logic                                   loop_in_range;
  logic [TRIM_WIDTH-1:0]                  trim_next;

  // decimator writes
  assign write_enable = dec_valid && chan_enable[dec_channel] && (channel_state[dec_channel] != STATE_OFF);

  always_ff @(posedge core_gclk) begin
    if (write_enable) begin
      buffer[{dec_channel, dec_index[2:0]}] <= {dec_q, dec_i};
      newest_trigger[dec_channel] <= dec_trigger;
    end
  end

  // engine phase
  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase <= PHASE_PICK;
    end else if (phase == PHASE_LAST) begin
      phase <= PHASE_PICK;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // job pick, lowest channel first
  always_comb begin
    pick_valid = 1'b0;
    pick_channel = '0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (pending[c]) begin
        pick_valid = 1'b1;
        pick_channel = 3'(c);
      end
    end
  end

  assign pick = (phase == PHASE_PICK) && pick_valid;

  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      job_valid <= 1'b0;
    end else begin
      job_valid <= pick;
    end
  end

  always_ff @(posedge core_gclk) begin
    if (pick) begin
      job_channel <= pick_channel;
      job_start <= pending_start[pick_channel];
      job_mu <= mu[pick_channel];
      job_step <= effective_step[pick_channel];
      job_base <= base[pick_channel];
    end
  end

  // Accumulator update: add, carry and sample select in this one cycle.
  // The whole part of the step is known from registers, so the read point,
  // the release and the underflow test are prepared for both values of the
  // fraction carry, and that carry only picks one. The carry out of the
  // 22-bit fraction add and one multiplexer are all that is in series.
  assign fraction_sum = {1'b0, job_mu} + {1'b0, job_step[MU_WIDTH-1:0]};

  // carry out of the fraction from blocks of 6, 6, 5 and 5 bits
  assign block_sum_0 = {1'b0, job_mu[5:0]} + {1'b0, job_step[5:0]};
  assign block_sum_1 = {1'b0, job_mu[11:6]} + {1'b0, job_step[11:6]};
  assign block_sum_2 = {1'b0, job_mu[16:12]} + {1'b0, job_step[16:12]};
  assign block_sum_3 = {1'b0, job_mu[21:17]} + {1'b0, job_step[21:17]};
  assign block_generate = {block_sum_3[5], block_sum_2[5], block_sum_1[6], block_sum_0[6]};
  assign block_propagate = {&(job_mu[21:17] ^ job_step[21:17]), &(job_mu[16:12] ^ job_step[16:12]),
                            &(job_mu[11:6] ^ job_step[11:6])};

  assign fraction_carry = !job_start && (block_generate[3]
                          || (block_propagate[3] && block_generate[2])
                          || (block_propagate[3] && block_propagate[2] && block_generate[1])
                          || (block_propagate[3] && block_propagate[2] && block_propagate[1] && block_generate[0]));
  assign whole_step = job_start ? 2'd0 : job_step[STEP_WIDTH-1:MU_WIDTH];
  assign mu_next = job_start ? '0 : fraction_sum[MU_WIDTH-1:0];

  assign base_stay = job_base + 16'(whole_step);
  assign base_step = job_base + 16'(whole_step) + 16'd1;
  assign base_next = fraction_carry ? base_step : base_stay;

  assign job_count = count[job_channel];
  assign count_stay = job_count - 4'(whole_step);
  assign count_step = job_count - 4'(whole_step) - 4'd1;
  assign count_next = fraction_carry ? count_step : count_stay;
  assign short_stay = job_count < 4'(whole_step) + 4'(WINDOW);
  assign short_step = job_count < 4'(whole_step) + 4'(WINDOW + 1);
  assign shortage = fraction_carry ? short_step : short_stay;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      write_hit[c] = write_enable && (dec_channel == 3'(c));
      overflow_hit[c] = write_hit[c] && (count[c] == 4'(DEPTH));
      update_hit[c] = job_valid && (job_channel == 3'(c)) && (channel_state[c] == STATE_RUN);
      underflow_hit[c] = update_hit[c] && shortage;
      request_hit[c] = request_valid && (request_channel == 3'(c)) && (channel_state[c] == STATE_RUN);
      take_hit[c] = take_valid && (take_channel == 3'(c));
      result_hit[c] = (phase == PHASE_UPDATE) && result_valid && (result_channel == 3'(c))
                      && (channel_state[c] == STATE_RUN);
    end
  end

  // The axi domain reads STATUS, SYNC, STICKY, TRIM and STEP_EFF on axi_clk,
  // so the core reset clears the registers behind them through a register,
  // on a clock edge, and never between two edges.
  logic synchronous_clear;

  always_ff @(posedge core_gclk) begin
    synchronous_clear <= !core_rst_n;
  end

  // A short stop of rx or tx, or a drop of input, shifts the lag of every
  // buffer by less than its margin, and with tracking off nothing shifts it
  // back. Every running channel therefore starts a new segment when the
  // stream is whole again, rather than at a limit long after.
  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stream_break_seen <= 1'b0;
    end else begin
      stream_break_seen <= stream_break;
    end
  end

  assign restart = stream_break_seen && !stream_break;

  // Channel state, buffer fill and next-sample handshake. They need no reset
  // of their own, because the core reset clears the enable copy and a
  // disabled channel is cleared at every edge. A reset term would lengthen
  // the fraction carry's paths into count and state.
  always_ff @(posedge core_gclk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!chan_enable[c]) begin
        channel_state[c] <= STATE_OFF;
        count[c] <= '0;
        pending[c] <= 1'b0;
        pending_start[c] <= 1'b0;
        next_ready[c] <= 1'b0;
      end else if (channel_state[c] == STATE_OFF) begin
        channel_state[c] <= STATE_FILL;
        count[c] <= '0;
      end else if (overflow_hit[c]) begin
        channel_state[c] <= STATE_FILL;
        count[c] <= 4'd1;
        pending[c] <= 1'b0;
        next_ready[c] <= 1'b0;
      end else if (underflow_hit[c]) begin
        // a sample arriving in this cycle is emptied with the rest, which
        // keeps the underflow decision off the base register
        channel_state[c] <= STATE_FILL;
        count[c] <= '0;
        pending[c] <= 1'b0;
        next_ready[c] <= 1'b0;
      end else if (restart && (channel_state[c] == STATE_RUN)) begin
        channel_state[c] <= STATE_FILL;
        count[c] <= '0;
        pending[c] <= 1'b0;
        next_ready[c] <= 1'b0;
      end else begin
        count[c] <= (update_hit[c] ? count_next : count[c]) + 4'(write_hit[c]);

        if ((channel_state[c] == STATE_FILL) && (count[c] >= 4'(START_FILL))) begin
          channel_state[c] <= STATE_RUN;
          pending[c] <= 1'b1;
          pending_start[c] <= 1'b1;
        end else if (request_hit[c]) begin
          pending[c] <= 1'b1;
          pending_start[c] <= 1'b0;
        end else if (pick && (pick_channel == 3'(c))) begin
          pending[c] <= 1'b0;
        end

        if (result_hit[c]) begin
          next_ready[c] <= 1'b1;
        end else if (take_hit[c]) begin
          next_ready[c] <= 1'b0;
        end
      end
    end
  end

  // Read point and fraction are written on every update, an underflow
  // included, so that the late underflow decision never gates them. After
  // an underflow both are unused until the refill sets them again.
  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      base <= '0;
      mu <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (overflow_hit[c]) begin
          base[c] <= dec_index;
        end else if (update_hit[c]) begin
          base[c] <= base_next;
        end else if (write_hit[c] && (count[c] == 4'd0)) begin
          base[c] <= dec_index;
        end

        if (update_hit[c]) begin
          mu[c] <= mu_next;
        end
      end
    end
  end

  // window fetch, one buffer word per cycle
  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      work_valid <= 1'b0;
    end else if (phase == PHASE_UPDATE) begin
      work_valid <= (|update_hit) && !shortage;
    end
  end

  // Channel and entry selects are one-hot and registered, so the read
  // multiplexer needs no decoder. The entry starts at the oldest window
  // sample, prepared for both values of the carry, and then rotates.
  assign entry_stay = DEPTH'(1) << base_stay[2:0];
  assign entry_step = {entry_stay[DEPTH-2:0], entry_stay[DEPTH-1]};

  always_ff @(posedge core_gclk) begin
    if (phase == PHASE_UPDATE) begin
      work_channel <= job_channel;
      work_m <= mu_next[MU_WIDTH-1:MU_WIDTH-16];
      read_channel <= CHANNELS'(1) << job_channel;
      read_entry <= fraction_carry ? entry_step : entry_stay;
    end else begin
      read_entry <= {read_entry[DEPTH-2:0], read_entry[DEPTH-1]};
    end
  end

  always_comb begin
    read_word = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      channel_word[c] = '0;
      for (int e = 0; e < DEPTH; e++) begin
        channel_word[c] = channel_word[c] | (buffer[DEPTH*c+e] & {32{read_entry[e]}});
      end
      read_word = read_word | (channel_word[c] & {32{read_channel[c]}});
    end
  end

  always_ff @(posedge core_gclk) begin
    if ((phase != PHASE_PICK) && (phase != PHASE_UPDATE)) begin
      window <= {read_word, window[WINDOW-1:1]};
    end
  end

  // polynomial coefficients
  assign vm1_i = TERM_WIDTH'($signed(window[0][15:0]));
  assign vm1_q = TERM_WIDTH'($signed(window[0][31:16]));
  assign v0w_i = TERM_WIDTH'($signed(window[1][15:0]));
  assign v0w_q = TERM_WIDTH'($signed(window[1][31:16]));
  assign v1_i = TERM_WIDTH'($signed(window[2][15:0]));
  assign v1_q = TERM_WIDTH'($signed(window[2][31:16]));
  assign v2_i = TERM_WIDTH'($signed(window[3][15:0]));
  assign v2_q = TERM_WIDTH'($signed(window[3][31:16]));

  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      horner_valid <= 1'b0;
    end else if (phase == PHASE_PICK) begin
      horner_valid <= work_valid;
    end
  end

  always_ff @(posedge core_gclk) begin
    if (phase == PHASE_PICK) begin
      horner_channel <= work_channel;
      horner_m <= work_m;
      k1_i <= v1_i - vm1_i;
      k1_q <= v1_q - vm1_q;
      k2_i <= 2 * vm1_i - 5 * v0w_i + 4 * v1_i - v2_i;
      k2_q <= 2 * vm1_q - 5 * v0w_q + 4 * v1_q - v2_q;
      v0_i <= window[1][15:0];
      v0_q <= window[1][31:16];
    end
  end

  // Horner steps: multiply in phases 1, 3 and 5, add in phases 2, 4 and 0.
  // The 22 x 16 products are split on the bytes of m and summed with the
  // addend in the following cycle.
  always_ff @(posedge core_gclk) begin
    product_low_i <= term_i * $signed({1'b0, horner_m[7:0]});
    product_low_q <= term_q * $signed({1'b0, horner_m[7:0]});
    product_high_i <= term_i * $signed({1'b0, horner_m[15:8]});
    product_high_q <= term_q * $signed({1'b0, horner_m[15:8]});
  end

  always_comb begin
    case (phase)
      3'd2: begin
        addend_i = k2_i;
        addend_q = k2_q;
      end
      3'd4: begin
        addend_i = k1_i;
        addend_q = k1_q;
      end
      default: begin
        addend_i = TERM_WIDTH'(v0_i) <<< 1;
        addend_q = TERM_WIDTH'(v0_q) <<< 1;
      end
    endcase
  end

  assign total_i = (SUM_WIDTH'(addend_i) <<< 16) + (SUM_WIDTH'(product_high_i) <<< 8) + SUM_WIDTH'(product_low_i);
  assign total_q = (SUM_WIDTH'(addend_q) <<< 16) + (SUM_WIDTH'(product_high_q) <<< 8) + SUM_WIDTH'(product_low_q);

  always_ff @(posedge core_gclk) begin
    if (phase == PHASE_PICK) begin
      term_i <= v2_i - vm1_i + 3 * (v0w_i - v1_i);
      term_q <= v2_q - vm1_q + 3 * (v0w_q - v1_q);
    end else if ((phase == 3'd2) || (phase == 3'd4)) begin
      term_i <= total_i[16 +: TERM_WIDTH];
      term_q <= total_q[16 +: TERM_WIDTH];
    end
  end

  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      result_valid <= 1'b0;
    end else if (phase == PHASE_PICK) begin
      result_valid <= horner_valid;
    end
  end

  always_ff @(posedge core_gclk) begin
    if (phase == PHASE_PICK) begin
      result_channel <= horner_channel;
      result_i <= total_i[17 +: RESULT_WIDTH];
      result_q <= total_q[17 +: RESULT_WIDTH];
    end
  end

  // next-sample registers
  always_ff @(posedge core_gclk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (result_hit[c]) begin
        next_word[c] <= {saturate(result_q), saturate(result_i)};
      end
    end
  end

  // Resynchronization records, taken when the segment's first sample is
  // used. They are written a cycle after the take, when the read point is
  // still that of the segment start. The take already shows that the channel
  // was in RUN, so the record is not gated by the state again. A disable in
  // the cycle after the take would otherwise drop the record of a sample
  // that was used.
  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= take_valid && take_first;
    end
  end

  always_ff @(posedge core_gclk) begin
    record_channel <= take_channel;
    record_slot <= take_slot;
  end

  always_ff @(posedge core_gclk) begin
    if (synchronous_clear) begin
      resyncs <= '0;
      sync_record <= '0;
    end else if (record_valid) begin
      resyncs[record_channel] <= resyncs[record_channel] + 8'd1;
      sync_record[record_channel] <= {base[record_channel] + 16'd1, record_slot};
    end
  end

  // Trimmed step, loaded in every cycle. STEP and its write pulse come from
  // the AXI clock, one core cycle ahead of this register. The add therefore
  // runs in blocks of six bits, each summed for both carries in, so that the
  // carry crosses the word in four selects instead of a ripple.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_step
    assign trim_addend[c] = STEP_WIDTH'($signed(trim[c]));
    assign step_carry[c][0] = 1'b0;

    for (genvar b = 0; b < STEP_BLOCKS; b++) begin : g_block
      assign step_low[c][b] = {1'b0, step[STEP_WIDTH*c + STEP_BLOCK*b +: STEP_BLOCK]}
                            + {1'b0, trim_addend[c][STEP_BLOCK*b +: STEP_BLOCK]};
      assign step_high[c][b] = {1'b0, step[STEP_WIDTH*c + STEP_BLOCK*b +: STEP_BLOCK]}
                             + {1'b0, trim_addend[c][STEP_BLOCK*b +: STEP_BLOCK]} + (STEP_BLOCK+1)'(1);
      assign trimmed_step[c][STEP_BLOCK*b +: STEP_BLOCK] = step_carry[c][b] ? step_high[c][b][STEP_BLOCK-1:0]
                                                                           : step_low[c][b][STEP_BLOCK-1:0];
      assign step_carry[c][b+1] = step_carry[c][b] ? step_high[c][b][STEP_BLOCK] : step_low[c][b][STEP_BLOCK];
    end
  end

  // The trim is left out while a STEP write pulse is high, because the
  // write clears it, so that no update adds the new step with the old trim.
  // The pulse selects after the add, not ahead of it.
  // The reset value takes the STEP side of the select, which keeps the
  // trimmed add to one select in front of the register.
  always_ff @(posedge core_gclk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      effective_step[c] <= (step_write[c] || synchronous_clear)
                           ? (synchronous_clear ? STEP_RESET : step[STEP_WIDTH*c +: STEP_WIDTH]) : trimmed_step[c];
    end
  end

  // lag measurement
  assign tracking = chan_enable & track;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      measure_hit[c] = update_hit[c] && tracking[c] && !job_start && !step_write[c];
      start_hit[c] = update_hit[c] && job_start;
      sum_hit[c] = (phase == PHASE_SUM) && lag_live && (work_channel == 3'(c));
      trim_hit[c] = (phase == PHASE_TRIM) && lag_live && loop_valid && (work_channel == 3'(c));
      record_hit[c] = record_valid && (record_channel == 3'(c));
    end
  end

  // a STEP write or the end of tracking drops a lag in progress
  assign lag_live = lag_valid && tracking[work_channel] && !step_write[work_channel];

  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lag_valid <= 1'b0;
    end else if (phase == PHASE_UPDATE) begin
      lag_valid <= |measure_hit;
    end else begin
      lag_valid <= lag_live;
    end
  end

  // count and input count of the update cycle, the fraction is in work_m
  always_ff @(posedge core_gclk) begin
    if (phase == PHASE_UPDATE) begin
      lag_count <= count_next;
      lag_distance <= n_in - newest_trigger[job_channel];
    end
  end

  // writer progress, at 63 from a distance of 256 at every ratio
  assign progress_rate = PROGRESS_RATE[10 * dcode[3*work_channel +: 3] +: 10];
  assign progress_product = lag_distance[7:0] * progress_rate;

  always_ff @(posedge core_gclk) begin
    if (phase == PHASE_PROGRESS) begin
      if ((|lag_distance[TRIGGER_WIDTH-1:8]) || (|progress_product[17:14])) begin
        lag_progress <= 6'd63;
      end else begin
        lag_progress <= progress_product[13:8];
      end
    end
  end

  // lag error against the target
  assign lag_value = LAG_WIDTH'({lag_count - 4'd2, 6'd0}) - LAG_WIDTH'(work_m[15:10]) + LAG_WIDTH'(lag_progress);
  assign lag_target = LAG_WIDTH'(LAG_TARGET_BASE) - LAG_WIDTH'(step[STEP_WIDTH*work_channel + 17 +: 7]);

  always_ff @(posedge core_gclk) begin
    if (phase == PHASE_ERROR) begin
      lag_error <= lag_value - lag_target;
    end
  end

  // window sum
  assign error_total = error_sum[work_channel] + ERROR_SUM_WIDTH'(lag_error);

  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      loop_valid <= 1'b0;
    end else if (phase == PHASE_SUM) begin
      loop_valid <= lag_live && (error_count[work_channel] == 4'd15);
    end
  end

  always_ff @(posedge core_gclk) begin
    if (phase == PHASE_SUM) begin
      loop_error <= error_total[ERROR_SUM_WIDTH-1:4];
    end
  end

  // Loop update. The integral and the loop value are kept in units of 16,
  // so P = 16 (I / 16 + 33 E) and P is within the bound exactly when the
  // loop value is within 2047.
  always_ff @(posedge core_gclk) begin
    if (phase == PHASE_INTEGRAL) begin
      loop_integral <= $signed(integral[work_channel]) + INTEGRAL_WIDTH'(loop_error);
    end
  end

  assign loop_value = LOOP_WIDTH'(loop_integral) + (LOOP_WIDTH'(loop_error) <<< 5);
  assign loop_in_range = (loop_value >= -LOOP_WIDTH'(LOOP_LIMIT)) && (loop_value <= LOOP_WIDTH'(LOOP_LIMIT));

  always_comb begin
    if (loop_in_range) begin
      trim_next = TRIM_WIDTH'(loop_value <<< 4);
    end else if (loop_value[LOOP_WIDTH-1]) begin
      trim_next = TRIM_WIDTH'(-TRIM_LIMIT);
    end else begin
      trim_next = TRIM_WIDTH'(TRIM_LIMIT);
    end
  end

  // tracking state, 0 and held while the channel does not track
  always_ff @(posedge core_gclk) begin
    if (synchronous_clear) begin
      trim <= '0;
      integral <= '0;
      error_sum <= '0;
      error_count <= '0;
      windows <= '0;
      at_bound <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (!tracking[c]) begin
          trim[c] <= '0;
          integral[c] <= '0;
          error_sum[c] <= '0;
          error_count[c] <= '0;
          windows[c] <= '0;
          at_bound[c] <= 1'b0;
        end else begin
          if (step_write[c] || start_hit[c]) begin
            error_sum[c] <= '0;
            error_count[c] <= '0;
          end else if (sum_hit[c]) begin
            error_sum[c] <= (error_count[c] == 4'd15) ? '0 : error_total;
            error_count[c] <= error_count[c] + 4'd1;
          end

          if (step_write[c]) begin
            trim[c] <= '0;
            integral[c] <= '0;
          end else if (trim_hit[c]) begin
            trim[c] <= trim_next;
            at_bound[c] <= !loop_in_range;
            if (loop_in_range) begin
              integral[c] <= loop_integral;
            end
          end

          // The window count restarts when the segment count in the same
          // register steps, at the segment's first take, so that the two
          // always name one window. No window ends before that take.
          if (record_hit[c]) begin
            windows[c] <= '0;
          end else if (trim_hit[c]) begin
            windows[c] <= windows[c] + 8'd1;
          end
        end
      end
    end
  end

  // sticky status, a new event wins over a clear
  // The reset clear goes with the software clear, ahead of the OR, because
  // underflow_hit comes from the fraction carry. No hit occurs in reset.
  always_ff @(posedge core_gclk) begin
    overflow <= (overflow & ~sticky_clear[CHANNELS-1:0] & ~{CHANNELS{synchronous_clear}}) | overflow_hit;
    underflow <= (underflow & ~sticky_clear[2*CHANNELS-1:CHANNELS] & ~{CHANNELS{synchronous_clear}}) | underflow_hit;
  end

  // status
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      state[2*c +: 2] = channel_state[c];
      fill[4*c +: 4] = count[c];
      resync_count[8*c +: 8] = resyncs[c];
      sync[32*c +: 32] = sync_record[c];
      next_sample[32*c +: 32] = next_word[c];
      trim_status[32*c +: 32] = {at_bound[c], 7'(resyncs[c]), windows[c], trim[c]};
      step_eff[STEP_WIDTH*c +: STEP_WIDTH] = effective_step[c];
    end
  end

  assign next_valid = next_ready;

  // requests in the engine, counted until the cycle after the result is
  // written, in which a take that read the register before it is seen here
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      in_engine[c] = pending[c]
                     || (job_valid && (job_channel == 3'(c)))
                     || (work_valid && (work_channel == 3'(c)) && (phase != PHASE_UPDATE))
                     || (horner_valid && (horner_channel == 3'(c)))
                     || (result_valid && (result_channel == 3'(c))
                         && ((phase == PHASE_UPDATE) || (phase == PHASE_PROGRESS)));
    end
  end

  // A running channel's request is answered before its next branch-0 use,
  // and a channel has at most one request in the engine, whatever the order
  // of requests and takes. A RATIO write to a running channel moves both at
  // once, so that channel can drop a sample or use one twice, which is its
  // unspecified output. The trim stays within its bound, a lag is taken
  // with a sample held, and a channel is not picked again before its own
  // trim is written.
  always @(posedge core_gclk) begin
    if (core_rst_n) begin
      if (job_valid) begin
        assert (fraction_carry == (fraction_sum[MU_WIDTH] && !job_start));
      end
      if (take_valid && (channel_state[take_channel] == STATE_RUN)) begin
        answered_before_take: assert (!in_engine[take_channel]);
      end
      if (|request_hit) begin
        one_request: assert (!(|(request_hit & in_engine)));
      end
      for (int c = 0; c < CHANNELS; c++) begin
        assert (trim[c] != TRIM_WIDTH'(-TRIM_LIMIT - 1));
      end
      if (|measure_hit) begin
        assert ((count_next != 4'd0) && (count_next <= 4'(DEPTH)));
      end
      if (pick && lag_valid) begin
        assert (pick_channel != work_channel);
      end
    end
  end

endmodule
