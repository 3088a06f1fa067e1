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

  // Branch toward the banks, one copy for each pair of column groups
  output logic [GROUPS/2-1:0][KEY_W-1:0] key,
  output logic [GROUPS/2-1:0][LEN_W-1:0] len,
  output logic [GROUPS/2-1:0][TAG_W-1:0] tag,
  output logic [GROUPS/2-1:0][ROW_W-1:0] a_row,
  output logic [GROUPS/2-1:0][ROW_W-1:0] b_row,
  output logic [GROUPS-1:0] a_push,
  output logic [GROUPS-1:0] b_push,

  // Credits from the banks, back to the lane
  input  logic [GROUPS-1:0] bank_crd_a,
  input  logic [GROUPS-1:0] bank_crd_b,
  output logic [GROUPS-1:0] crd_a,
  output logic [GROUPS-1:0] crd_b
);

  // Decode each candidate's column group before the register
  // The bank then loads its queue entry straight from the registered bit.
  for (genvar group = 0; group < GROUPS; group++) begin : g_push
    if (group >= FIRST_GROUP && group <= LAST_GROUP) begin : g_here
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          a_push[group] <= 1'b0;
          b_push[group] <= 1'b0;
        end
        else begin
          a_push[group] <= req_a_valid && req_a_bank == GROUP_W'(group);
          b_push[group] <= req_b_valid && req_b_bank == GROUP_W'(group);
        end
      end
    end
    else begin : g_away
      assign a_push[group] = 1'b0;
      assign b_push[group] = 1'b0;
    end
  end

  // Copy the request for each pair of groups, so that no copy feeds more than four banks
  for (genvar pair = 0; pair < GROUPS / 2; pair++) begin : g_copy
    if (2 * pair + 1 >= FIRST_GROUP && 2 * pair <= LAST_GROUP) begin : g_here
      always_ff @(posedge clk) begin
        key[pair] <= req_key;
        len[pair] <= req_len;
        tag[pair] <= req_tag;
        a_row[pair] <= req_a_row;
        b_row[pair] <= req_b_row;
      end
    end
    else begin : g_away
      assign key[pair] = '0;
      assign len[pair] = '0;
      assign tag[pair] = '0;
      assign a_row[pair] = '0;
      assign b_row[pair] = '0;
    end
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
