// Management ring stop

module cls_ring_stop
  import cls_pkg::*;
#(
  parameter logic [7:0] STOP_ID = 8'h01,
  parameter int FANOUT = SEARCH_FANOUT
) (
  input  logic ring_clk,
  input  logic rst_n,
  input  logic init_done,

  // Ring
  input  logic ring_in_valid,
  output logic ring_in_ready,
  input  logic [63:0] ring_in_data,
  output logic ring_out_valid,
  input  logic ring_out_ready,
  output logic [63:0] ring_out_data,

  // Bridge
  output logic bridge_valid,
  input  logic bridge_ready,
  output logic [1:0] bridge_op,
  output logic [CFG_ADDR_W-1:0] bridge_addr,
  output logic [CFG_DATA_W-1:0] bridge_data,
  input  logic bridge_in_reset,
  input  logic bridge_done,
  input  logic [1:0] bridge_status,
  input  logic [CFG_DATA_W-1:0] bridge_read_data
);

  localparam logic [7:0] NOT_READY = 8'd1;
  localparam logic [7:0] BAD_ADDRESS = 8'd2;

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    WAIT,
    REPLY,
    REPLY_DATA
  } state_t;

  state_t state;
  logic init_ready;
  logic accepting;
  logic offering;

  logic [63:0] head;
  logic [1:0] held;
  logic head_valid;
  logic push;
  logic pop;
  logic [1:0] held_next;

  logic in_mid;
  logic out_free;
  logic head_header;
  logic head_ours;
  logic forward;
  logic take_header;
  logic take_data;
  logic send_header;
  logic send_data;

  logic [7:0] source;
  logic [3:0] opcode;
  logic [3:0] seq_number;
  logic [31:0] address;
  logic [7:0] status;
  logic from_bridge;
  logic address_bad;
  logic opcode_bad;
  logic [13:0] offset;
  logic key_bad;
  logic node_bad;
  logic register_bad;

  cls_sync u_init_sync (
    .clk(ring_clk),
    .d(init_done),
    .q(init_ready)
  );

  // Buffer two incoming flits behind a registered ready
  assign push = ring_in_valid && ring_in_ready;
  assign head_valid = held != 2'd0;

  cls_shift_fifo #(
    .WIDTH(64),
    .DEPTH(2),
    .COUNT_W(2)
  ) u_input (
    .clk(ring_clk),
    .rst_n(rst_n),
    .push(push),
    .push_data(ring_in_data),
    .pop(pop),
    .head(head),
    .count(held)
  );

  assign held_next = held - 2'(pop) + 2'(push);

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      accepting <= 1'b0;
    end
    else begin
      accepting <= held_next != 2'd2;
    end
  end

  // Close both ports in the first cycle of a reset
  // The registers clear only at the edge that ends that cycle, so each is
  // gated with the reset itself to keep the ring from moving a flit then.
  assign ring_in_ready = accepting && rst_n;
  assign ring_out_valid = offering && rst_n;

  // Classify the head flit
  assign head_header = head_valid && !in_mid && state != DATA;
  assign head_ours = head[63:56] == STOP_ID && !head[47];
  assign out_free = !offering || ring_out_ready;

  // Reply between messages, else pass the head on
  assign send_header = state == REPLY && !in_mid && out_free;
  assign send_data = state == REPLY_DATA && out_free;
  assign forward = head_valid && (in_mid || (head_header && !head_ours)) && out_free && !send_header && !send_data;
  assign take_header = head_header && head_ours && state == IDLE;
  assign take_data = head_valid && state == DATA && (address_bad || opcode_bad || !init_ready || bridge_in_reset || bridge_ready);
  assign pop = forward || take_header || take_data;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      in_mid <= 1'b0;
    end
    else if (forward) begin
      in_mid <= !in_mid;
    end
  end

  // Check the address and the opcode against the whole register map
  // Every cause of BAD_ADDRESS is found here, ahead of the NOT_READY check,
  // since the nodes that own the registers cannot answer while the core is
  // in reset or initializing. The nodes keep their own checks.
  assign offset = address[13:0];
  assign key_bad = offset[7:6] != 2'd0 || 32'(offset[2:0]) >= FANOUT - 1
                   || (offset[8] ? 32'(offset[5:3]) >= FANOUT : offset[5:3] != 3'd0);
  assign node_bad = 32'(offset[8:6]) >= FANOUT || 32'(offset[5:3]) >= FANOUT || offset[2];

  always_comb begin
    case (address[31:28])
      4'd0: register_bad = !((offset == 14'd0 && opcode == 4'd1)
                             || (offset == 14'd1 && (opcode == 4'd1 || opcode == 4'd3)));
      4'd1: register_bad = opcode == 4'd3 || key_bad;
      4'd2: register_bad = opcode == 4'd3 || node_bad;
      4'd3: register_bad = opcode == 4'd3 || offset[13];
      4'd4: register_bad = opcode == 4'd2 || offset[13:12] != 2'd0;
      default: register_bad = 1'b1;
    endcase
  end

  assign address_bad = (address[27:14] != 14'd0) || register_bad;
  assign opcode_bad = !(opcode == 4'd1 || opcode == 4'd2 || opcode == 4'd3);

  // Hand a good request to the bridge
  assign bridge_valid = head_valid && state == DATA && !address_bad && !opcode_bad && init_ready && !bridge_in_reset;
  assign bridge_op = opcode[1:0] - 2'd1;
  assign bridge_addr = {address[30:28], address[13:0]};
  assign bridge_data = head;

  // Step through one request at a time
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end
    else begin
      case (state)
        IDLE: begin
          if (take_header) begin
            state <= DATA;
          end
        end
        DATA: begin
          if (take_data && bridge_valid) begin
            state <= WAIT;
          end
          else if (take_data) begin
            state <= REPLY;
          end
        end
        WAIT: begin
          if (bridge_in_reset || bridge_done) begin
            state <= REPLY;
          end
        end
        REPLY: begin
          if (send_header) begin
            state <= REPLY_DATA;
          end
        end
        default: begin
          if (send_data) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take_header) begin
      source <= head[55:48];
      opcode <= head[47:44];
      seq_number <= head[43:40];
      address <= head[31:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (state == DATA && take_data) begin
      from_bridge <= 1'b0;
      if (address_bad || opcode_bad) begin
        status <= BAD_ADDRESS;
      end
      else if (!init_ready || bridge_in_reset) begin
        status <= NOT_READY;
      end
    end
    else if (state == WAIT && bridge_in_reset) begin
      status <= NOT_READY;
    end
    else if (state == WAIT && bridge_done) begin
      from_bridge <= 1'b1;
      status <= {6'd0, bridge_status};
    end
  end

  // Load the output register
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      offering <= 1'b0;
    end
    else if (out_free) begin
      offering <= forward || send_header || send_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (send_header) begin
      ring_out_data <= {source, STOP_ID, 1'b1, opcode[2:0], seq_number, status, address};
    end
    else if (send_data) begin
      ring_out_data <= (from_bridge && status == 8'd0 && opcode[0]) ? bridge_read_data : 64'd0;
    end
    else if (forward) begin
      ring_out_data <= head;
    end
  end

endmodule
