// Request branch stage

module cls_req_stage
  import cls_pkg::*;
#(
  parameter int FIRST_GROUP = 0,
  parameter int LAST_GROUP = 7
) (
  input  logic clk,
  input  logic rst_n,

  // Lane request
  input  logic [KEY_W-1:0] req_key,
  input  logic [LEN_W-1:0] req_len,
  input  logic [TAG_W-1:0] req_tag,
  input  logic req_a_valid,
  input  logic [GROUP_W-1:0] req_a_bank,
  input  logic [ROW_W-1:0] req_a_row,
  input  logic req_b_valid,
  input  logic [GROUP_W-1:0] req_b_bank,
  input  logic [ROW_W-1:0] req_b_row,

  // Branch toward the banks
  output logic [KEY_W-1:0] key,
  output logic [LEN_W-1:0] len,
  output logic [TAG_W-1:0] tag,
  output logic a_valid,
  output logic [GROUP_W-1:0] a_bank,
  output logic [ROW_W-1:0] a_row,
  output logic b_valid,
  output logic [GROUP_W-1:0] b_bank,
  output logic [ROW_W-1:0] b_row,

  // Credits from the banks, back to the lane
  input  logic [GROUPS-1:0] bank_crd_a,
  input  logic [GROUPS-1:0] bank_crd_b,
  output logic [GROUPS-1:0] crd_a,
  output logic [GROUPS-1:0] crd_b
);

  logic [GROUPS-1:0] on_branch;
  logic a_here;
  logic b_here;

  // Keep only candidates whose group lies on this branch
  for (genvar group = 0; group < GROUPS; group++) begin : g_branch
    assign on_branch[group] = group >= FIRST_GROUP && group <= LAST_GROUP;
  end

  assign a_here = on_branch[req_a_bank];
  assign b_here = on_branch[req_b_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end
    else begin
      a_valid <= req_a_valid && a_here;
      b_valid <= req_b_valid && b_here;
    end
  end

  always_ff @(posedge clk) begin
    key <= req_key;
    len <= req_len;
    tag <= req_tag;
    a_bank <= req_a_bank;
    a_row <= req_a_row;
    b_bank <= req_b_bank;
    b_row <= req_b_row;
  end

  // Register the credits of this branch's groups
  for (genvar group = 0; group < GROUPS; group++) begin : g_credit
    if (group >= FIRST_GROUP && group <= LAST_GROUP) begin : g_here
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          crd_a[group] <= 1'b0;
          crd_b[group] <= 1'b0;
        end
        else begin
          crd_a[group] <= bank_crd_a[group];
          crd_b[group] <= bank_crd_b[group];
        end
      end
    end
    else begin : g_away
      assign crd_a[group] = 1'b0;
      assign crd_b[group] = 1'b0;
    end
  end

endmodule
