module src_reset_sync #(
  parameter int COPIES = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  output logic                  rst_n_sync,
  output logic [((COPIES > 0) ? COPIES : 1)-1:0] rst_n_copy
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // test bypass
  assign rst_n_sync = test_mode ? rst_n : stage2;

  // regional copies, each a third stage fed from the second flop only
  if (COPIES > 0) begin : g_copies
    logic [COPIES-1:0] stage3;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage3 <= '0;
      end else begin
        stage3 <= {COPIES{stage2}};
      end
    end

    assign rst_n_copy = test_mode ? {COPIES{rst_n}} : stage3;
  end else begin : g_no_copies
    assign rst_n_copy = rst_n_sync;
  end

endmodule
