// Response branch stage

module cls_rsp_stage
  import cls_pkg::*;
#(
  parameter int LANE = 0,
  parameter int FIRST_GROUP = 0,
  parameter int LAST_GROUP = 7
) (
  input  logic clk,
  input  logic rst_n,

  // Response queue heads of one bank group parity, by column group
  input  logic [GROUPS-1:0][LANES-1:0] bank_request,
  input  logic [GROUPS-1:0][TAG_W-1:0] bank_tag,
  input  logic [GROUPS-1:0] bank_hit,
  input  logic [GROUPS-1:0][PORTS_W-1:0] bank_ports,
  output logic [GROUPS-1:0] taken,

  // Toward the lane's merge
  input  logic hold,
  output logic valid,
  output logic [TAG_W-1:0] tag,
  output logic hit,
  output logic [PORTS_W-1:0] ports
);

  localparam int N = LAST_GROUP - FIRST_GROUP + 1;

  logic [N-1:0] request;
  logic [N-1:0] grant;
  logic [N-1:0] taken_here;
  logic [TAG_W-1:0] pick_tag;
  logic pick_hit;
  logic [PORTS_W-1:0] pick_ports;

  // Offer heads for this lane, skipping a bank taken in the last cycle
  for (genvar index = 0; index < N; index++) begin : g_request
    assign request[index] = bank_request[FIRST_GROUP + index][LANE] && !taken_here[index];
  end

  cls_rr_arbiter #(
    .N(N)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(request),
    .advance(!hold),
    .grant(grant)
  );

  always_comb begin
    pick_tag = '0;
    pick_hit = 1'b0;
    pick_ports = '0;
    for (int index = 0; index < N; index++) begin
      if (grant[index]) begin
        pick_tag = pick_tag | bank_tag[FIRST_GROUP + index];
        pick_hit = pick_hit | bank_hit[FIRST_GROUP + index];
        pick_ports = pick_ports | bank_ports[FIRST_GROUP + index];
      end
    end
  end

  // Register the winner unless the merge holds this stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      taken_here <= '0;
    end
    else if (hold) begin
      taken_here <= '0;
    end
    else begin
      valid <= |request;
      taken_here <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      tag <= pick_tag;
      hit <= pick_hit;
      ports <= pick_ports;
    end
  end

  // Map the taken pulses back to column groups
  for (genvar group = 0; group < GROUPS; group++) begin : g_taken
    if (group >= FIRST_GROUP && group <= LAST_GROUP) begin : g_here
      assign taken[group] = taken_here[group - FIRST_GROUP];
    end
    else begin : g_away
      assign taken[group] = 1'b0;
    end
  end

endmodule
