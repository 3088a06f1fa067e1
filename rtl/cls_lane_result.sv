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

  logic [RESULT_W-1:0] retired;
  logic [RESULT_W-1:0] skid;
  logic take;
  logic offer;

  assign retired = {retire_hit, retire_ports, retire_key, retire_flags};

  // The late res_ready only enables the output and skid registers
  assign take = res_ready || !offer;

  always_ff @(posedge clk) begin
    if (reset) begin
      offer <= 1'b0;
      skid_full <= 1'b0;
    end else begin
      if (take) begin
        offer <= skid_full || retire_valid;
      end
      skid_full <= !res_ready && (skid_full || (offer && retire_valid));
    end
  end

  // Withdraw the result in the first cycle of a reset
  // The register clears only at the edge that ends that cycle, so the
  // reset itself also gates the pin.
  assign res_valid = offer && !reset;

  // Output register
  always_ff @(posedge clk) begin
    if (take && (skid_full || retire_valid)) begin
      if (skid_full) begin
        {res_hit, res_ports, res_class, res_flags} <= skid;
      end else begin
        {res_hit, res_ports, res_class, res_flags} <= retired;
      end
    end
  end

  // Skid register follows the retire register while empty
  always_ff @(posedge clk) begin
    if (!skid_full) begin
      skid <= retired;
    end
  end

endmodule
