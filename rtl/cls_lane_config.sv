// Lane configuration node

module cls_lane_config #(
  parameter int FANOUT = 7
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  init_done,

  input  logic                                  cfg_in_valid,
  input  logic                                  cfg_in_sel,
  input  logic                                  cfg_in_reply,
  input  logic [cls_pkg::CFG_TAG_W-1:0]         cfg_in_tag,
  input  logic [1:0]                            cfg_in_op,
  input  logic [cls_pkg::CFG_ADDR_W-1:0]        cfg_in_addr,
  input  logic [cls_pkg::CFG_DATA_W-1:0]        cfg_in_data,
  output logic                                  cfg_out_valid,
  output logic                                  cfg_out_reply,
  output logic [cls_pkg::CFG_TAG_W-1:0]         cfg_out_tag,
  output logic [1:0]                            cfg_out_op,
  output logic [cls_pkg::CFG_ADDR_W-1:0]        cfg_out_addr,
  output logic [cls_pkg::CFG_DATA_W-1:0]        cfg_out_data,

  output logic [cls_pkg::FIELDS-1:0]            key_write,
  output logic                                  key_level,
  output logic [2:0]                            key_node,
  output logic [2:0]                            key_index,
  output logic [31:0]                           key_data,
  input  logic [31:0]                           key_read [cls_pkg::FIELDS],

  output logic                                  hold,
  input  logic                                  slot_done,
  output logic [2:0]                            node_field,
  output logic [cls_pkg::NODE_ADDR_W-1:0]       node_address,
  output logic                                  node_write,
  output logic [1:0]                            node_part,
  output logic [cls_pkg::NODE_WORD_W-1:0]       node_data,
  input  logic [cls_pkg::CFG_DATA_W-1:0]        node_read [cls_pkg::FIELDS]
);

  import cls_pkg::*;

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    SLOT_ASK,
    SLOT_WAIT,
    REPLY
  } state_t;

  typedef enum logic [2:0] {
    KEY_READ,
    KEY_WRITE,
    NODE_READ,
    NODE_STAGE,
    NODE_COMMIT,
    REJECT
  } action_t;

  // Input register
  logic in_valid;
  logic in_sel;
  logic in_reply;
  logic [CFG_TAG_W-1:0] in_tag;
  logic [1:0] in_op;
  logic [CFG_ADDR_W-1:0] in_addr;
  logic [CFG_DATA_W-1:0] in_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= cfg_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_sel <= cfg_in_sel;
    in_reply <= cfg_in_reply;
    in_tag <= cfg_in_tag;
    in_op <= cfg_in_op;
    in_addr <= cfg_in_addr;
    in_data <= cfg_in_data;
  end

  // Claim requests to regions 1 and 2
  state_t state;
  logic [2:0] region;
  logic take;
  logic passing;

  always_comb begin
    region = in_addr[16:14];
    take = in_valid && in_sel && !in_reply && state == IDLE && (region == REGION_KEY || region == REGION_NODE);
    passing = in_valid && !take;
  end

  // Check the address and pick the action
  logic op_plain;
  logic key_in_range;
  logic node_in_range;
  action_t action;

  always_comb begin
    op_plain = in_op == CFG_READ || in_op == CFG_WRITE;
    key_in_range = in_addr[7:6] == 2'd0 && 32'(in_addr[2:0]) < FANOUT - 1;
    if (in_addr[8]) begin
      key_in_range = key_in_range && 32'(in_addr[5:3]) < FANOUT;
    end else begin
      key_in_range = key_in_range && in_addr[5:3] == 3'd0;
    end
    node_in_range = 32'(in_addr[8:6]) < FANOUT && 32'(in_addr[5:3]) < FANOUT && !in_addr[2];
    if (!op_plain) begin
      action = REJECT;
    end else if (region == REGION_KEY) begin
      if (!key_in_range) begin
        action = REJECT;
      end else if (in_op == CFG_WRITE) begin
        action = KEY_WRITE;
      end else begin
        action = KEY_READ;
      end
    end else if (!node_in_range) begin
      action = REJECT;
    end else if (in_op == CFG_READ) begin
      action = NODE_READ;
    end else if (in_addr[1:0] == 2'd3) begin
      action = NODE_COMMIT;
    end else begin
      action = NODE_STAGE;
    end
  end

  // Request held until its reply leaves
  action_t request_action;
  logic [CFG_TAG_W-1:0] request_tag;
  logic [1:0] request_status;
  logic [CFG_ADDR_W-1:0] request_addr;
  logic [CFG_DATA_W-1:0] request_data;

  assign key_level = request_addr[8];
  assign key_node = request_addr[5:3];
  assign key_index = request_addr[2:0];
  assign key_data = request_data[31:0];
  assign node_field = request_addr[11:9];
  assign node_address = request_addr[8:3];
  assign node_part = request_addr[1:0];
  assign node_write = request_action == NODE_COMMIT;

  always_comb begin
    for (int f = 0; f < FIELDS; f++) begin
      key_write[f] = state == EXECUTE && request_action == KEY_WRITE && node_field == 3'(f);
    end
  end

  // Staging buffer for level-three words
  logic [2:0] staged;
  logic [8:0] staged_address;
  logic [CFG_DATA_W-1:0] parts [4];
  logic same_word;
  logic complete;

  always_comb begin
    same_word = staged != 3'd0 && staged_address == request_addr[11:3];
    complete = staged == 3'b111 && staged_address == request_addr[11:3];
    node_data = {parts[3], parts[2], parts[1], parts[0]};
  end

  // Parts reset to zero because the initialization pass writes them
  always_ff @(posedge clk) begin
    if (reset) begin
      staged <= 3'd0;
      for (int p = 0; p < 4; p++) begin
        parts[p] <= '0;
      end
    end else if (state == EXECUTE && request_action == NODE_STAGE) begin
      parts[node_part] <= request_data;
      staged_address <= request_addr[11:3];
      if (same_word) begin
        staged[node_part] <= 1'b1;
      end else begin
        staged <= 3'b001 << node_part;
      end
    end else if (state == EXECUTE && request_action == NODE_COMMIT && complete) begin
      parts[3] <= request_data;
    end else if (state == SLOT_WAIT && slot_done && request_action == NODE_COMMIT) begin
      staged <= 3'd0;
    end
  end

  // Request sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      hold <= 1'b0;
    end else begin
      hold <= 1'b0;
      case (state)
        IDLE: begin
          if (take) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (request_action == NODE_READ || (request_action == NODE_COMMIT && complete)) begin
            state <= SLOT_ASK;
          end else begin
            state <= REPLY;
          end
        end
        SLOT_ASK: begin
          if (init_done) begin
            hold <= 1'b1;
            state <= SLOT_WAIT;
          end
        end
        SLOT_WAIT: begin
          if (slot_done) begin
            state <= REPLY;
          end
        end
        REPLY: begin
          if (!passing) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (take) begin
          request_action <= action;
          request_tag <= in_tag;
          request_addr <= in_addr;
          request_data <= in_data;
          request_status <= action == REJECT ? STATUS_BAD_ADDRESS : STATUS_OK;
        end
      end
      EXECUTE: begin
        if (request_action == KEY_READ) begin
          request_data <= {32'd0, key_read[node_field]};
        end else begin
          request_data <= '0;
        end
        if (request_action == NODE_COMMIT && !complete) begin
          request_status <= STATUS_BAD_SEQUENCE;
        end
      end
      SLOT_WAIT: begin
        if (slot_done && request_action == NODE_READ) begin
          request_data <= node_read[node_field];
        end
      end
      default: begin
      end
    endcase
  end

  // Output register, shared by passing messages and own replies
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_out_valid <= 1'b0;
    end else begin
      cfg_out_valid <= passing || state == REPLY;
    end
  end

  always_ff @(posedge clk) begin
    if (passing || state != REPLY) begin
      cfg_out_reply <= in_reply;
      cfg_out_tag <= in_tag;
      cfg_out_op <= in_op;
      cfg_out_addr <= in_addr;
      cfg_out_data <= in_data;
    end else begin
      cfg_out_reply <= 1'b1;
      cfg_out_tag <= request_tag;
      cfg_out_op <= request_status;
      cfg_out_addr <= request_addr;
      cfg_out_data <= request_data;
    end
  end

endmodule
