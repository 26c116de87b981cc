module src_swap
  import src_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_gclk,
  input  logic                rst_n,
  input  logic                gate_en,
  input  logic                frame_strobe,
  input  logic [CHANNELS-1:0] arm_dec,
  input  logic [CHANNELS-1:0] arm_int,
  output logic [CHANNELS-1:0] dec_bank,
  output logic [CHANNELS-1:0] int_bank,
  output logic [CHANNELS-1:0] dec_swap_busy,
  output logic [CHANNELS-1:0] int_swap_busy,
  output logic [CHANNELS-1:0] arm_clear_dec,
  output logic [CHANNELS-1:0] arm_clear_int
);

  logic                strobe_capture;
  logic                strobe_fanout1;
  logic                strobe_fanout2;
  logic                strobe_in_flight;
  logic                swap_now;
  logic [CHANNELS-1:0] armed_dec;
  logic [CHANNELS-1:0] armed_int;
  logic [CHANNELS-1:0] swapped_dec;
  logic [CHANNELS-1:0] swapped_int;
  logic [CHANNELS-1:0] swapped_dec_late;
  logic [CHANNELS-1:0] swapped_int_late;

  // edges 0 to 2, ungated so that a strobe never waits in a stopped stage
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_capture <= 1'b0;
      strobe_fanout1 <= 1'b0;
      strobe_fanout2 <= 1'b0;
    end else begin
      strobe_capture <= frame_strobe;
      strobe_fanout1 <= strobe_capture;
      strobe_fanout2 <= strobe_fanout1;
    end
  end

  // ARM keeps a swap's bits until the axi edge that takes the clear, one or two core cycles after edge 3.
  // A strobe whose edge 3 falls in those two cycles leaves them out, so a bit set again together with the
  // clear is taken by a later strobe.
  assign armed_dec = arm_dec & ~arm_clear_dec;
  assign armed_int = arm_int & ~arm_clear_int;

  // edge 3, bank pointers
  always_ff @(posedge core_gclk or negedge rst_n) begin
    if (!rst_n) begin
      dec_bank <= '0;
      int_bank <= '0;
    end else if (strobe_fanout2) begin
      dec_bank <= dec_bank ^ armed_dec;
      int_bank <= int_bank ^ armed_int;
    end
  end

  // edge 3 steps the gated logic only when gate_en was set before it
  assign swap_now = strobe_fanout2 & gate_en;

  // arm clears are held for two core cycles for the axi domain to see them
  // once, and run on the ungated clock where a closing gate cannot freeze them
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      swapped_dec <= '0;
      swapped_int <= '0;
      swapped_dec_late <= '0;
      swapped_int_late <= '0;
    end else begin
      swapped_dec <= swap_now ? armed_dec : '0;
      swapped_int <= swap_now ? armed_int : '0;
      swapped_dec_late <= swapped_dec;
      swapped_int_late <= swapped_int;
    end
  end

  assign arm_clear_dec = swapped_dec | swapped_dec_late;
  assign arm_clear_int = swapped_int | swapped_int_late;

  // swap busy from edge 0 until the cycle after the pointer update
  assign strobe_in_flight = strobe_capture | strobe_fanout1 | strobe_fanout2;
  assign dec_swap_busy = (arm_dec & {CHANNELS{strobe_in_flight}}) | swapped_dec;
  assign int_swap_busy = (arm_int & {CHANNELS{strobe_in_flight}}) | swapped_int;

  // pointer latency: a pointer moves exactly at the third edge after the
  // strobe is captured, by the armed mask less the bits that the swaps of
  // the two edges before have used, and at no other edge
  logic [3:0]          strobe_age;
  logic [3:0]          rst_n_age;
  logic                gate_en_last;
  logic [CHANNELS-1:0] arm_dec_last;
  logic [CHANNELS-1:0] arm_int_last;
  logic [CHANNELS-1:0] used_dec_last;
  logic [CHANNELS-1:0] used_int_last;
  logic [CHANNELS-1:0] dec_bank_last;
  logic [CHANNELS-1:0] int_bank_last;
  logic                expect_swap;

  always_ff @(posedge core_clk) begin
    strobe_age <= {strobe_age[2:0], frame_strobe};
    rst_n_age <= {rst_n_age[2:0], rst_n};
    gate_en_last <= gate_en;
    arm_dec_last <= arm_dec;
    arm_int_last <= arm_int;
    used_dec_last <= arm_clear_dec;
    used_int_last <= arm_clear_int;
    dec_bank_last <= dec_bank;
    int_bank_last <= int_bank;
  end

  // checked one edge late, against the values before the edge in question
  assign expect_swap = strobe_age[3] & gate_en_last;

  always @(posedge core_clk) begin
    if (rst_n && (&rst_n_age)) begin
      assert (dec_bank == (expect_swap ? dec_bank_last ^ (arm_dec_last & ~used_dec_last) : dec_bank_last));
      assert (int_bank == (expect_swap ? int_bank_last ^ (arm_int_last & ~used_int_last) : int_bank_last));
    end
  end

endmodule
