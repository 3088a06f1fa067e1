// Classifier constants

package cls_pkg;

  // Search fanout of every lane
  localparam int SEARCH_FANOUT = 7;

  // Lookup and key
  localparam int FIELDS = 8;
  localparam int CLASS_W = 8;
  localparam int KEY_W = FIELDS * CLASS_W;
  localparam int LEN_W = 14;
  localparam int FLAGS_W = 8;
  localparam int PORTS_W = 48;

  // Reorder buffer and issue queue
  localparam int TAG_W = 4;
  localparam int ROB_DEPTH = 1 << TAG_W;
  localparam int ISSUE_DEPTH = 8;

  // Banks
  localparam int BANKS = 16;
  localparam int GROUPS = BANKS / 2;
  localparam int GROUP_W = 3;
  localparam int ROW_W = 8;
  localparam int BANK_ENTRIES = 2;
  localparam int LANES = 4;

  // Memory words
  localparam int NODE_WORD_W = 256;
  localparam int NODE_ADDR_W = 6;
  localparam int XP_WORD_W = 128;
  localparam int CTR_WORD_W = 64;
  localparam int PKT_W = 26;
  localparam int BYTES_W = 38;

  // Configuration messages
  localparam int CFG_TAG_W = 4;
  localparam int CFG_ADDR_W = 17;
  localparam int CFG_DATA_W = 64;

  localparam logic [1:0] CFG_READ = 2'd0;
  localparam logic [1:0] CFG_WRITE = 2'd1;
  localparam logic [1:0] CFG_READ_CLEAR = 2'd2;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd2;
  localparam logic [1:0] STATUS_BAD_SEQUENCE = 2'd3;

  localparam logic [2:0] REGION_TOP = 3'd0;
  localparam logic [2:0] REGION_KEY = 3'd1;
  localparam logic [2:0] REGION_NODE = 3'd2;
  localparam logic [2:0] REGION_XP = 3'd3;
  localparam logic [2:0] REGION_COUNTER = 3'd4;

  // Candidate hashes
  localparam logic [15:0] HASH_A_POLY = 16'h1021;
  localparam logic [15:0] HASH_B_POLY = 16'h8005;

  function automatic logic [15:0] key_crc(input logic [KEY_W-1:0] key, input logic [15:0] poly);
    logic [15:0] crc;
    logic feedback;
    crc = 16'h0000;
    for (int bit_index = KEY_W - 1; bit_index >= 0; bit_index--) begin
      feedback = crc[15] ^ key[bit_index];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ poly;
      end
    end
    return crc;
  endfunction

endpackage
