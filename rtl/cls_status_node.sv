// Status register node

module cls_status_node
  import cls_pkg::*;
#(
  parameter logic [7:0] FANOUT = 8'(SEARCH_FANOUT)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic init_done,

  input  logic cfg_in_valid,
  input  logic cfg_in_reply,
  input  logic [CFG_TAG_W-1:0] cfg_in_tag,
  input  logic [1:0] cfg_in_op,
  input  logic [CFG_ADDR_W-1:0] cfg_in_addr,
  input  logic [CFG_DATA_W-1:0] cfg_in_data,
  output logic cfg_out_valid,
  output logic cfg_out_reply,
  output logic [CFG_TAG_W-1:0] cfg_out_tag,
  output logic [1:0] cfg_out_op,
  output logic [CFG_ADDR_W-1:0] cfg_out_addr,
  output logic [CFG_DATA_W-1:0] cfg_out_data
);

  localparam logic [63:0] ID = {32'h0, 24'h434C53, FANOUT};

  logic claim;
  logic is_id;
  logic is_status;
  logic allowed;
  logic [CFG_DATA_W-1:0] read_data;

  // Decode region 0
  assign claim = cfg_in_valid && !cfg_in_reply && (cfg_in_addr[16:14] == REGION_TOP);
  assign is_id = cfg_in_addr[13:0] == 14'd0;
  assign is_status = cfg_in_addr[13:0] == 14'd1;
  assign allowed = (is_id && cfg_in_op == CFG_READ) || (is_status && (cfg_in_op == CFG_READ || cfg_in_op == CFG_READ_CLEAR));
  assign read_data = is_id ? ID : {63'h0, init_done};

  // Turn an owned request into its reply in the same slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_out_valid <= 1'b0;
    end
    else begin
      cfg_out_valid <= cfg_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_out_reply <= cfg_in_reply || claim;
    cfg_out_tag <= cfg_in_tag;
    cfg_out_addr <= cfg_in_addr;
    if (claim) begin
      cfg_out_op <= allowed ? STATUS_OK : STATUS_BAD_ADDRESS;
      cfg_out_data <= read_data;
    end
    else begin
      cfg_out_op <= cfg_in_op;
      cfg_out_data <= cfg_in_data;
    end
  end

endmodule
