// Level-three node memory

module cls_node_mem (
  input  logic                            clk,
  input  logic                            enable,
  input  logic                            write,
  input  logic [cls_pkg::NODE_ADDR_W-1:0] address,
  input  logic [cls_pkg::NODE_WORD_W-1:0] write_data,
  output logic [cls_pkg::NODE_WORD_W-1:0] read_data
);

  fakeram7_64x256 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
