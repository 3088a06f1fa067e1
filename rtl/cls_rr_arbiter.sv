// Round-robin arbiter

module cls_rr_arbiter #(
  parameter int N = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [N-1:0] request,
  input  logic advance,
  output logic [N-1:0] grant
);

  logic [N-1:0] above;
  logic [N-1:0] masked;
  logic [N-1:0] masked_below;
  logic [N-1:0] request_below;
  logic any_masked;
  logic [N-1:0] past_grant;

  // Prefer requests above the last grant, then wrap to the lowest
  // Each grant bit looks at the OR of the requests below it, which keeps the
  // arbiter a few gates deep instead of a carry chain.
  assign masked = request & above;
  assign any_masked = |masked;

  for (genvar index = 0; index < N; index++) begin : g_grant
    if (index == 0) begin : g_first
      assign masked_below[index] = 1'b0;
      assign request_below[index] = 1'b0;
    end
    else begin : g_rest
      assign masked_below[index] = |masked[index-1:0];
      assign request_below[index] = |request[index-1:0];
    end

    assign grant[index] = any_masked ? masked[index] && !masked_below[index] : request[index] && !request_below[index];
  end

  for (genvar index = 0; index < N; index++) begin : g_past
    if (index == 0) begin : g_first
      assign past_grant[index] = 1'b0;
    end
    else begin : g_rest
      assign past_grant[index] = |grant[index-1:0];
    end
  end

  // Move the priority past the winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above <= '0;
    end
    else if (advance && (|request)) begin
      above <= past_grant;
    end
  end

endmodule
