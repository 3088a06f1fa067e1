// Testbench types and helpers

package cls_tb_pkg;

  import cls_pkg::*;

  // Design constants from the interface
  localparam int FANOUT = 7;
  localparam int NODE_KEYS = FANOUT - 1;
  localparam int ROWS = 256;
  localparam int ZERO_NODE = (FANOUT - 1) * 8 + (FANOUT - 1);
  localparam int INIT_LIMIT_CYCLES = 400;
  localparam int LATENCY_CYCLES = 16;
  localparam logic [63:0] ID_VALUE = {32'h0, 24'h434C53, 8'(FANOUT)};

  // STATUS bits and the fragment rule of revision 1
  localparam int REVISION_LAST = 1;
  localparam logic [31:0] STATUS_ADDRESS = 32'h0000_0001;
  localparam logic [63:0] STATUS_INIT_DONE = 64'h1;
  localparam logic [63:0] STATUS_DOUBLE_MISS = 64'h2;
  localparam int FRAGMENT_FLAG = 0;
  localparam logic [7:0] ANY_PORT = 8'd0;

  // Ring stops and opcodes
  localparam logic [7:0] STOP_ID = 8'h01;
  localparam logic [7:0] BENCH_STOP = 8'h00;
  localparam logic [3:0] OP_READ = 4'd1;
  localparam logic [3:0] OP_WRITE = 4'd2;
  localparam logic [3:0] OP_READ_CLEAR = 4'd3;

  // Reply status, with one bench-only value for a dropped request
  localparam logic [7:0] ST_OK = 8'd0;
  localparam logic [7:0] ST_NOT_READY = 8'd1;
  localparam logic [7:0] ST_BAD_ADDRESS = 8'd2;
  localparam logic [7:0] ST_BAD_SEQUENCE = 8'd3;
  localparam logic [7:0] ST_DROPPED = 8'hFF;

  // How a reply is judged
  localparam int EXP_MODEL = 0;
  localparam int EXP_NOT_READY = 1;
  localparam int EXP_ANY = 2;

  typedef struct packed {
    logic [13:0] len;
    logic [7:0] flags;
    logic [FIELDS-1:0][31:0] value;
  } header_t;

  typedef struct packed {
    logic hit;
    logic [7:0] flags;
    logic [PORTS_W-1:0] ports;
    logic [KEY_W-1:0] key;
  } result_t;

  function automatic int field_width(int field);
    return (field < 2) ? 32 : 16;
  endfunction

  function automatic logic [31:0] field_mask(int field);
    return (field < 2) ? 32'hFFFF_FFFF : 32'h0000_FFFF;
  endfunction

  // Register addresses
  function automatic logic [31:0] key_address(int lane, int field, int level, int node, int key);
    return (32'd1 << 28) | 32'(lane << 12) | 32'(field << 9) | 32'(level << 8) | 32'(node << 3) | 32'(key);
  endfunction

  function automatic logic [31:0] word_address(int lane, int field, int node, int part);
    return (32'd2 << 28) | 32'(lane << 12) | 32'(field << 9) | 32'(node << 3) | 32'(part);
  endfunction

  function automatic logic [31:0] row_address(int bank, int row, int part);
    return (32'd3 << 28) | 32'(bank << 9) | 32'(row << 1) | 32'(part);
  endfunction

  function automatic logic [31:0] counter_address(int bank, int row);
    return (32'd4 << 28) | 32'(bank << 8) | 32'(row);
  endfunction

  function automatic logic [63:0] ring_header(logic [7:0] dst, logic [7:0] src, logic [3:0] op,
                                              logic [3:0] seq, logic [7:0] status, logic [31:0] addr);
    return {dst, src, op, seq, status, addr};
  endfunction

  // Case file layouts, as the reference model writes them
  function automatic header_t unpack_header(logic [191:0] word);
    header_t header;
    header.value[0] = word[31:0];
    header.value[1] = word[63:32];
    for (int field = 2; field < FIELDS; field++) begin
      header.value[field] = {16'h0, word[64 + 16 * (field - 2) +: 16]};
    end
    header.flags = word[167:160];
    header.len = word[181:168];
    return header;
  endfunction

  function automatic result_t unpack_result(logic [127:0] word);
    result_t result;
    result.key = word[63:0];
    result.ports = word[111:64];
    result.flags = word[119:112];
    result.hit = word[120];
    return result;
  endfunction

  function automatic logic [127:0] make_row(logic [63:0] key, logic [47:0] ports, logic [7:0] counter_row,
                                            logic count_enable, logic valid, logic [5:0] reserved);
    return {reserved, valid, count_enable, counter_row, ports, key};
  endfunction

  // Table kinds in the model's undo log
  localparam int KIND_ONE = 0;
  localparam int KIND_TWO = 1;
  localparam int KIND_WORD = 2;
  localparam int KIND_ROW = 3;

  // Counter reads may miss updates delivered this many cycles before them
  localparam int COUNTER_LAG = 40;

  typedef struct {
    header_t header;
    bit has_file;
    result_t file_result;
  } pending_t;

  typedef struct {
    header_t header;
    longint accept_cycle;
    int version_low;
    bit has_file;
    result_t file_result;
  } lookup_t;

  typedef struct {
    logic [7:0] dst;
    logic [7:0] src;
    logic [3:0] op;
    logic [3:0] seq;
    logic [31:0] addr;
    logic [63:0] data;
    int expect_kind;
    logic [7:0] exp_status;
    logic [63:0] exp_data;
    bit check_value;
    logic [63:0] value;
    bit is_counter;
    int code;
    int version;
    bit accepted;
    real header_edge;
    int core_epoch;
    real accept_time;
    longint accept_cycle;
    bit done;
    logic [7:0] status;
    logic [63:0] reply_header;
    logic [63:0] reply_data;
    real reply_time;
  } request_t;

  function automatic string result_text(result_t result);
    return $sformatf("hit %0d ports %012h class %016h flags %02h", result.hit, result.ports, result.key,
                     result.flags);
  endfunction

endpackage
