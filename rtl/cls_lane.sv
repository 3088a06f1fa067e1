// Classifier lane

module cls_lane #(
  parameter int FANOUT = cls_pkg::SEARCH_FANOUT
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hdr_valid,
  output logic        hdr_ready,
  input  logic [31:0] hdr_src_ip,
  input  logic [31:0] hdr_dst_ip,
  input  logic [15:0] hdr_src_port,
  input  logic [15:0] hdr_dst_port,
  input  logic [15:0] hdr_vlan,
  input  logic [15:0] hdr_ethertype,
  input  logic [15:0] hdr_proto_dscp,
  input  logic [15:0] hdr_inport_tcp,
  input  logic [7:0]  hdr_flags,
  input  logic [13:0] hdr_len,
  output logic        res_valid,
  input  logic        res_ready,
  output logic        res_hit,
  output logic [47:0] res_ports,
  output logic [63:0] res_class,
  output logic [7:0]  res_flags,
  output logic [63:0] req_key,
  output logic [13:0] req_len,
  output logic [3:0]  req_tag,
  output logic        req_a_valid,
  output logic [2:0]  req_a_bank,
  output logic [7:0]  req_a_row,
  output logic        req_b_valid,
  output logic [2:0]  req_b_bank,
  output logic [7:0]  req_b_row,
  input  logic [7:0]  crd_a,
  input  logic [7:0]  crd_b,
  input  logic        rsp_a_valid,
  input  logic [3:0]  rsp_a_tag,
  input  logic        rsp_a_hit,
  input  logic [47:0] rsp_a_ports,
  input  logic        rsp_b_valid,
  input  logic [3:0]  rsp_b_tag,
  input  logic        rsp_b_hit,
  input  logic [47:0] rsp_b_ports,
  input  logic        cfg_in_valid,
  input  logic        cfg_in_sel,
  input  logic        cfg_in_reply,
  input  logic [3:0]  cfg_in_tag,
  input  logic [1:0]  cfg_in_op,
  input  logic [16:0] cfg_in_addr,
  input  logic [63:0] cfg_in_data,
  output logic        cfg_out_valid,
  output logic        cfg_out_reply,
  output logic [3:0]  cfg_out_tag,
  output logic [1:0]  cfg_out_op,
  output logic [16:0] cfg_out_addr,
  output logic [63:0] cfg_out_data,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import cls_pkg::*;

  typedef struct packed {
    logic [FLAGS_W-1:0] flags;
    logic [LEN_W-1:0]   len;
    logic [15:0]        inport_tcp;
    logic [15:0]        proto_dscp;
    logic [15:0]        ethertype;
    logic [15:0]        vlan;
    logic [15:0]        dst_port;
    logic [15:0]        src_port;
    logic [31:0]        dst_ip;
    logic [31:0]        src_ip;
  } header_t;

  // Core reset, registered once
  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // Node memory initialization pass
  logic init_active;
  logic init_done;
  logic [NODE_ADDR_W-1:0] init_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_active <= 1'b1;
      init_done <= 1'b0;
      init_address <= '0;
    end else if (init_active) begin
      init_address <= init_address + 1'b1;
      if (init_address == '1) begin
        init_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // Header admission, edge 1
  header_t header;
  header_t admitted;
  logic hold;
  logic issue;
  logic valid_stage1;
  logic slot_stage1;

  always_comb begin
    header.flags = hdr_flags;
    header.len = hdr_len;
    header.inport_tcp = hdr_inport_tcp;
    header.proto_dscp = hdr_proto_dscp;
    header.ethertype = hdr_ethertype;
    header.vlan = hdr_vlan;
    header.dst_port = hdr_dst_port;
    header.src_port = hdr_src_port;
    header.dst_ip = hdr_dst_ip;
    header.src_ip = hdr_src_ip;
  end

  cls_lane_admit #(
    .WIDTH ($bits(header_t))
  ) u_admit (
    .clk         (clk),
    .reset       (reset),
    .init_done   (init_done),
    .hold        (hold),
    .issue       (issue),
    .hdr_valid   (hdr_valid),
    .hdr_ready   (hdr_ready),
    .hdr_data    (header),
    .admit_valid (valid_stage1),
    .admit_slot  (slot_stage1),
    .admit_data  (admitted)
  );

  // Carry valid, slot marker, flags and length along edges 2 to 6
  logic [6:2] valid_stage;
  logic [5:2] slot_stage;
  logic [FLAGS_W-1:0] flags_stage [6:2];
  logic [LEN_W-1:0] len_stage [6:2];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_stage <= '0;
      slot_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[5:2], valid_stage1};
      slot_stage <= {slot_stage[4:2], slot_stage1};
    end
  end

  always_ff @(posedge clk) begin
    flags_stage[2] <= admitted.flags;
    len_stage[2] <= admitted.len;
    for (int s = 3; s <= 6; s++) begin
      flags_stage[s] <= flags_stage[s-1];
      len_stage[s] <= len_stage[s-1];
    end
  end

  // Field values
  logic [31:0] values [FIELDS];

  always_comb begin
    values[0] = admitted.src_ip;
    values[1] = admitted.dst_ip;
    values[2] = {16'd0, admitted.src_port};
    values[3] = {16'd0, admitted.dst_port};
    values[4] = {16'd0, admitted.vlan};
    values[5] = {16'd0, admitted.ethertype};
    values[6] = {16'd0, admitted.proto_dscp};
    values[7] = {16'd0, admitted.inport_tcp};
  end

  // Configuration node
  logic [FIELDS-1:0] key_write;
  logic key_level;
  logic [2:0] key_node;
  logic [2:0] key_index;
  logic [31:0] key_data;
  logic [31:0] key_read [FIELDS];
  logic [2:0] node_field;
  logic [NODE_ADDR_W-1:0] node_address;
  logic node_write;
  logic [1:0] node_part;
  logic [NODE_WORD_W-1:0] node_data;
  logic [CFG_DATA_W-1:0] node_read [FIELDS];

  cls_lane_config #(
    .FANOUT (FANOUT)
  ) u_config (
    .clk           (clk),
    .reset         (reset),
    .init_done     (init_done),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_sel    (cfg_in_sel),
    .cfg_in_reply  (cfg_in_reply),
    .cfg_in_tag    (cfg_in_tag),
    .cfg_in_op     (cfg_in_op),
    .cfg_in_addr   (cfg_in_addr),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_reply (cfg_out_reply),
    .cfg_out_tag   (cfg_out_tag),
    .cfg_out_op    (cfg_out_op),
    .cfg_out_addr  (cfg_out_addr),
    .cfg_out_data  (cfg_out_data),
    .key_write     (key_write),
    .key_level     (key_level),
    .key_node      (key_node),
    .key_index     (key_index),
    .key_data      (key_data),
    .key_read      (key_read),
    .hold          (hold),
    .slot_done     (slot_stage[5]),
    .node_field    (node_field),
    .node_address  (node_address),
    .node_write    (node_write),
    .node_part     (node_part),
    .node_data     (node_data),
    .node_read     (node_read)
  );

  // Field searches, edges 2 to 6
  logic [KEY_W-1:0] lookup_key;
  logic [KEY_W-1:0] hash_key;

  for (genvar field = 0; field < FIELDS; field++) begin : g_field
    localparam int WIDTH = field < 2 ? 32 : 16;

    logic [WIDTH-1:0] field_key_read;

    cls_lane_search #(
      .FANOUT (FANOUT),
      .WIDTH  (WIDTH)
    ) u_search (
      .clk            (clk),
      .reset          (reset),
      .value          (values[field][WIDTH-1:0]),
      .lookup_valid   (valid_stage[3]),
      .class_id       (lookup_key[CLASS_W*field +: CLASS_W]),
      .hash_id        (hash_key[CLASS_W*field +: CLASS_W]),
      .key_write      (key_write[field]),
      .key_level      (key_level),
      .key_node       (key_node),
      .key_index      (key_index),
      .key_data       (key_data[WIDTH-1:0]),
      .key_read       (field_key_read),
      .init           (init_active),
      .init_address   (init_address),
      .access         (slot_stage[3] && node_field == 3'(field)),
      .access_write   (node_write),
      .access_address (node_address),
      .write_data     (node_data),
      .read_part      (node_part),
      .read_data      (node_read[field])
    );

    assign key_read[field] = 32'(field_key_read);
  end

  // Hash, credits and issue, edge 7
  logic rob_free;
  logic [FLAGS_W-1:0] req_flags;

  cls_lane_issue u_issue (
    .clk          (clk),
    .reset        (reset),
    .lookup_valid (valid_stage[6]),
    .lookup_key   (lookup_key),
    .hash_key     (hash_key),
    .lookup_len   (len_stage[6]),
    .lookup_flags (flags_stage[6]),
    .rob_free     (rob_free),
    .issue        (issue),
    .req_key      (req_key),
    .req_len      (req_len),
    .req_tag      (req_tag),
    .req_flags    (req_flags),
    .req_a_valid  (req_a_valid),
    .req_a_bank   (req_a_bank),
    .req_a_row    (req_a_row),
    .req_b_valid  (req_b_valid),
    .req_b_bank   (req_b_bank),
    .req_b_row    (req_b_row),
    .crd_a        (crd_a),
    .crd_b        (crd_b)
  );

  // Response pin registers, edge 13. The responses come straight off the
  // top's merge multiplexers, so they are registered before the tag decode.
  logic response_a_valid;
  logic [TAG_W-1:0] response_a_tag;
  logic response_a_hit;
  logic [PORTS_W-1:0] response_a_ports;
  logic response_b_valid;
  logic [TAG_W-1:0] response_b_tag;
  logic response_b_hit;
  logic [PORTS_W-1:0] response_b_ports;

  always_ff @(posedge clk) begin
    if (reset) begin
      response_a_valid <= 1'b0;
      response_b_valid <= 1'b0;
    end
    else begin
      response_a_valid <= rsp_a_valid;
      response_b_valid <= rsp_b_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_a_tag <= rsp_a_tag;
    response_a_hit <= rsp_a_hit;
    response_a_ports <= rsp_a_ports;
    response_b_tag <= rsp_b_tag;
    response_b_hit <= rsp_b_hit;
    response_b_ports <= rsp_b_ports;
  end

  // Reorder buffer, edges 14 and 15
  logic skid_full;
  logic retire_valid;
  logic retire_hit;
  logic [PORTS_W-1:0] retire_ports;
  logic [KEY_W-1:0] retire_key;
  logic [FLAGS_W-1:0] retire_flags;

  cls_lane_rob u_rob (
    .clk          (clk),
    .reset        (reset),
    .rob_free     (rob_free),
    .alloc_valid  (req_a_valid),
    .alloc_tag    (req_tag),
    .alloc_key    (req_key),
    .alloc_flags  (req_flags),
    .rsp_a_valid  (response_a_valid),
    .rsp_a_tag    (response_a_tag),
    .rsp_a_hit    (response_a_hit),
    .rsp_a_ports  (response_a_ports),
    .rsp_b_valid  (response_b_valid),
    .rsp_b_tag    (response_b_tag),
    .rsp_b_hit    (response_b_hit),
    .rsp_b_ports  (response_b_ports),
    .skid_full    (skid_full),
    .retire_valid (retire_valid),
    .retire_hit   (retire_hit),
    .retire_ports (retire_ports),
    .retire_key   (retire_key),
    .retire_flags (retire_flags)
  );

  // Result output, edge 16
  cls_lane_result u_result (
    .clk          (clk),
    .reset        (reset),
    .retire_valid (retire_valid),
    .retire_hit   (retire_hit),
    .retire_ports (retire_ports),
    .retire_key   (retire_key),
    .retire_flags (retire_flags),
    .skid_full    (skid_full),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_hit      (res_hit),
    .res_ports    (res_ports),
    .res_class    (res_class),
    .res_flags    (res_flags)
  );

  // Scan is stitched in layout
  assign scan_out = '0;

endmodule
