// Field search

module cls_lane_search #(
  parameter int FANOUT = 7,
  parameter int WIDTH = 32
) (
  input  logic                               clk,
  input  logic                               reset,

  input  logic [WIDTH-1:0]                   value,
  input  logic                               lookup_valid,
  output logic [cls_pkg::CLASS_W-1:0]        class_id,
  output logic [cls_pkg::CLASS_W-1:0]        hash_id,

  input  logic                               key_write,
  input  logic                               key_level,
  input  logic [2:0]                         key_node,
  input  logic [2:0]                         key_index,
  input  logic [WIDTH-1:0]                   key_data,
  output logic [WIDTH-1:0]                   key_read,

  input  logic                               init,
  input  logic [cls_pkg::NODE_ADDR_W-1:0]    init_address,
  input  logic                               access,
  input  logic                               access_write,
  input  logic [cls_pkg::NODE_ADDR_W-1:0]    access_address,
  input  logic [cls_pkg::NODE_WORD_W-1:0]    write_data,
  input  logic [1:0]                         read_part,
  output logic [cls_pkg::CFG_DATA_W-1:0]     read_data
);

  localparam int KEYS = FANOUT - 1;
  localparam int LEAF_BASE = 192;

  function automatic logic [2:0] count_ones(input logic [KEYS-1:0] bits);
    logic [2:0] count;
    count = '0;
    for (int j = 0; j < KEYS; j++) begin
      count = count + 3'(bits[j]);
    end
    return count;
  endfunction

  // Key registers
  logic [WIDTH-1:0] level1 [KEYS];
  logic [WIDTH-1:0] level2 [FANOUT][KEYS];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int j = 0; j < KEYS; j++) begin
        level1[j] <= '0;
      end
      for (int n = 0; n < FANOUT; n++) begin
        for (int j = 0; j < KEYS; j++) begin
          level2[n][j] <= '0;
        end
      end
    end else if (key_write) begin
      for (int j = 0; j < KEYS; j++) begin
        if (!key_level && key_index == 3'(j)) begin
          level1[j] <= key_data;
        end
      end
      for (int n = 0; n < FANOUT; n++) begin
        for (int j = 0; j < KEYS; j++) begin
          if (key_level && key_node == 3'(n) && key_index == 3'(j)) begin
            level2[n][j] <= key_data;
          end
        end
      end
    end
  end

  // Read back one key
  always_comb begin
    key_read = '0;
    for (int j = 0; j < KEYS; j++) begin
      if (!key_level && key_index == 3'(j)) begin
        key_read = key_read | level1[j];
      end
    end
    for (int n = 0; n < FANOUT; n++) begin
      for (int j = 0; j < KEYS; j++) begin
        if (key_level && key_node == 3'(n) && key_index == 3'(j)) begin
          key_read = key_read | level2[n][j];
        end
      end
    end
  end

  // Level one compare
  logic [KEYS-1:0] passed1;
  logic [2:0] count1;

  always_comb begin
    for (int j = 0; j < KEYS; j++) begin
      passed1[j] = level1[j] <= value;
    end
    count1 = count_ones(passed1);
  end

  // Register the index with one one-hot copy per key of level two
  logic [FANOUT-1:0] select1 [KEYS];
  logic [2:0] index1_stage2;
  logic [WIDTH-1:0] value_stage2;

  always_ff @(posedge clk) begin
    value_stage2 <= value;
    index1_stage2 <= count1;
    for (int j = 0; j < KEYS; j++) begin
      for (int n = 0; n < FANOUT; n++) begin
        select1[j][n] <= count1 == 3'(n);
      end
    end
  end

  // Level two node select
  logic [WIDTH-1:0] node_keys_next [KEYS];
  logic [WIDTH-1:0] node_keys [KEYS];
  logic [2:0] index1_stage3;
  logic [WIDTH-1:0] value_stage3;

  always_comb begin
    for (int j = 0; j < KEYS; j++) begin
      node_keys_next[j] = '0;
      for (int n = 0; n < FANOUT; n++) begin
        node_keys_next[j] = node_keys_next[j] | ({WIDTH{select1[j][n]}} & level2[n][j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    value_stage3 <= value_stage2;
    index1_stage3 <= index1_stage2;
    for (int j = 0; j < KEYS; j++) begin
      node_keys[j] <= node_keys_next[j];
    end
  end

  // Level two compare
  logic [KEYS-1:0] passed2;
  logic [2:0] count2;

  always_comb begin
    for (int j = 0; j < KEYS; j++) begin
      passed2[j] = node_keys[j] <= value_stage3;
    end
    count2 = count_ones(passed2);
  end

  // Register the node memory access
  logic memory_enable;
  logic memory_write;
  logic [cls_pkg::NODE_ADDR_W-1:0] memory_address;
  logic [WIDTH-1:0] value_stage4;

  always_ff @(posedge clk) begin
    if (reset) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= init || access || lookup_valid;
      memory_write <= init || (access && access_write);
    end
  end

  always_ff @(posedge clk) begin
    value_stage4 <= value_stage3;
    if (init) begin
      memory_address <= init_address;
    end else if (access) begin
      memory_address <= access_address;
    end else begin
      memory_address <= {index1_stage3, count2};
    end
  end

  // Node memory
  logic [cls_pkg::NODE_WORD_W-1:0] word;
  logic [WIDTH-1:0] value_stage5;

  cls_node_mem u_node_mem (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (write_data),
    .read_data  (word)
  );

  always_ff @(posedge clk) begin
    value_stage5 <= value_stage4;
  end

  // Level three compare and leaf select
  logic [KEYS-1:0] passed3;
  logic [2:0] count3;
  logic [cls_pkg::CLASS_W-1:0] leaf;

  always_comb begin
    for (int j = 0; j < KEYS; j++) begin
      passed3[j] = word[32*j +: WIDTH] <= value_stage5;
    end
    count3 = count_ones(passed3);
    leaf = '0;
    for (int j = 0; j < FANOUT; j++) begin
      leaf = leaf | ({cls_pkg::CLASS_W{count3 == 3'(j)}} & word[LEAF_BASE + cls_pkg::CLASS_W*j +: cls_pkg::CLASS_W]);
    end
  end

  // Keep a copy of the class ID for the hash alone, so that the hash inputs
  // carry a light load and keep room for gates ahead of the hash
  always_ff @(posedge clk) begin
    class_id <= leaf;
    hash_id <= leaf;
  end

  // Word part for a configuration read
  assign read_data = word[cls_pkg::CFG_DATA_W*read_part +: cls_pkg::CFG_DATA_W];

endmodule
