module src_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  // two stages, four byte-sized partial products and then their sum, because
  // a full 16 x 16 array does not fit one cycle at the slow corner
  localparam int A_LOW = A_WIDTH / 2;
  localparam int B_LOW = B_WIDTH / 2;
  localparam int A_HIGH = A_WIDTH - A_LOW;
  localparam int B_HIGH = B_WIDTH - B_LOW;
  localparam int WIDTH = A_WIDTH + B_WIDTH;

  logic signed [A_HIGH-1:0]         a_high;
  logic signed [A_LOW:0]            a_low;
  logic signed [B_HIGH-1:0]         b_high;
  logic signed [B_LOW:0]            b_low;
  logic signed [A_HIGH+B_HIGH-1:0]  high_high;
  logic signed [A_HIGH+B_LOW:0]     high_low;
  logic signed [A_LOW+B_HIGH:0]     low_high;
  logic signed [A_LOW+B_LOW+1:0]    low_low;

  // high parts signed, low parts unsigned
  assign a_high = a[A_WIDTH-1:A_LOW];
  assign a_low = {1'b0, a[A_LOW-1:0]};
  assign b_high = b[B_WIDTH-1:B_LOW];
  assign b_low = {1'b0, b[B_LOW-1:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_high <= '0;
      high_low <= '0;
      low_high <= '0;
      low_low <= '0;
      product <= '0;
    end else begin
      high_high <= a_high * b_high;
      high_low <= a_high * b_low;
      low_high <= a_low * b_high;
      low_low <= a_low * b_low;
      product <= (WIDTH'(high_high) <<< (A_LOW + B_LOW)) + (WIDTH'(high_low) <<< A_LOW) + (WIDTH'(low_high) <<< B_LOW) + WIDTH'(low_low);
    end
  end

endmodule
