// plain latch in place of the kit model, which is built from a UDP
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE,
  input  wire SCE
);

  logic open;

  always_latch begin
    if (!CLK)
      open = GATE | SCE;
  end

  assign GCLK = CLK & open;

endmodule
