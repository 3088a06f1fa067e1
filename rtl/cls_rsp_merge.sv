// Response merge at the lane edge

module cls_rsp_merge
  import cls_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic west_valid,
  input  logic [TAG_W-1:0] west_tag,
  input  logic west_hit,
  input  logic [PORTS_W-1:0] west_ports,
  output logic west_hold,

  input  logic east_valid,
  input  logic [TAG_W-1:0] east_tag,
  input  logic east_hit,
  input  logic [PORTS_W-1:0] east_ports,
  output logic east_hold,

  output logic rsp_valid,
  output logic [TAG_W-1:0] rsp_tag,
  output logic rsp_hit,
  output logic [PORTS_W-1:0] rsp_ports
);

  logic both;
  logic prefer_west;
  logic use_west;

  // Alternate between the branches when both hold a response
  assign both = west_valid && east_valid;
  assign use_west = west_valid && (!east_valid || prefer_west);
  assign west_hold = both && !prefer_west;
  assign east_hold = both && prefer_west;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_west <= 1'b1;
    end
    else if (both) begin
      prefer_west <= !prefer_west;
    end
  end

  assign rsp_valid = west_valid || east_valid;
  assign rsp_tag = use_west ? west_tag : east_tag;
  assign rsp_hit = use_west ? west_hit : east_hit;
  assign rsp_ports = use_west ? west_ports : east_ports;

endmodule
