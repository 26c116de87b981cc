module src_input_fifo
  import src_pkg::*;
(
  input  logic                 rx_clk,
  input  logic                 rx_rst_n,
  input  logic [ADC_WIDTH-1:0] adc_data,
  input  logic                 adc_valid,
  output logic [31:0]          rx_offered,
  output logic [31:0]          rx_accepted,
  output logic [31:0]          rx_resume,

  input  logic                 core_clk,
  input  logic                 core_rst_n,
  output logic                 rx_in_reset_core,
  output logic                 rx_dropping_core,
  input  logic                 gate_en,
  input  logic                 pop,
  output logic                 empty,
  output logic [ADC_WIDTH-1:0] data
);

  localparam int PW = FIFO_POINTER_WIDTH;
  localparam int AW = FIFO_POINTER_WIDTH - 1;

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PW-1:0] from_gray(input logic [PW-1:0] value);
    logic [PW-1:0] result;
    result[PW-1] = value[PW-1];
    for (int i = PW - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic [FIFO_DEPTH-1:0][ADC_WIDTH-1:0] storage;

  logic [PW-1:0] write_binary;
  logic [PW-1:0] write_gray;
  logic [PW-1:0] read_gray_rx;
  logic [PW-1:0] rx_fill;
  logic          core_in_reset_rx;
  logic          dropping;
  logic          accept;

  logic [PW-1:0] read_binary;
  logic [PW-1:0] read_gray;
  logic [PW-1:0] write_gray_sync;
  logic [PW-1:0] write_gray_core;
  logic          advance;

  // rx view of the fill
  src_sync #(
    .WIDTH (PW)
  ) u_read_pointer_sync (
    .clk   (rx_clk),
    .rst_n (rx_rst_n),
    .d     (read_gray),
    .q     (read_gray_rx)
  );

  src_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk   (rx_clk),
    .rst_n (rx_rst_n),
    .d     (~core_rst_n),
    .q     (core_in_reset_rx)
  );

  assign rx_fill = write_binary - from_gray(read_gray_rx);

  // drop hysteresis: after a drop, accept again only at half fill or less
  assign accept = dropping ? (rx_fill <= PW'(FIFO_DEPTH / 2)) : (rx_fill != PW'(FIFO_DEPTH));

  // rx side
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
      dropping <= 1'b0;
      rx_offered <= '0;
      rx_accepted <= '0;
      rx_resume <= '0;
    end else begin
      if (adc_valid) begin
        rx_offered <= rx_offered + 32'd1;
      end

      // a core reset empties the fifo, so the rx side restarts from zero
      // and treats it as a drop to record the resume point
      if (core_in_reset_rx) begin
        write_binary <= '0;
        write_gray <= '0;
        dropping <= 1'b1;
      end else if (adc_valid) begin
        if (accept) begin
          write_binary <= write_binary + 1'b1;
          write_gray <= to_gray(write_binary + 1'b1);
          rx_accepted <= rx_accepted + 32'd1;
          dropping <= 1'b0;
          if (dropping) begin
            rx_resume <= rx_offered;
          end
        end else begin
          dropping <= 1'b1;
        end
      end
    end
  end

  // storage has no reset, because the core can still pop for two or three cycles
  // after an rx reset asserts and must then read the word written before it
  always_ff @(posedge rx_clk) begin
    if (rx_rst_n && adc_valid && accept && !core_in_reset_rx) begin
      storage[write_binary[AW-1:0]] <= adc_data;
    end
  end

  // core view of the fill
  src_sync #(
    .WIDTH (PW)
  ) u_write_pointer_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  src_sync #(
    .WIDTH (1)
  ) u_rx_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (~rx_rst_n),
    .q     (rx_in_reset_core)
  );

  // drop state for the resampler's restart
  src_sync #(
    .WIDTH (1)
  ) u_dropping_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (dropping),
    .q     (rx_dropping_core)
  );

  // the write pointer is used one cycle after its synchronizer, so that an
  // rx reset always reaches the core before the pointer's jump to zero and
  // the jump can never look like new entries.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_gray_core <= '0;
    end else begin
      write_gray_core <= write_gray_sync;
    end
  end

  assign empty = rx_in_reset_core | (read_gray == write_gray_core);
  assign advance = pop & gate_en & ~empty;

  // core side
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (rx_in_reset_core) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (advance) begin
      read_binary <= read_binary + 1'b1;
      read_gray <= to_gray(read_binary + 1'b1);
    end
  end

  assign data = storage[read_binary[AW-1:0]];

endmodule
