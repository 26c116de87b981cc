module src_round_saturate #(
  parameter int WIDTH = 31,
  parameter int SHIFT = 13,
  parameter bit ROUND = 1'b1
) (
  input  logic [WIDTH-1:0] value,
  input  logic             negate,
  output logic [15:0]      result
);

  localparam int EXTENDED = WIDTH + 1;
  localparam int KEPT = EXTENDED - SHIFT;

  logic signed [EXTENDED-1:0] extended;
  logic signed [EXTENDED-1:0] flipped;
  logic signed [EXTENDED-1:0] rounded;
  logic signed [KEPT-1:0]     shifted;
  logic                       in_range;

  // negation folded into the rounding add: -v + h = ~v + h + 1
  assign extended = EXTENDED'($signed(value));
  assign flipped = extended ^ {EXTENDED{negate}};
  assign rounded = flipped + (ROUND ? EXTENDED'(2 ** (SHIFT - 1)) : '0) + EXTENDED'(negate);
  assign shifted = rounded[EXTENDED-1:SHIFT];

  assign in_range = (shifted[KEPT-1:15] == '0) || (shifted[KEPT-1:15] == '1);
  assign result = in_range ? shifted[15:0] : (shifted[KEPT-1] ? 16'h8000 : 16'h7fff);

endmodule
