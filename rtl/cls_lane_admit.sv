// Header admission

module cls_lane_admit #(
  parameter int WIDTH = 182
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             init_done,
  input  logic             hold,
  input  logic             issue,

  input  logic             hdr_valid,
  output logic             hdr_ready,
  input  logic [WIDTH-1:0] hdr_data,

  output logic             admit_valid,
  output logic             admit_slot,
  output logic [WIDTH-1:0] admit_data
);

  localparam int TOKENS = cls_pkg::ISSUE_DEPTH;
  localparam int TOKEN_W = $clog2(TOKENS + 1);

  logic [WIDTH-1:0] skid [2];
  logic [1:0] skid_count;
  logic skid_write;
  logic skid_read;
  logic [TOKEN_W-1:0] tokens;
  logic open_port;

  // Admit from the skid buffer first, then from the pins
  logic transfer;
  logic waiting;
  logic admit;
  logic push;
  logic pop;
  logic [1:0] skid_count_next;

  always_comb begin
    transfer = hdr_valid && hdr_ready;
    waiting = skid_count != 2'd0;
    admit = (waiting || transfer) && tokens != '0 && !hold;
    push = transfer && (waiting || !admit);
    pop = admit && waiting;
    skid_count_next = skid_count + 2'(push) - 2'(pop);
  end

  // Update tokens, skid pointers and ready
  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= 2'd0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
      tokens <= TOKEN_W'(TOKENS);
      open_port <= 1'b0;
      admit_valid <= 1'b0;
      admit_slot <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_write <= skid_write ^ push;
      skid_read <= skid_read ^ pop;
      tokens <= tokens - TOKEN_W'(admit) + TOKEN_W'(issue);
      open_port <= init_done && skid_count_next != 2'd2;
      admit_valid <= admit;
      admit_slot <= hold;
    end
  end

  // Close the port in the first cycle of a reset
  // The register clears only at the edge that ends that cycle, so the
  // reset itself also gates the pin to keep a header from being taken then.
  assign hdr_ready = open_port && !reset;

  // Capture the pins into a free skid entry every cycle
  always_ff @(posedge clk) begin
    if (skid_count != 2'd2) begin
      skid[skid_write] <= hdr_data;
    end
  end

  // Header input register
  always_ff @(posedge clk) begin
    if (waiting) begin
      admit_data <= skid[skid_read];
    end else begin
      admit_data <= hdr_data;
    end
  end

`ifndef SYNTHESIS
  // Check only once the reset has been held for 15 cycles, since the
  // registers power up unknown and the reset pipelines start with noise
  logic [3:0] reset_cycles;
  logic reset_seen;

  initial reset_cycles = '0;

  always @(posedge clk) begin
    if (reset_cycles != 4'd15) begin
      reset_cycles <= reset ? reset_cycles + 4'd1 : 4'd0;
    end
  end

  assign reset_seen = reset_cycles == 4'd15;

  // Invariants
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) tokens <= TOKEN_W'(TOKENS));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) skid_count <= 2'd2);
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) !(push && skid_count == 2'd2));
`endif

endmodule
