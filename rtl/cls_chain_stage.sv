// Configuration chain register

module cls_chain_stage
  import cls_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic in_valid,
  input  logic in_sel,
  input  logic in_reply,
  input  logic [CFG_TAG_W-1:0] in_tag,
  input  logic [1:0] in_op,
  input  logic [CFG_ADDR_W-1:0] in_addr,
  input  logic [CFG_DATA_W-1:0] in_data,

  output logic out_valid,
  output logic out_sel,
  output logic out_reply,
  output logic [CFG_TAG_W-1:0] out_tag,
  output logic [1:0] out_op,
  output logic [CFG_ADDR_W-1:0] out_addr,
  output logic [CFG_DATA_W-1:0] out_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end
    else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_sel <= in_sel;
    out_reply <= in_reply;
    out_tag <= in_tag;
    out_op <= in_op;
    out_addr <= in_addr;
    out_data <= in_data;
  end

endmodule
