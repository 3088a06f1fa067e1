// Shift register queue

module cls_shift_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int COUNT_W = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [WIDTH-1:0] head,
  output logic [COUNT_W-1:0] count
);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [WIDTH-1:0] behind [DEPTH];
  logic [DEPTH-1:0] load_held;
  logic [DEPTH-1:0] load_popped;
  logic [COUNT_W-1:0] kept;

  // Count the entries that stay after a pop
  assign kept = pop ? count - 1'b1 : count;

  // Shift toward the head, append behind the last kept entry
  // The push slot is decoded for both outcomes of the pop, so that a late pop
  // only picks between two ready values at each entry.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    if (index < DEPTH - 1) begin : g_inner
      assign behind[index] = entry[index + 1];
    end
    else begin : g_last
      assign behind[index] = entry[index];
    end

    assign load_held[index] = push && count == COUNT_W'(index);
    assign load_popped[index] = push && count == COUNT_W'(index + 1);

    always_ff @(posedge clk) begin
      if (pop) begin
        entry[index] <= load_popped[index] ? push_data : behind[index];
      end
      else if (load_held[index]) begin
        entry[index] <= push_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end
    else begin
      count <= kept + COUNT_W'(push);
    end
  end

  assign head = entry[0];

`ifndef SYNTHESIS
  // Check only once the reset has been held for 15 cycles, since the
  // registers power up unknown and the reset pipelines start with noise
  logic [3:0] reset_cycles;
  logic reset_seen;

  initial reset_cycles = '0;

  always @(posedge clk) begin
    if (reset_cycles != 4'd15) begin
      reset_cycles <= !rst_n ? reset_cycles + 4'd1 : 4'd0;
    end
  end

  assign reset_seen = reset_cycles == 4'd15;

  no_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(pop && count == '0));
  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(push && !pop && count == COUNT_W'(DEPTH)));
`endif

endmodule
