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
  logic [N-1:0] pick;

  // Prefer requests above the last grant, then wrap to the lowest
  assign masked = request & above;
  assign pick = (|masked) ? masked : request;
  assign grant = pick & (~pick + 1'b1);

  // Move the priority past the winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above <= '0;
    end
    else if (advance && (|request)) begin
      above <= ~(grant | (grant - 1'b1));
    end
  end

endmodule
