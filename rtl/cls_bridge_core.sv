// Core side of the bridge

module cls_bridge_core
  import cls_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic init_done,

  // Ring side, all from ring-domain registers
  input  logic ring_rst_n,
  input  logic req,
  input  logic [1:0] held_op,
  input  logic [CFG_ADDR_W-1:0] held_addr,
  input  logic [CFG_DATA_W-1:0] held_data,
  output logic side_reset,
  output logic ack,
  output logic [1:0] reply_status,
  output logic [CFG_DATA_W-1:0] reply_data,

  // Chain
  output logic cfg_out_valid,
  output logic cfg_out_reply,
  output logic [CFG_TAG_W-1:0] cfg_out_tag,
  output logic [1:0] cfg_out_op,
  output logic [CFG_ADDR_W-1:0] cfg_out_addr,
  output logic [CFG_DATA_W-1:0] cfg_out_data,
  input  logic cfg_in_valid,
  input  logic cfg_in_reply,
  input  logic [CFG_TAG_W-1:0] cfg_in_tag,
  input  logic [1:0] cfg_in_op,
  input  logic [CFG_DATA_W-1:0] cfg_in_data
);

  logic ring_alive;
  logic req_seen;
  logic [7:0] quiet;
  logic armed;
  logic outstanding;
  logic replied;
  logic start;
  logic finish;

  cls_sync u_ring_reset_sync (
    .clk(clk),
    .d(ring_rst_n),
    .q(ring_alive)
  );

  cls_sync u_req_sync (
    .clk(clk),
    .d(req),
    .q(req_seen)
  );

  // Reset this side on either domain's reset
  always_ff @(posedge clk) begin
    side_reset <= !rst_n || !ring_alive;
  end

  // Take a request only when armed, initialized, quiet and idle
  // The side arms once it has seen the request flag low after its own reset,
  // because a flag still high from before the reset belongs to a request that
  // the ring side is about to drop.
  assign start = armed && init_done && quiet[7] && req_seen && !outstanding && !replied && !ack;
  assign finish = cfg_in_valid && outstanding && (cfg_in_tag == cfg_out_tag);

  always_ff @(posedge clk) begin
    if (side_reset) begin
      quiet <= '0;
      armed <= 1'b0;
      outstanding <= 1'b0;
      replied <= 1'b0;
      ack <= 1'b0;
      cfg_out_valid <= 1'b0;
    end
    else begin
      if (!quiet[7]) begin
        quiet <= quiet + 1'b1;
      end
      if (!req_seen) begin
        armed <= 1'b1;
      end
      cfg_out_valid <= start;
      if (start) begin
        outstanding <= 1'b1;
      end
      else if (finish) begin
        outstanding <= 1'b0;
      end
      replied <= finish;

      // Raise the acknowledge a cycle after the reply is held, drop it with the request
      if (replied) begin
        ack <= 1'b1;
      end
      else if (!req_seen) begin
        ack <= 1'b0;
      end
    end
  end

  // Give each request the next tag, cleared only by a core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_out_tag <= '0;
    end
    else if (start) begin
      cfg_out_tag <= cfg_out_tag + 1'b1;
    end
  end

  assign cfg_out_reply = 1'b0;

  always_ff @(posedge clk) begin
    if (start) begin
      cfg_out_op <= held_op;
      cfg_out_addr <= held_addr;
      cfg_out_data <= held_data;
    end
  end

  // Hold the reply, a request that comes back unclaimed gets BAD_ADDRESS
  // The reply registers have no reset, so a late look from the ring side
  // after a core reset still finds the whole reply.
  always_ff @(posedge clk) begin
    if (finish) begin
      reply_status <= cfg_in_reply ? cfg_in_op : STATUS_BAD_ADDRESS;
      reply_data <= cfg_in_data;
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
      reset_cycles <= side_reset ? reset_cycles + 4'd1 : 4'd0;
    end
  end

  assign reset_seen = reset_cycles == 4'd15;

  // Handshake order
  assert property (@(posedge clk) disable iff (side_reset !== 1'b0 || !reset_seen) start |-> !ack && !outstanding);
  assert property (@(posedge clk) disable iff (side_reset !== 1'b0 || !reset_seen) ack |-> !outstanding);
`endif

endmodule
