// Reorder buffer and retire

module cls_lane_rob (
  input  logic                             clk,
  input  logic                             reset,

  output logic                             rob_free,

  input  logic                             alloc_valid,
  input  logic [cls_pkg::TAG_W-1:0]        alloc_tag,
  input  logic [cls_pkg::KEY_W-1:0]        alloc_key,
  input  logic [cls_pkg::FLAGS_W-1:0]      alloc_flags,

  input  logic                             rsp_a_valid,
  input  logic [cls_pkg::TAG_W-1:0]        rsp_a_tag,
  input  logic                             rsp_a_hit,
  input  logic [cls_pkg::PORTS_W-1:0]      rsp_a_ports,
  input  logic                             rsp_b_valid,
  input  logic [cls_pkg::TAG_W-1:0]        rsp_b_tag,
  input  logic                             rsp_b_hit,
  input  logic [cls_pkg::PORTS_W-1:0]      rsp_b_ports,

  input  logic                             skid_full,
  output logic                             retire_valid,
  output logic                             retire_hit,
  output logic [cls_pkg::PORTS_W-1:0]      retire_ports,
  output logic [cls_pkg::KEY_W-1:0]        retire_key,
  output logic [cls_pkg::FLAGS_W-1:0]      retire_flags
);

  import cls_pkg::*;

  localparam int DEPTH = ROB_DEPTH;

  logic [DEPTH-1:0] done_a;
  logic [DEPTH-1:0] done_b;
  logic [DEPTH-1:0] hit_a;
  logic [DEPTH-1:0] hit_b;
  logic [PORTS_W-1:0] ports [DEPTH];
  logic [KEY_W-1:0] keys [DEPTH];
  logic [FLAGS_W-1:0] flags [DEPTH];
  logic [TAG_W-1:0] retire_pointer;
  logic [TAG_W:0] count;

  // Fill the entry one cycle after its request
  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      keys[alloc_tag] <= alloc_key;
      flags[alloc_tag] <= alloc_flags;
    end
  end

  // Decode responses straight from the pins
  logic [DEPTH-1:0] take_a;
  logic [DEPTH-1:0] take_b;
  logic [DEPTH-1:0] map_a;
  logic [DEPTH-1:0] map_b;

  always_comb begin
    for (int t = 0; t < DEPTH; t++) begin
      take_a[t] = rsp_a_valid && rsp_a_tag == TAG_W'(t);
      take_b[t] = rsp_b_valid && rsp_b_tag == TAG_W'(t);
      map_a[t] = take_a[t] && rsp_a_hit;
      map_b[t] = take_b[t] && rsp_b_hit && !(done_a[t] && hit_a[t]);
    end
  end

  // Candidate 0 owns the bitmap once it hits
  always_ff @(posedge clk) begin
    for (int t = 0; t < DEPTH; t++) begin
      if (map_a[t]) begin
        ports[t] <= rsp_a_ports;
      end else if (map_b[t]) begin
        ports[t] <= rsp_b_ports;
      end
      if (take_a[t]) begin
        hit_a[t] <= rsp_a_hit;
      end
      if (take_b[t]) begin
        hit_b[t] <= rsp_b_hit;
      end
    end
  end

  // Retire the oldest entry once both candidates are back
  logic head_done;
  logic retire_open;
  logic retire;
  logic [DEPTH-1:0] cleared;

  always_comb begin
    head_done = done_a[retire_pointer] && done_b[retire_pointer];
    retire_open = !retire_valid || !skid_full;
    retire = head_done && retire_open;
    for (int t = 0; t < DEPTH; t++) begin
      cleared[t] = retire && retire_pointer == TAG_W'(t);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done_a <= '0;
      done_b <= '0;
      retire_pointer <= '0;
      count <= '0;
      retire_valid <= 1'b0;
    end else begin
      done_a <= (done_a & ~cleared) | take_a;
      done_b <= (done_b & ~cleared) | take_b;
      retire_pointer <= retire_pointer + TAG_W'(retire);
      count <= count + (TAG_W+1)'(alloc_valid) - (TAG_W+1)'(retire);
      if (retire_open) begin
        retire_valid <= head_done;
      end
    end
  end

  // The request register holds an entry that the count does not have yet
  assign rob_free = count + (TAG_W+1)'(alloc_valid) < (TAG_W+1)'(DEPTH);

  // Retire register
  logic head_hit;

  assign head_hit = hit_a[retire_pointer] || hit_b[retire_pointer];

  always_ff @(posedge clk) begin
    if (retire) begin
      retire_hit <= head_hit;
      retire_ports <= head_hit ? ports[retire_pointer] : '0;
      retire_key <= keys[retire_pointer];
      retire_flags <= flags[retire_pointer];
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
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) count <= (TAG_W+1)'(DEPTH));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) (take_a & done_a) == '0);
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) (take_b & done_b) == '0);
`endif

endmodule
