module src_output_fifo
  import src_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          gate_en,
  input  logic                          push,
  input  logic [DAC_WIDTH-1:0]          push_data,
  output logic                          full,
  output logic [FIFO_POINTER_WIDTH-1:0] level,
  output logic                          tx_in_reset_core,

  input  logic                          tx_clk,
  input  logic                          tx_rst_n,
  output logic [DAC_WIDTH-1:0]          dac_data,
  output logic                          dac_valid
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

  logic [FIFO_DEPTH-1:0][DAC_WIDTH-1:0] storage;

  logic [PW-1:0] write_binary;
  logic [PW-1:0] write_gray;
  logic [PW-1:0] read_gray_core;
  logic          tx_running_core;
  logic          accept;

  logic [PW-1:0] read_binary;
  logic [PW-1:0] read_gray;
  logic [PW-1:0] write_gray_sync;
  logic [PW-1:0] write_gray_tx;
  logic          core_in_reset_tx;
  logic          empty;

  // core view of the fill
  src_sync #(
    .WIDTH (PW)
  ) u_read_pointer_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (read_gray),
    .q     (read_gray_core)
  );

  // The synchronizer carries the running state, so that its reset value
  // shows tx in reset and no slot starts before the first real view of tx.
  src_sync #(
    .WIDTH (1)
  ) u_tx_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (tx_rst_n),
    .q     (tx_running_core)
  );

  assign tx_in_reset_core = ~tx_running_core;

  assign level = write_binary - from_gray(read_gray_core);
  assign full = tx_in_reset_core | level[PW-1];

  // The push register sits behind the root gate, so it is taken only at
  // edges where the gated logic also steps, never twice.
  assign accept = push & gate_en & ~full;

  // core side
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (tx_in_reset_core) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (accept) begin
      write_binary <= write_binary + 1'b1;
      write_gray <= to_gray(write_binary + 1'b1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept) begin
      storage[write_binary[AW-1:0]] <= push_data;
    end
  end

  // tx view of the fill
  src_sync #(
    .WIDTH (PW)
  ) u_write_pointer_sync (
    .clk   (tx_clk),
    .rst_n (tx_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  src_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk   (tx_clk),
    .rst_n (tx_rst_n),
    .d     (~core_rst_n),
    .q     (core_in_reset_tx)
  );

  // The write pointer is used one cycle after its synchronizer, so that a
  // core reset always reaches the tx side before the pointer's jump to zero
  // and the jump can never look like new entries.
  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      write_gray_tx <= '0;
    end else begin
      write_gray_tx <= write_gray_sync;
    end
  end

  assign empty = write_gray_tx == read_gray;

  // tx side
  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
      dac_data <= '0;
      dac_valid <= 1'b0;
    end else if (core_in_reset_tx) begin
      read_binary <= '0;
      read_gray <= '0;
      dac_valid <= 1'b0;
    end else if (!empty) begin
      read_binary <= read_binary + 1'b1;
      read_gray <= to_gray(read_binary + 1'b1);
      dac_data <= storage[read_binary[AW-1:0]];
      dac_valid <= 1'b1;
    end else begin
      dac_valid <= 1'b0;
    end
  end

endmodule
