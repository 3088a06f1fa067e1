// Issue queue and bank requests

module cls_lane_issue (
  input  logic                             clk,
  input  logic                             reset,

  input  logic                             lookup_valid,
  input  logic [cls_pkg::KEY_W-1:0]        lookup_key,
  input  logic [cls_pkg::KEY_W-1:0]        hash_key,
  input  logic [cls_pkg::LEN_W-1:0]        lookup_len,
  input  logic [cls_pkg::FLAGS_W-1:0]      lookup_flags,

  input  logic                             rob_free,
  output logic                             issue,

  output logic [cls_pkg::KEY_W-1:0]        req_key,
  output logic [cls_pkg::LEN_W-1:0]        req_len,
  output logic [cls_pkg::TAG_W-1:0]        req_tag,
  output logic [cls_pkg::FLAGS_W-1:0]      req_flags,
  output logic                             req_a_valid,
  output logic [cls_pkg::GROUP_W-1:0]      req_a_bank,
  output logic [cls_pkg::ROW_W-1:0]        req_a_row,
  output logic                             req_b_valid,
  output logic [cls_pkg::GROUP_W-1:0]      req_b_bank,
  output logic [cls_pkg::ROW_W-1:0]        req_b_row,

  input  logic [cls_pkg::GROUPS-1:0]       crd_a,
  input  logic [cls_pkg::GROUPS-1:0]       crd_b
);

  import cls_pkg::*;

  localparam int DEPTH = ISSUE_DEPTH;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = POINTER_W + 1;

  typedef struct packed {
    logic [KEY_W-1:0]   key;
    logic [LEN_W-1:0]   len;
    logic [FLAGS_W-1:0] flags;
    logic [GROUP_W-1:0] bank_a;
    logic [ROW_W-1:0]   row_a;
    logic [GROUP_W-1:0] bank_b;
    logic [ROW_W-1:0]   row_b;
  } lookup_t;

  // Register credit returns at the pins
  logic [GROUPS-1:0] returned_a;
  logic [GROUPS-1:0] returned_b;

  always_ff @(posedge clk) begin
    if (reset) begin
      returned_a <= '0;
      returned_b <= '0;
    end else begin
      returned_a <= crd_a;
      returned_b <= crd_b;
    end
  end

  // Hash bits as balanced XOR trees over the key bits that feed them
  localparam int HASH_W = GROUP_W + ROW_W;

  typedef logic [HASH_W-1:0][KEY_W-1:0] hash_masks_t;

  function automatic hash_masks_t hash_masks(input logic [15:0] poly);
    hash_masks_t masks;
    logic [15:0] column;
    for (int b = 0; b < KEY_W; b++) begin
      column = key_crc(KEY_W'(1) << b, poly);
      for (int i = 0; i < HASH_W; i++) begin
        masks[i][b] = column[i];
      end
    end
    return masks;
  endfunction

  localparam hash_masks_t MASKS_A = hash_masks(HASH_A_POLY);
  localparam hash_masks_t MASKS_B = hash_masks(HASH_B_POLY);

  logic [HASH_W-1:0] hash_a;
  logic [HASH_W-1:0] hash_b;
  lookup_t incoming;

  always_comb begin
    for (int i = 0; i < HASH_W; i++) begin
      hash_a[i] = ^(hash_key & MASKS_A[i]);
      hash_b[i] = ^(hash_key & MASKS_B[i]);
    end
    incoming.key = lookup_key;
    incoming.len = lookup_len;
    incoming.flags = lookup_flags;
    incoming.bank_a = hash_a[GROUP_W-1:0];
    incoming.row_a = hash_a[GROUP_W +: ROW_W];
    incoming.bank_b = hash_b[GROUP_W-1:0];
    incoming.row_b = hash_b[GROUP_W +: ROW_W];
  end

  // Queue state
  lookup_t entries [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0] count;
  logic [TAG_W-1:0] next_tag;
  logic [GROUPS-1:0][1:0] credits_a;
  logic [GROUPS-1:0][1:0] credits_b;
  logic [GROUP_W-1:0] head_bank_a;
  logic [GROUP_W-1:0] head_bank_b;

  // Check the head by its own banks. A lookup bypasses the queue only while
  // every bank has a credit, so that the hash of the incoming key feeds
  // registers alone and leaves room ahead of it for gates in the class IDs.
  logic all_available;
  logic [GROUPS-1:0] available_a;
  logic [GROUPS-1:0] available_b;
  logic [GROUPS-1:0] spent_a;
  logic [GROUPS-1:0] spent_b;
  lookup_t head;
  lookup_t candidate;
  logic queued;
  logic head_ready;
  logic incoming_ready;
  logic push;
  logic pop;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      available_a[g] = 3'(credits_a[g]) + 3'(returned_a[g]) > 3'(spent_a[g]);
      available_b[g] = 3'(credits_b[g]) + 3'(returned_b[g]) > 3'(spent_b[g]);
    end
    all_available = &available_a && &available_b;
    head = entries[read_pointer];
    queued = count != '0;
    head_ready = available_a[head_bank_a] && available_b[head_bank_b];
    incoming_ready = lookup_valid && all_available;
    issue = rob_free && (queued ? head_ready : incoming_ready);
    candidate = queued ? head : incoming;
    push = lookup_valid && (queued || !issue);
    pop = issue && queued;
  end

  // Keep the head's banks in registers of their own, clear of the pointer mux
  logic [POINTER_W-1:0] second_pointer;
  logic [2*GROUP_W-1:0] second_banks;
  logic [2*GROUP_W-1:0] incoming_banks;

  always_comb begin
    second_pointer = read_pointer + 1'b1;
    second_banks = {entries[second_pointer].bank_a, entries[second_pointer].bank_b};
    incoming_banks = {incoming.bank_a, incoming.bank_b};
  end

  always_ff @(posedge clk) begin
    if (pop && count > COUNT_W'(1)) begin
      {head_bank_a, head_bank_b} <= second_banks;
    end else if (pop || !queued) begin
      {head_bank_a, head_bank_b} <= incoming_banks;
    end
  end

  // Write the incoming lookup into the free entry whether or not it bypasses
  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      entries[write_pointer] <= incoming;
    end
  end

  // Queue pointers and tags
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      next_tag <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_W'(push);
      read_pointer <= read_pointer + POINTER_W'(pop);
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
      next_tag <= next_tag + TAG_W'(issue);
    end
  end

  // Count a credit as spent one edge after the request, from the request register
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      spent_a[g] = req_a_valid && req_a_bank == GROUP_W'(g);
      spent_b[g] = req_b_valid && req_b_bank == GROUP_W'(g);
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (reset) begin
        credits_a[g] <= 2'(BANK_ENTRIES);
        credits_b[g] <= 2'(BANK_ENTRIES);
      end else begin
        credits_a[g] <= credits_a[g] + 2'(returned_a[g]) - 2'(spent_a[g]);
        credits_b[g] <= credits_b[g] + 2'(returned_b[g]) - 2'(spent_b[g]);
      end
    end
  end

  // Request register
  always_ff @(posedge clk) begin
    if (reset) begin
      req_a_valid <= 1'b0;
      req_b_valid <= 1'b0;
    end else begin
      req_a_valid <= issue;
      req_b_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (queued || lookup_valid) begin
      req_key <= candidate.key;
      req_len <= candidate.len;
      req_flags <= candidate.flags;
      req_tag <= next_tag;
      req_a_bank <= candidate.bank_a;
      req_a_row <= candidate.row_a;
      req_b_bank <= candidate.bank_b;
      req_b_row <= candidate.row_b;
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
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) count <= COUNT_W'(DEPTH));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) !queued || (head_bank_a == head.bank_a && head_bank_b == head.bank_b));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) !(lookup_valid && count == COUNT_W'(DEPTH)));

  for (genvar g = 0; g < GROUPS; g++) begin : g_credit_check
    assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) credits_a[g] <= 2'(BANK_ENTRIES));
    assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) credits_b[g] <= 2'(BANK_ENTRIES));
  end
`endif

endmodule
