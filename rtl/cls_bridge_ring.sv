// Ring side of the bridge

module cls_bridge_ring
  import cls_pkg::*;
(
  input  logic ring_clk,
  input  logic rst_n,

  // Core side, all from core-domain registers
  input  logic core_rst_n,
  input  logic core_reset,
  input  logic ack,
  input  logic [1:0] core_status,
  input  logic [CFG_DATA_W-1:0] core_data,

  // Ring stop
  input  logic request_valid,
  output logic request_ready,
  input  logic [1:0] request_op,
  input  logic [CFG_ADDR_W-1:0] request_addr,
  input  logic [CFG_DATA_W-1:0] request_data,
  output logic in_reset,
  output logic done,
  output logic [1:0] reply_status,
  output logic [CFG_DATA_W-1:0] reply_data,

  // Held request for the core side
  output logic req,
  output logic [1:0] held_op,
  output logic [CFG_ADDR_W-1:0] held_addr,
  output logic [CFG_DATA_W-1:0] held_data
);

  logic core_alive;
  logic core_busy;
  logic ack_seen;
  logic loading;
  logic accept;
  logic finish;

  cls_sync u_core_reset_sync (
    .clk(ring_clk),
    .d(core_rst_n),
    .q(core_alive)
  );

  cls_sync u_core_busy_sync (
    .clk(ring_clk),
    .d(core_reset),
    .q(core_busy)
  );

  cls_sync u_ack_sync (
    .clk(ring_clk),
    .d(ack),
    .q(ack_seen)
  );

  // Reset this side on either domain's reset
  // A core reset drops the request in progress here, and the stop answers it
  // with NOT_READY because it sees in_reset before any acknowledge.
  always_ff @(posedge ring_clk) begin
    in_reset <= !rst_n || !core_alive;
  end

  // Start only from idle, with the core side out of reset and its acknowledge low
  assign request_ready = !in_reset && !core_busy && !loading && !req && !ack_seen;
  assign accept = request_valid && request_ready;
  assign finish = req && ack_seen;

  // Raise the request a cycle after the held request is written
  always_ff @(posedge ring_clk) begin
    if (in_reset) begin
      loading <= 1'b0;
      req <= 1'b0;
      done <= 1'b0;
    end
    else begin
      loading <= accept;
      done <= finish;
      if (loading) begin
        req <= 1'b1;
      end
      else if (finish) begin
        req <= 1'b0;
      end
    end
  end

  // Keep the held request through resets so that it is never sampled mid-clear
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      held_op <= request_op;
      held_addr <= request_addr;
      held_data <= request_data;
    end
  end

  // Take the core side's held reply once its acknowledge is seen
  always_ff @(posedge ring_clk) begin
    if (finish) begin
      reply_status <= core_status;
      reply_data <= core_data;
    end
  end

endmodule
