module src_decimator
  import src_pkg::*;
(
  input  logic                   core_gclk,
  input  logic                   core_rst_n,

  input  logic [CHANNELS-1:0]    chan_enable,
  input  logic [CHANNELS-1:0]    dec_bank,
  input  logic [CHANNELS-1:0]    dec_swap_busy,

  input  logic                   dl_we,
  input  logic                   dl_odd,
  input  logic [7:0]             dl_addr,
  input  logic [31:0]            dl_wdata,

  input  logic                   job_start,
  input  logic [2:0]             job_channel,
  input  logic [TRIGGER_WIDTH-1:0] job_trigger,
  input  logic [6:0]             job_fill,
  input  logic [15:0]            job_index,

  output logic                   dec_valid,
  output logic [2:0]             dec_channel,
  output logic [15:0]            dec_index,
  output logic [TRIGGER_WIDTH-1:0] dec_trigger,
  output logic [15:0]            dec_i,
  output logic [15:0]            dec_q,
  output logic [CHANNELS*16-1:0] swap_j,

  input  logic                   dec_host_req,
  input  logic                   dec_host_expiring,
  input  logic                   dec_host_we,
  input  logic [7:0]             dec_host_addr,
  input  logic                   dec_host_sel,
  input  logic [31:0]            dec_host_wdata,
  input  logic [31:0]            dec_host_wmask,
  output logic                   dec_host_done,
  output logic                   dec_host_err,
  output logic [31:0]            dec_host_rdata
);

  // the datapath below reads two taps per cycle, so a job needs TAPS/2
  // cycles and fits the frame only when LANES is 2 and every ratio is 32
  // or more
  if (LANES != 2 || MIN_RATIO < TAPS / LANES) begin : g_lanes_check
    $error("src_decimator: LANES must be 2, with no ratio below 64 / LANES");
  end

  localparam int PRODUCT = SAMPLE_WIDTH + COEF_WIDTH;
  localparam int ACCUMULATOR = PRODUCT + 6;

  // job address generation
  logic        read_valid;
  logic [4:0]  read_k;
  logic [2:0]  read_channel;
  logic        read_bank;
  logic [4:0]  read_word;
  logic [6:0]  read_fill;
  logic [15:0] read_index;
  logic [TRIGGER_WIDTH-1:0] read_trigger;
  logic        read_last;

  logic        next_valid;
  logic        next_bank;
  logic [2:0]  next_channel;
  logic [4:0]  next_k;
  logic        job_reads_a;
  logic        job_reads_b;

  assign read_last = read_valid && (read_k == 5'd31);
  assign next_valid = job_start || (read_valid && !read_last);
  assign next_bank = job_start ? dec_bank[job_channel] : read_bank;
  assign next_channel = job_start ? job_channel : read_channel;
  assign next_k = job_start ? 5'd0 : read_k + 5'd1;
  assign job_reads_a = next_valid && !next_bank;
  assign job_reads_b = next_valid && next_bank;

  // read k takes the oldest pair first, coefficient word 31 - k
  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_valid <= 1'b0;
      read_k <= '0;
      read_channel <= '0;
      read_bank <= 1'b0;
      read_word <= '0;
      read_fill <= '0;
      read_index <= '0;
      read_trigger <= '0;
    end else if (job_start) begin
      read_valid <= 1'b1;
      read_k <= '0;
      read_channel <= job_channel;
      read_bank <= dec_bank[job_channel];
      read_word <= job_trigger[5:1] + 5'd1;
      read_fill <= job_fill;
      read_index <= job_index;
      read_trigger <= job_trigger;
    end else if (read_valid) begin
      read_valid <= !read_last;
      read_k <= read_k + 5'd1;
      read_word <= read_word + 5'd1;
    end
  end

  // delay line
  logic        even_write;
  logic        odd_write;
  logic [31:0] even_read_data;
  logic [31:0] odd_read_data;

  assign even_write = dl_we && !dl_odd;
  assign odd_write = dl_we && dl_odd;

  src_sram_2p u_dly_even (
    .clk           (core_gclk),
    .write_enable  (even_write),
    .write_address (dl_addr),
    .write_data    (dl_wdata),
    .read_enable   (read_valid),
    .read_address  ({read_channel, read_word}),
    .read_data     (even_read_data)
  );

  src_sram_2p u_dly_odd (
    .clk           (core_gclk),
    .write_enable  (odd_write),
    .write_address (dl_addr),
    .write_data    (dl_wdata),
    .read_enable   (read_valid),
    .read_address  ({read_channel, read_word}),
    .read_data     (odd_read_data)
  );

  // coefficient banks, shared by the jobs and the host port
  logic        coef_a_enable;
  logic        coef_a_write;
  logic [7:0]  coef_a_address;
  logic        coef_b_enable;
  logic        coef_b_write;
  logic [7:0]  coef_b_address;
  logic [31:0] coef_write_data;
  logic [31:0] coef_write_mask;
  logic [31:0] coef_a_read_data;
  logic [31:0] coef_b_read_data;

  src_sram_1p u_dec_coef_a (
    .clk        (core_gclk),
    .enable     (coef_a_enable),
    .write      (coef_a_write),
    .address    (coef_a_address),
    .write_data (coef_write_data),
    .write_mask (coef_write_mask),
    .read_data  (coef_a_read_data)
  );

  src_sram_1p u_dec_coef_b (
    .clk        (core_gclk),
    .enable     (coef_b_enable),
    .write      (coef_b_write),
    .address    (coef_b_address),
    .write_data (coef_write_data),
    .write_mask (coef_write_mask),
    .read_data  (coef_b_read_data)
  );

  // read data registers, nothing in front of them
  logic [31:0] even_data;
  logic [31:0] odd_data;
  logic [31:0] coef_a_data;
  logic [31:0] coef_b_data;

  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      even_data <= '0;
      odd_data <= '0;
    end else begin
      even_data <= even_read_data;
      odd_data <= odd_read_data;
    end
  end

  // The host read data is taken from these, so they stay off the reset.
  always_ff @(posedge core_gclk) begin
    coef_a_data <= coef_a_read_data;
    coef_b_data <= coef_b_read_data;
  end

  // host access
  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_READ,
    HOST_CAPTURE,
    HOST_DONE
  } host_state_t;

  host_state_t host_state;
  logic        synchronous_clear;
  logic [2:0]  host_channel;
  logic        host_start;
  logic        host_wait;
  logic        host_refuse;
  logic        host_macro_busy;
  logic        host_issue;
  logic        host_issue_a;
  logic        host_issue_b;
  logic        host_read_bank;
  logic        host_data_ready;

  assign host_channel = dec_host_addr[7:5];
  assign host_start = (host_state == HOST_IDLE) && dec_host_req && !dec_host_expiring;

  // a job reads its latched bank in every cycle, so the busy test below also
  // holds a write to the old bank off until a job started before a swap ends.
  assign host_wait = dec_host_we && dec_swap_busy[host_channel];
  assign host_refuse = dec_host_we && (dec_host_sel == dec_bank[host_channel]);
  assign host_macro_busy = dec_host_sel ? job_reads_b : job_reads_a;
  assign host_issue = host_start && !host_wait && !host_refuse && !host_macro_busy;
  assign host_issue_a = host_issue && !dec_host_sel;
  assign host_issue_b = host_issue && dec_host_sel;

  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      coef_a_enable <= 1'b0;
      coef_a_write <= 1'b0;
      coef_a_address <= '0;
      coef_b_enable <= 1'b0;
      coef_b_write <= 1'b0;
      coef_b_address <= '0;
      coef_write_data <= '0;
      coef_write_mask <= '0;
    end else begin
      coef_a_enable <= job_reads_a || host_issue_a;
      coef_a_write <= host_issue_a && dec_host_we;
      coef_a_address <= job_reads_a ? {next_channel, ~next_k} : dec_host_addr;
      coef_b_enable <= job_reads_b || host_issue_b;
      coef_b_write <= host_issue_b && dec_host_we;
      coef_b_address <= job_reads_b ? {next_channel, ~next_k} : dec_host_addr;
      coef_write_data <= dec_host_wdata;
      coef_write_mask <= dec_host_wmask;
    end
  end

  // The axi domain reads done, error and read data on axi_clk, so the core
  // reset clears the handshake through a register, on a clock edge, and
  // never between two edges.
  always_ff @(posedge core_gclk) begin
    synchronous_clear <= !core_rst_n;
  end

  always_ff @(posedge core_gclk) begin
    if (synchronous_clear) begin
      host_state <= HOST_IDLE;
      host_read_bank <= 1'b0;
      host_data_ready <= 1'b0;
      dec_host_done <= 1'b0;
      dec_host_err <= 1'b0;
      dec_host_rdata <= '0;
    end else begin
      host_data_ready <= 1'b0;
      case (host_state)
        HOST_IDLE: begin
          if (host_start && !host_wait && host_refuse) begin
            host_state <= HOST_DONE;
            dec_host_done <= 1'b1;
            dec_host_err <= 1'b1;
          end else if (host_issue && dec_host_we) begin
            host_state <= HOST_DONE;
            dec_host_done <= 1'b1;
            dec_host_err <= 1'b0;
          end else if (host_issue) begin
            host_state <= HOST_READ;
            host_read_bank <= dec_host_sel;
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
            dec_host_rdata <= host_read_bank ? coef_b_data : coef_a_data;
            dec_host_done <= dec_host_req;
            dec_host_err <= 1'b0;
          end
          if (!dec_host_req) begin
            host_state <= HOST_IDLE;
            dec_host_done <= 1'b0;
          end
        end
        default: begin
          host_state <= HOST_IDLE;
        end
      endcase
    end
  end

  // tap tags: the even word holds u(n-63+2k) for h(63-2k), the odd word
  // u(n-62+2k) for h(62-2k), each masked once it is older than the fill
  logic [6:0] even_age;
  logic [6:0] odd_age;
  logic       tag1_valid;
  logic       tag1_first;
  logic       tag1_last;
  logic       tag1_bank;
  logic       tag1_even_on;
  logic       tag1_odd_on;
  logic       tag2_valid;
  logic       tag2_first;
  logic       tag2_last;
  logic       tag2_bank;
  logic       tag2_even_on;
  logic       tag2_odd_on;

  assign even_age = 7'd63 - {1'b0, read_k, 1'b0};
  assign odd_age = 7'd62 - {1'b0, read_k, 1'b0};

  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tag1_valid <= 1'b0;
      tag1_first <= 1'b0;
      tag1_last <= 1'b0;
      tag1_bank <= 1'b0;
      tag1_even_on <= 1'b0;
      tag1_odd_on <= 1'b0;
      tag2_valid <= 1'b0;
      tag2_first <= 1'b0;
      tag2_last <= 1'b0;
      tag2_bank <= 1'b0;
      tag2_even_on <= 1'b0;
      tag2_odd_on <= 1'b0;
    end else begin
      tag1_valid <= read_valid;
      tag1_first <= read_valid && (read_k == 5'd0);
      tag1_last <= read_last;
      tag1_bank <= read_bank;
      tag1_even_on <= read_fill > even_age;
      tag1_odd_on <= read_fill > odd_age;
      tag2_valid <= tag1_valid;
      tag2_first <= tag1_first;
      tag2_last <= tag1_last;
      tag2_bank <= tag1_bank;
      tag2_even_on <= tag1_even_on;
      tag2_odd_on <= tag1_odd_on;
    end
  end

  // bank select and fill mask
  logic                          tag3_valid;
  logic                          tag3_first;
  logic                          tag3_last;
  logic signed [COEF_WIDTH-1:0]  tap_even;
  logic signed [COEF_WIDTH-1:0]  tap_odd;
  logic signed [SAMPLE_WIDTH-1:0] even_i;
  logic signed [SAMPLE_WIDTH-1:0] even_q;
  logic signed [SAMPLE_WIDTH-1:0] odd_i;
  logic signed [SAMPLE_WIDTH-1:0] odd_q;
  logic [31:0]                   coef_word;

  assign coef_word = tag2_bank ? coef_b_data : coef_a_data;

  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tag3_valid <= 1'b0;
      tag3_first <= 1'b0;
      tag3_last <= 1'b0;
      tap_even <= '0;
      tap_odd <= '0;
      even_i <= '0;
      even_q <= '0;
      odd_i <= '0;
      odd_q <= '0;
    end else begin
      tag3_valid <= tag2_valid;
      tag3_first <= tag2_first;
      tag3_last <= tag2_last;
      tap_even <= coef_word[31:16];
      tap_odd <= coef_word[15:0];
      even_i <= tag2_even_on ? even_data[15:0] : '0;
      even_q <= tag2_even_on ? even_data[31:16] : '0;
      odd_i <= tag2_odd_on ? odd_data[15:0] : '0;
      odd_q <= tag2_odd_on ? odd_data[31:16] : '0;
    end
  end

  // multipliers, two cycles
  logic signed [PRODUCT-1:0] product_even_i;
  logic signed [PRODUCT-1:0] product_even_q;
  logic signed [PRODUCT-1:0] product_odd_i;
  logic signed [PRODUCT-1:0] product_odd_q;

  src_multiplier #(
    .A_WIDTH (SAMPLE_WIDTH),
    .B_WIDTH (COEF_WIDTH)
  ) u_multiply_even_i (
    .clk     (core_gclk),
    .rst_n   (core_rst_n),
    .a       (even_i),
    .b       (tap_even),
    .product (product_even_i)
  );

  src_multiplier #(
    .A_WIDTH (SAMPLE_WIDTH),
    .B_WIDTH (COEF_WIDTH)
  ) u_multiply_even_q (
    .clk     (core_gclk),
    .rst_n   (core_rst_n),
    .a       (even_q),
    .b       (tap_even),
    .product (product_even_q)
  );

  src_multiplier #(
    .A_WIDTH (SAMPLE_WIDTH),
    .B_WIDTH (COEF_WIDTH)
  ) u_multiply_odd_i (
    .clk     (core_gclk),
    .rst_n   (core_rst_n),
    .a       (odd_i),
    .b       (tap_odd),
    .product (product_odd_i)
  );

  src_multiplier #(
    .A_WIDTH (SAMPLE_WIDTH),
    .B_WIDTH (COEF_WIDTH)
  ) u_multiply_odd_q (
    .clk     (core_gclk),
    .rst_n   (core_rst_n),
    .a       (odd_q),
    .b       (tap_odd),
    .product (product_odd_q)
  );

  logic tag4_valid;
  logic tag4_first;
  logic tag4_last;
  logic tag5_valid;
  logic tag5_first;
  logic tag5_last;

  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tag4_valid <= 1'b0;
      tag4_first <= 1'b0;
      tag4_last <= 1'b0;
      tag5_valid <= 1'b0;
      tag5_first <= 1'b0;
      tag5_last <= 1'b0;
    end else begin
      tag4_valid <= tag3_valid;
      tag4_first <= tag3_first;
      tag4_last <= tag3_last;
      tag5_valid <= tag4_valid;
      tag5_first <= tag4_first;
      tag5_last <= tag4_last;
    end
  end

  // the accumulators are kept in carry-save form, so that the loop is two
  // full-adder levels deep. They start from the rounding constant, and the
  // output stage resolves the sum once per job.
  localparam logic [ACCUMULATOR-1:0] ROUNDING = ACCUMULATOR'(1 << 14);

  logic                   tag6_last;
  logic [ACCUMULATOR-1:0] sum_i;
  logic [ACCUMULATOR-1:0] carry_i;
  logic [ACCUMULATOR-1:0] sum_q;
  logic [ACCUMULATOR-1:0] carry_q;
  logic [ACCUMULATOR-1:0] start_sum_i;
  logic [ACCUMULATOR-1:0] start_carry_i;
  logic [ACCUMULATOR-1:0] start_sum_q;
  logic [ACCUMULATOR-1:0] start_carry_q;
  logic [ACCUMULATOR-1:0] partial_sum_i;
  logic [ACCUMULATOR-1:0] partial_carry_i;
  logic [ACCUMULATOR-1:0] partial_sum_q;
  logic [ACCUMULATOR-1:0] partial_carry_q;
  logic [ACCUMULATOR-1:0] even_i_wide;
  logic [ACCUMULATOR-1:0] odd_i_wide;
  logic [ACCUMULATOR-1:0] even_q_wide;
  logic [ACCUMULATOR-1:0] odd_q_wide;

  assign start_sum_i = tag5_first ? ROUNDING : sum_i;
  assign start_carry_i = tag5_first ? '0 : carry_i;
  assign start_sum_q = tag5_first ? ROUNDING : sum_q;
  assign start_carry_q = tag5_first ? '0 : carry_q;
  assign even_i_wide = ACCUMULATOR'(product_even_i);
  assign odd_i_wide = ACCUMULATOR'(product_odd_i);
  assign even_q_wide = ACCUMULATOR'(product_even_q);
  assign odd_q_wide = ACCUMULATOR'(product_odd_q);

  assign partial_sum_i = start_sum_i ^ start_carry_i ^ even_i_wide;
  assign partial_carry_i = ((start_sum_i & start_carry_i) | (start_sum_i & even_i_wide) | (start_carry_i & even_i_wide)) << 1;
  assign partial_sum_q = start_sum_q ^ start_carry_q ^ even_q_wide;
  assign partial_carry_q = ((start_sum_q & start_carry_q) | (start_sum_q & even_q_wide) | (start_carry_q & even_q_wide)) << 1;

  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tag6_last <= 1'b0;
      sum_i <= '0;
      carry_i <= '0;
      sum_q <= '0;
      carry_q <= '0;
    end else begin
      tag6_last <= tag5_last;
      if (tag5_valid) begin
        sum_i <= partial_sum_i ^ partial_carry_i ^ odd_i_wide;
        carry_i <= ((partial_sum_i & partial_carry_i) | (partial_sum_i & odd_i_wide) | (partial_carry_i & odd_i_wide)) << 1;
        sum_q <= partial_sum_q ^ partial_carry_q ^ odd_q_wide;
        carry_q <= ((partial_sum_q & partial_carry_q) | (partial_sum_q & odd_q_wide) | (partial_carry_q & odd_q_wide)) << 1;
      end
    end
  end

  // result bookkeeping, kept apart from the next job's address state
  logic        job_abort;
  logic        result_abort;
  logic [2:0]  result_channel;
  logic [15:0] result_index;
  logic [TRIGGER_WIDTH-1:0] result_trigger;

  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      job_abort <= 1'b0;
      result_abort <= 1'b0;
      result_channel <= '0;
      result_index <= '0;
      result_trigger <= '0;
    end else begin
      if (job_start) begin
        job_abort <= !chan_enable[job_channel];
      end else if (read_valid) begin
        job_abort <= job_abort || !chan_enable[read_channel];
      end

      if (read_last) begin
        result_abort <= job_abort || !chan_enable[read_channel];
        result_channel <= read_channel;
        result_index <= read_index;
        result_trigger <= read_trigger;
      end else begin
        result_abort <= result_abort || !chan_enable[result_channel];
      end
    end
  end

  // output
  logic [ACCUMULATOR-1:0] total_i;
  logic [ACCUMULATOR-1:0] total_q;
  logic [15:0]            rounded_i;
  logic [15:0]            rounded_q;

  assign total_i = sum_i + carry_i;
  assign total_q = sum_q + carry_q;

  src_round_saturate #(
    .WIDTH (ACCUMULATOR),
    .SHIFT (15),
    .ROUND (1'b0)
  ) u_saturate_i (
    .value  (total_i),
    .negate (1'b0),
    .result (rounded_i)
  );

  src_round_saturate #(
    .WIDTH (ACCUMULATOR),
    .SHIFT (15),
    .ROUND (1'b0)
  ) u_saturate_q (
    .value  (total_q),
    .negate (1'b0),
    .result (rounded_q)
  );

  // a job of a channel disabled while it ran gives no sample
  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dec_valid <= 1'b0;
      dec_channel <= '0;
      dec_index <= '0;
      dec_trigger <= '0;
      dec_i <= '0;
      dec_q <= '0;
    end else begin
      dec_valid <= tag6_last && !result_abort && chan_enable[result_channel];
      if (tag6_last) begin
        dec_channel <= result_channel;
        dec_index <= result_index;
        dec_trigger <= result_trigger;
        dec_i <= rounded_i;
        dec_q <= rounded_q;
      end
    end
  end

  // swap records: index of each channel's first job after a pointer change
  logic [CHANNELS-1:0]       bank_seen;
  logic [CHANNELS-1:0]       bank_changed;
  logic [CHANNELS-1:0]       swap_pending;
  logic [CHANNELS-1:0][15:0] swap_index;

  assign bank_changed = dec_bank ^ bank_seen;
  assign swap_j = swap_index;

  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bank_seen <= '0;
      swap_pending <= '0;
    end else begin
      bank_seen <= dec_bank;
      swap_pending <= swap_pending | bank_changed;
      if (job_start && (swap_pending[job_channel] || bank_changed[job_channel])) begin
        swap_pending[job_channel] <= 1'b0;
      end
    end
  end

  // read by the axi domain, so cleared on an edge
  always_ff @(posedge core_gclk) begin
    if (synchronous_clear) begin
      swap_index <= '0;
    end else if (job_start && (swap_pending[job_channel] || bank_changed[job_channel])) begin
      swap_index[job_channel] <= job_index;
    end
  end

endmodule
