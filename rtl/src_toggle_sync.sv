module src_toggle_sync #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  input  logic             dst_clear,
  output logic [WIDTH-1:0] dst_data
);

  logic             request;
  logic             request_dst;
  logic             acknowledge;
  logic             acknowledge_src;
  logic [WIDTH-1:0] hold;

  // source side
  src_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk(src_clk),
    .rst_n(src_rst_n),
    .d(acknowledge),
    .q(acknowledge_src)
  );

  // hold only changes once the destination has taken the previous value
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      request <= 1'b0;
      hold <= '0;
    end else if (request == acknowledge_src) begin
      request <= ~request;
      hold <= src_data;
    end
  end

  // destination side
  src_sync #(.WIDTH(1)) u_request_sync (
    .clk(dst_clk),
    .rst_n(dst_rst_n),
    .d(request),
    .q(request_dst)
  );

  // a reset of either side alone leaves request and acknowledge unequal at
  // worst, and one more transfer settles them
  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
      dst_data <= '0;
    end else begin
      if (request_dst != acknowledge) begin
        acknowledge <= request_dst;
        dst_data <= hold;
      end
      if (dst_clear) begin
        dst_data <= '0;
      end
    end
  end

endmodule
