// Cross-product bank

module cls_bank
  import cls_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic clk,
  input  logic rst_n,

  // Requests from each lane's branch stage, decoded there for this bank
  input  logic [LANES-1:0] req_push,
  input  logic [LANES-1:0][ROW_W-1:0] req_row,
  input  logic [LANES-1:0][KEY_W-1:0] req_key,
  input  logic [LANES-1:0][LEN_W-1:0] req_len,
  input  logic [LANES-1:0][TAG_W-1:0] req_tag,
  output logic [LANES-1:0] credit,

  // Oldest response, offered to the lane that it names
  output logic [LANES-1:0] rsp_request,
  output logic [TAG_W-1:0] rsp_tag,
  output logic rsp_hit,
  output logic [PORTS_W-1:0] rsp_ports,
  input  logic [LANES-1:0] rsp_taken,

  // Configuration chain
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

  localparam int ENTRY_W = ROW_W + KEY_W + LEN_W + TAG_W;
  localparam int RSP_W = LANES + TAG_W + 1 + PORTS_W;

  logic init_active;
  logic [ROW_W-1:0] init_row;

  logic [LANES-1:0] entry_push;
  logic [LANES-1:0] entry_pop;
  logic [LANES-1:0] entry_ready;
  logic [ENTRY_W-1:0] entry_head [LANES];
  logic [1:0] entry_count [LANES];

  logic [LANES-1:0] grant;
  logic grant_go;
  logic [ROW_W-1:0] granted_row;
  logic [2:0] rsp_count;
  logic [2:0] rsp_pending;
  logic [2:0] ctr_count;
  logic rsp_room;
  logic ctr_room;

  logic [LANES-1:0] look;
  logic look_valid;
  logic look_any;
  logic [LANES-1:0] look_pop;
  logic [ENTRY_W-1:0] look_entry;
  logic [1:0] look_lane;
  logic [KEY_W-1:0] look_key;
  logic [LEN_W-1:0] look_len;
  logic [TAG_W-1:0] look_tag;

  logic [XP_WORD_W-1:0] xp_data;
  logic hit;
  logic [LANES-1:0] reply_lane;
  logic reply_valid;
  logic [TAG_W-1:0] reply_tag;
  logic reply_hit;
  logic [PORTS_W-1:0] reply_ports;
  logic [3:0] queued;
  logic [RSP_W-1:0] rsp_head;

  logic xp_request;
  logic xp_write;
  logic [ROW_W-1:0] xp_row;
  logic [XP_WORD_W-1:0] xp_write_data;
  logic xp_accept;
  logic ctr_request;
  logic ctr_clear;
  logic [ROW_W-1:0] ctr_row;
  logic ctr_accept;
  logic ctr_result_valid;
  logic [CTR_WORD_W-1:0] ctr_result_value;

  logic mem_enable;
  logic mem_write;
  logic [ROW_W-1:0] mem_address;
  logic [XP_WORD_W-1:0] mem_write_data;

  // Clear every row of both memories after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_row <= '0;
    end
    else if (init_active) begin
      init_row <= init_row + 1'b1;
      init_active <= init_row != 8'hff;
    end
  end

  // Queue two entries for each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_entry
    assign entry_push[lane] = req_push[lane];

    cls_shift_fifo #(
      .WIDTH(ENTRY_W),
      .DEPTH(BANK_ENTRIES),
      .COUNT_W(2)
    ) u_entry (
      .clk(clk),
      .rst_n(rst_n),
      .push(entry_push[lane]),
      .push_data({req_row[lane], req_key[lane], req_len[lane], req_tag[lane]}),
      .pop(entry_pop[lane]),
      .head(entry_head[lane]),
      .count(entry_count[lane])
    );
  end

  // Grant a lane unless configuration, initialization or a full queue holds it back
  assign rsp_pending = rsp_count + 3'(reply_valid);
  assign rsp_room = (rsp_pending + 3'(look_valid)) < 3'd4;
  assign ctr_room = (ctr_count + 3'(look_valid)) < 3'd4;
  assign grant_go = !init_active && !xp_request && rsp_room && ctr_room && (|entry_ready);
  assign xp_accept = xp_request && !init_active;

  // The lane granted in the last cycle still shows that entry at its head, so it waits a cycle
  for (genvar lane = 0; lane < LANES; lane++) begin : g_ready
    assign entry_ready[lane] = (entry_count[lane] != 2'd0) && !look[lane];
  end

  cls_rr_arbiter #(
    .N(LANES)
  ) u_grant (
    .clk(clk),
    .rst_n(rst_n),
    .request(entry_ready),
    .advance(grant_go),
    .grant(grant)
  );

  always_comb begin
    granted_row = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (grant[lane]) begin
        granted_row = granted_row | entry_head[lane][ENTRY_W-1:ENTRY_W-ROW_W];
      end
    end
  end

  // Register the grant, which is also the freed entry's credit
  // Register the grant twice, once for the compare and once for the entry queues
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look <= '0;
      look_pop <= '0;
      look_any <= 1'b0;
    end
    else begin
      look <= grant_go ? grant : '0;
      look_pop <= grant_go ? grant : '0;
      look_any <= grant_go;
    end
  end

  assign credit = look;

  // Read the granted entry in the compare cycle and free it there
  assign look_valid = look_any;
  assign entry_pop = look_pop;

  always_comb begin
    look_entry = '0;
    look_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (look[lane]) begin
        look_entry = look_entry | entry_head[lane];
        look_lane = look_lane | 2'(lane);
      end
    end
  end

  assign look_key = look_entry[KEY_W+LEN_W+TAG_W-1:LEN_W+TAG_W];
  assign look_len = look_entry[LEN_W+TAG_W-1:TAG_W];
  assign look_tag = look_entry[TAG_W-1:0];

  // Drive the memory port
  always_comb begin
    if (init_active) begin
      mem_enable = 1'b1;
      mem_write = 1'b1;
      mem_address = init_row;
    end
    else if (xp_request) begin
      mem_enable = 1'b1;
      mem_write = xp_write;
      mem_address = xp_row;
    end
    else begin
      mem_enable = grant_go;
      mem_write = 1'b0;
      mem_address = granted_row;
    end
  end

  assign mem_write_data = init_active ? '0 : xp_write_data;

  cls_xp_mem u_mem (
    .clk(clk),
    .enable(mem_enable),
    .write(mem_write),
    .address(mem_address),
    .write_data(mem_write_data),
    .read_data(xp_data)
  );

  // Compare the key tag and register the response beside the memory
  assign hit = xp_data[121] && (xp_data[63:0] == look_key);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_lane <= '0;
      reply_valid <= 1'b0;
    end
    else begin
      reply_lane <= look;
      reply_valid <= look_any;
    end
  end

  always_ff @(posedge clk) begin
    reply_tag <= look_tag;
    reply_hit <= hit;
    reply_ports <= hit ? xp_data[111:64] : PORTS_W'(0);
  end

  // Queue every response a cycle after its compare
  // A taken response is always in the queue by the time its pop arrives,
  // because the stage's taken pulse comes a cycle after it looked at the head.
  cls_shift_fifo #(
    .WIDTH(RSP_W),
    .DEPTH(4),
    .COUNT_W(3)
  ) u_response (
    .clk(clk),
    .rst_n(rst_n),
    .push(reply_valid),
    .push_data({reply_lane, reply_tag, reply_hit, reply_ports}),
    .pop(|rsp_taken),
    .head(rsp_head),
    .count(rsp_count)
  );

  // Offer the queue head, or the new response while the queue is empty
  // The select is kept in four copies, one for the lane request and tag and
  // one for each third of the bitmap.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= '0;
    end
    else begin
      queued <= {4{rsp_pending != 3'(|rsp_taken)}};
    end
  end

  assign rsp_request = queued[0] ? rsp_head[RSP_W-1:RSP_W-LANES] : reply_lane;
  assign rsp_tag = queued[0] ? rsp_head[RSP_W-LANES-1:RSP_W-LANES-TAG_W] : reply_tag;
  assign rsp_hit = queued[0] ? rsp_head[PORTS_W] : reply_hit;

  for (genvar third = 0; third < 3; third++) begin : g_ports
    localparam int LOW = third * PORTS_W / 3;
    localparam int HIGH = (third + 1) * PORTS_W / 3 - 1;

    assign rsp_ports[HIGH:LOW] = queued[third + 1] ? rsp_head[HIGH:LOW] : reply_ports[HIGH:LOW];
  end

  // Count hits with their count enable set
  cls_bank_counter u_counter (
    .clk(clk),
    .rst_n(rst_n),
    .init_active(init_active),
    .init_row(init_row),
    .push(look_valid && hit && xp_data[120]),
    .push_row(xp_data[119:112]),
    .push_len(look_len),
    .count(ctr_count),
    .ring_request(ctr_request),
    .ring_clear(ctr_clear),
    .ring_row(ctr_row),
    .ring_accept(ctr_accept),
    .result_valid(ctr_result_valid),
    .result_value(ctr_result_value)
  );

  // Configuration node
  cls_bank_config #(
    .BANK(BANK)
  ) u_config (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_reply(cfg_in_reply),
    .cfg_in_tag(cfg_in_tag),
    .cfg_in_op(cfg_in_op),
    .cfg_in_addr(cfg_in_addr),
    .cfg_in_data(cfg_in_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_reply(cfg_out_reply),
    .cfg_out_tag(cfg_out_tag),
    .cfg_out_op(cfg_out_op),
    .cfg_out_addr(cfg_out_addr),
    .cfg_out_data(cfg_out_data),
    .xp_request(xp_request),
    .xp_write(xp_write),
    .xp_row(xp_row),
    .xp_write_data(xp_write_data),
    .xp_accept(xp_accept),
    .xp_read_data(xp_data),
    .ctr_request(ctr_request),
    .ctr_clear(ctr_clear),
    .ctr_row(ctr_row),
    .ctr_accept(ctr_accept),
    .ctr_result_valid(ctr_result_valid),
    .ctr_result_value(ctr_result_value)
  );

`ifndef SYNTHESIS
  // Check only once the reset has been held for 15 cycles, since the
  // registers power up unknown and the reset pipelines start with noise
  logic [3:0] reset_cycles;
  logic reset_seen;

  initial reset_cycles = '0;

  always @(posedge clk) begin
    if (reset_cycles != 4'd15) begin
      reset_cycles <= !rst_n ? reset_cycles + 4'd1 : 4'd0;
    end
  end

  assign reset_seen = reset_cycles == 4'd15;

  taken_from_queue: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) (|rsp_taken) |-> rsp_count != 3'd0);
  one_rsp_taker: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) (rsp_taken & (rsp_taken - 1'b1)) == '0);
`endif

endmodule
