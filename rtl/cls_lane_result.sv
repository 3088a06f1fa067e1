// Result output

module cls_lane_result (
  input  logic                             clk,
  input  logic                             reset,

  input  logic                             retire_valid,
  input  logic                             retire_hit,
  input  logic [cls_pkg::PORTS_W-1:0]      retire_ports,
  input  logic [cls_pkg::KEY_W-1:0]        retire_key,
  input  logic [cls_pkg::FLAGS_W-1:0]      retire_flags,
  output logic                             skid_full,

  output logic                             res_valid,
  input  logic                             res_ready,
  output logic                             res_hit,
  output logic [cls_pkg::PORTS_W-1:0]      res_ports,
  output logic [cls_pkg::KEY_W-1:0]        res_class,
  output logic [cls_pkg::FLAGS_W-1:0]      res_flags
);

  import cls_pkg::*;

  localparam int RESULT_W = 1 + PORTS_W + KEY_W + FLAGS_W;
  localparam int SLICE_W = 8;
  localparam int COPIES = (RESULT_W + SLICE_W - 1) / SLICE_W;

  logic [RESULT_W-1:0] retired;
  logic [RESULT_W-1:0] result;
  logic [RESULT_W-1:0] head_kept;
  logic [RESULT_W-1:0] head_taken;
  logic offer_kept;
  logic full_kept;
  logic offer_taken;
  logic [COPIES-1:0] taken_data;
  logic taken_control;
  logic offer;
  logic push;

  assign retired = {retire_hit, retire_ports, retire_key, retire_flags};

  // Register the link's ready first, one copy for each result slice and one
  // for the occupancy. It arrives late in the cycle, so the pin feeds flop
  // inputs only. Each edge loads the buffer twice over, as it stands if the
  // offered result is kept and as it stands if it is taken, and the
  // registered ready then picks one. The link behaves cycle for cycle as an
  // output register with a skid register behind it.
  always_ff @(posedge clk) begin
    taken_data <= {COPIES{res_ready}};
    taken_control <= res_ready;
  end

  // Occupancy now, from the version that the last edge's ready selects.
  // Without an offer both versions are equal, so ready alone selects.
  assign offer = taken_control ? offer_taken : offer_kept;
  assign skid_full = !taken_control && full_kept;

  // The retire register holds its result while both entries are full
  assign push = retire_valid && !skid_full;

  // Occupancy if the result offered now is kept or taken at this edge
  always_ff @(posedge clk) begin
    if (reset) begin
      offer_kept <= 1'b0;
      full_kept <= 1'b0;
      offer_taken <= 1'b0;
    end else begin
      offer_kept <= offer || push;
      full_kept <= skid_full || (offer && push);
      offer_taken <= skid_full || push;
    end
  end

  // Head of the queue if the result offered now is kept or taken. A taken
  // head is followed by the second entry, which only a full buffer holds
  // and which the taken version keeps until then.
  always_ff @(posedge clk) begin
    head_kept <= offer ? result : retired;
    head_taken <= skid_full ? head_taken : retired;
  end

  // Withdraw the result in the first cycle of a reset
  // The registers clear only at the edge that ends that cycle, so the
  // reset itself also gates the pin.
  assign res_valid = offer && !reset;

  // Select each slice by its own ready copy
  always_comb begin
    for (int i = 0; i < RESULT_W; i++) begin
      result[i] = taken_data[i / SLICE_W] ? head_taken[i] : head_kept[i];
    end
  end

  assign {res_hit, res_ports, res_class, res_flags} = result;

endmodule
