// Classifier top level

module cls_top
  import cls_pkg::*;
#(
  parameter logic [7:0] STOP_ID = 8'h01
) (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,

  // Lane 0 links
  input  logic hdr0_valid,
  output logic hdr0_ready,
  input  logic [31:0] hdr0_src_ip,
  input  logic [31:0] hdr0_dst_ip,
  input  logic [15:0] hdr0_src_port,
  input  logic [15:0] hdr0_dst_port,
  input  logic [15:0] hdr0_vlan,
  input  logic [15:0] hdr0_ethertype,
  input  logic [15:0] hdr0_proto_dscp,
  input  logic [15:0] hdr0_inport_tcp,
  input  logic [7:0] hdr0_flags,
  input  logic [13:0] hdr0_len,
  output logic res0_valid,
  input  logic res0_ready,
  output logic res0_hit,
  output logic [47:0] res0_ports,
  output logic [63:0] res0_class,
  output logic [7:0] res0_flags,

  // Lane 1 links
  input  logic hdr1_valid,
  output logic hdr1_ready,
  input  logic [31:0] hdr1_src_ip,
  input  logic [31:0] hdr1_dst_ip,
  input  logic [15:0] hdr1_src_port,
  input  logic [15:0] hdr1_dst_port,
  input  logic [15:0] hdr1_vlan,
  input  logic [15:0] hdr1_ethertype,
  input  logic [15:0] hdr1_proto_dscp,
  input  logic [15:0] hdr1_inport_tcp,
  input  logic [7:0] hdr1_flags,
  input  logic [13:0] hdr1_len,
  output logic res1_valid,
  input  logic res1_ready,
  output logic res1_hit,
  output logic [47:0] res1_ports,
  output logic [63:0] res1_class,
  output logic [7:0] res1_flags,

  // Lane 2 links
  input  logic hdr2_valid,
  output logic hdr2_ready,
  input  logic [31:0] hdr2_src_ip,
  input  logic [31:0] hdr2_dst_ip,
  input  logic [15:0] hdr2_src_port,
  input  logic [15:0] hdr2_dst_port,
  input  logic [15:0] hdr2_vlan,
  input  logic [15:0] hdr2_ethertype,
  input  logic [15:0] hdr2_proto_dscp,
  input  logic [15:0] hdr2_inport_tcp,
  input  logic [7:0] hdr2_flags,
  input  logic [13:0] hdr2_len,
  output logic res2_valid,
  input  logic res2_ready,
  output logic res2_hit,
  output logic [47:0] res2_ports,
  output logic [63:0] res2_class,
  output logic [7:0] res2_flags,

  // Lane 3 links
  input  logic hdr3_valid,
  output logic hdr3_ready,
  input  logic [31:0] hdr3_src_ip,
  input  logic [31:0] hdr3_dst_ip,
  input  logic [15:0] hdr3_src_port,
  input  logic [15:0] hdr3_dst_port,
  input  logic [15:0] hdr3_vlan,
  input  logic [15:0] hdr3_ethertype,
  input  logic [15:0] hdr3_proto_dscp,
  input  logic [15:0] hdr3_inport_tcp,
  input  logic [7:0] hdr3_flags,
  input  logic [13:0] hdr3_len,
  output logic res3_valid,
  input  logic res3_ready,
  output logic res3_hit,
  output logic [47:0] res3_ports,
  output logic [63:0] res3_class,
  output logic [7:0] res3_flags,

  // Management ring
  input  logic ring_in_valid,
  output logic ring_in_ready,
  input  logic [63:0] ring_in_data,
  output logic ring_out_valid,
  input  logic ring_out_ready,
  output logic [63:0] ring_out_data,

  // Scan
  input  logic scan_en,
  input  logic [8:0] scan_in,
  output logic [8:0] scan_out
);

  // Resets
  logic [BANKS-1:0] bank_rst_n;
  logic [LANES-1:0][1:0] branch_rst_n;
  logic [LANES-1:0] merge_rst_n;
  logic [LANES+1:0] chain_rst_n;
  logic status_rst_n;
  logic bridge_rst_n;
  logic [LANES-1:0] lane_rst_n;
  logic init_done;
  logic ring_reset_n;

  // Lane north edge
  logic [LANES-1:0][KEY_W-1:0] lane_req_key;
  logic [LANES-1:0][LEN_W-1:0] lane_req_len;
  logic [LANES-1:0][TAG_W-1:0] lane_req_tag;
  logic [LANES-1:0] lane_req_a_valid;
  logic [LANES-1:0][GROUP_W-1:0] lane_req_a_bank;
  logic [LANES-1:0][ROW_W-1:0] lane_req_a_row;
  logic [LANES-1:0] lane_req_b_valid;
  logic [LANES-1:0][GROUP_W-1:0] lane_req_b_bank;
  logic [LANES-1:0][ROW_W-1:0] lane_req_b_row;
  logic [LANES-1:0][GROUPS-1:0] lane_crd_a;
  logic [LANES-1:0][GROUPS-1:0] lane_crd_b;
  logic [LANES-1:0] lane_rsp_a_valid;
  logic [LANES-1:0][TAG_W-1:0] lane_rsp_a_tag;
  logic [LANES-1:0] lane_rsp_a_hit;
  logic [LANES-1:0][PORTS_W-1:0] lane_rsp_a_ports;
  logic [LANES-1:0] lane_rsp_b_valid;
  logic [LANES-1:0][TAG_W-1:0] lane_rsp_b_tag;
  logic [LANES-1:0] lane_rsp_b_hit;
  logic [LANES-1:0][PORTS_W-1:0] lane_rsp_b_ports;
  logic [LANES-1:0] lane_cfg_in_valid;
  logic [LANES-1:0] lane_cfg_in_sel;
  logic [LANES-1:0] lane_cfg_in_reply;
  logic [LANES-1:0][CFG_TAG_W-1:0] lane_cfg_in_tag;
  logic [LANES-1:0][1:0] lane_cfg_in_op;
  logic [LANES-1:0][CFG_ADDR_W-1:0] lane_cfg_in_addr;
  logic [LANES-1:0][CFG_DATA_W-1:0] lane_cfg_in_data;
  logic [LANES-1:0] lane_cfg_out_valid;
  logic [LANES-1:0] lane_cfg_out_reply;
  logic [LANES-1:0][CFG_TAG_W-1:0] lane_cfg_out_tag;
  logic [LANES-1:0][1:0] lane_cfg_out_op;
  logic [LANES-1:0][CFG_ADDR_W-1:0] lane_cfg_out_addr;
  logic [LANES-1:0][CFG_DATA_W-1:0] lane_cfg_out_data;
  logic [LANES-1:0][7:0] lane_scan_out;

  // Request branch stages, branch 0 west and 1 east, with a copy for each pair of groups
  logic [LANES-1:0][1:0][GROUPS/2-1:0][KEY_W-1:0] stage_key;
  logic [LANES-1:0][1:0][GROUPS/2-1:0][LEN_W-1:0] stage_len;
  logic [LANES-1:0][1:0][GROUPS/2-1:0][TAG_W-1:0] stage_tag;
  logic [LANES-1:0][1:0][GROUPS/2-1:0][ROW_W-1:0] stage_a_row;
  logic [LANES-1:0][1:0][GROUPS/2-1:0][ROW_W-1:0] stage_b_row;
  logic [LANES-1:0][1:0][GROUPS-1:0] stage_a_push;
  logic [LANES-1:0][1:0][GROUPS-1:0] stage_b_push;
  logic [LANES-1:0][1:0][GROUPS-1:0] stage_crd_a;
  logic [LANES-1:0][1:0][GROUPS-1:0] stage_crd_b;
  logic [LANES-1:0][GROUPS-1:0] bank_crd_a;
  logic [LANES-1:0][GROUPS-1:0] bank_crd_b;

  // Oldest responses by parity and column group
  logic [1:0][GROUPS-1:0][LANES-1:0] head_request;
  logic [1:0][GROUPS-1:0][TAG_W-1:0] head_tag;
  logic [1:0][GROUPS-1:0] head_hit;
  logic [1:0][GROUPS-1:0][PORTS_W-1:0] head_ports;

  // Response branch stages by lane, parity and branch
  logic [LANES-1:0][1:0][1:0][GROUPS-1:0] rsp_taken;
  logic [LANES-1:0][1:0][1:0] rsp_hold;
  logic [LANES-1:0][1:0][1:0] rsp_valid;
  logic [LANES-1:0][1:0][1:0][TAG_W-1:0] rsp_tag;
  logic [LANES-1:0][1:0][1:0] rsp_hit;
  logic [LANES-1:0][1:0][1:0][PORTS_W-1:0] rsp_ports;

  // Configuration chain registers between distant nodes, in chain order
  logic [LANES+1:0] link_in_valid;
  logic [LANES+1:0] link_in_sel;
  logic [LANES+1:0] link_in_reply;
  logic [LANES+1:0][CFG_TAG_W-1:0] link_in_tag;
  logic [LANES+1:0][1:0] link_in_op;
  logic [LANES+1:0][CFG_ADDR_W-1:0] link_in_addr;
  logic [LANES+1:0][CFG_DATA_W-1:0] link_in_data;
  logic [LANES+1:0] link_valid;
  logic [LANES+1:0] link_sel;
  logic [LANES+1:0] link_reply;
  logic [LANES+1:0][CFG_TAG_W-1:0] link_tag;
  logic [LANES+1:0][1:0] link_op;
  logic [LANES+1:0][CFG_ADDR_W-1:0] link_addr;
  logic [LANES+1:0][CFG_DATA_W-1:0] link_data;

  // Configuration chain from the bridge through the banks
  logic [BANKS:0] chain_valid;
  logic [BANKS:0] chain_reply;
  logic [BANKS:0][CFG_TAG_W-1:0] chain_tag;
  logic [BANKS:0][1:0] chain_op;
  logic [BANKS:0][CFG_ADDR_W-1:0] chain_addr;
  logic [BANKS:0][CFG_DATA_W-1:0] chain_data;
  logic status_valid;
  logic status_reply;
  logic [CFG_TAG_W-1:0] status_tag;
  logic [1:0] status_op;
  logic [CFG_ADDR_W-1:0] status_addr;
  logic [CFG_DATA_W-1:0] status_data;

  // Bridge
  logic stop_valid;
  logic stop_ready;
  logic [1:0] stop_op;
  logic [CFG_ADDR_W-1:0] stop_addr;
  logic [CFG_DATA_W-1:0] stop_data;
  logic ring_side_reset;
  logic ring_done;
  logic [1:0] ring_status;
  logic [CFG_DATA_W-1:0] ring_data;
  logic ring_req;
  logic [1:0] held_op;
  logic [CFG_ADDR_W-1:0] held_addr;
  logic [CFG_DATA_W-1:0] held_data;
  logic core_side_reset;
  logic core_ack;
  logic [1:0] core_status;
  logic [CFG_DATA_W-1:0] core_data;

  // Chains 0 to 7 run through the lanes in order and then through the top's
  // own core-clock flops, which the layout stitches ahead of the outputs.
  // Chain 8 holds the ring-clock flops and is stitched in the layout alone.
  assign scan_out = {1'b0, lane_scan_out[3]};

  // Core reset and initialization
  cls_reset_ctrl u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .bank_rst_n(bank_rst_n),
    .branch_rst_n(branch_rst_n),
    .merge_rst_n(merge_rst_n),
    .chain_rst_n(chain_rst_n),
    .status_rst_n(status_rst_n),
    .bridge_rst_n(bridge_rst_n),
    .lane_rst_n(lane_rst_n),
    .init_done(init_done)
  );

  // Lanes
  cls_lane u_lane0 (
    .clk(clk),
    .rst_n(lane_rst_n[0]),
    .hdr_valid(hdr0_valid),
    .hdr_ready(hdr0_ready),
    .hdr_src_ip(hdr0_src_ip),
    .hdr_dst_ip(hdr0_dst_ip),
    .hdr_src_port(hdr0_src_port),
    .hdr_dst_port(hdr0_dst_port),
    .hdr_vlan(hdr0_vlan),
    .hdr_ethertype(hdr0_ethertype),
    .hdr_proto_dscp(hdr0_proto_dscp),
    .hdr_inport_tcp(hdr0_inport_tcp),
    .hdr_flags(hdr0_flags),
    .hdr_len(hdr0_len),
    .res_valid(res0_valid),
    .res_ready(res0_ready),
    .res_hit(res0_hit),
    .res_ports(res0_ports),
    .res_class(res0_class),
    .res_flags(res0_flags),
    .req_key(lane_req_key[0]),
    .req_len(lane_req_len[0]),
    .req_tag(lane_req_tag[0]),
    .req_a_valid(lane_req_a_valid[0]),
    .req_a_bank(lane_req_a_bank[0]),
    .req_a_row(lane_req_a_row[0]),
    .req_b_valid(lane_req_b_valid[0]),
    .req_b_bank(lane_req_b_bank[0]),
    .req_b_row(lane_req_b_row[0]),
    .crd_a(lane_crd_a[0]),
    .crd_b(lane_crd_b[0]),
    .rsp_a_valid(lane_rsp_a_valid[0]),
    .rsp_a_tag(lane_rsp_a_tag[0]),
    .rsp_a_hit(lane_rsp_a_hit[0]),
    .rsp_a_ports(lane_rsp_a_ports[0]),
    .rsp_b_valid(lane_rsp_b_valid[0]),
    .rsp_b_tag(lane_rsp_b_tag[0]),
    .rsp_b_hit(lane_rsp_b_hit[0]),
    .rsp_b_ports(lane_rsp_b_ports[0]),
    .cfg_in_valid(lane_cfg_in_valid[0]),
    .cfg_in_sel(lane_cfg_in_sel[0]),
    .cfg_in_reply(lane_cfg_in_reply[0]),
    .cfg_in_tag(lane_cfg_in_tag[0]),
    .cfg_in_op(lane_cfg_in_op[0]),
    .cfg_in_addr(lane_cfg_in_addr[0]),
    .cfg_in_data(lane_cfg_in_data[0]),
    .cfg_out_valid(lane_cfg_out_valid[0]),
    .cfg_out_reply(lane_cfg_out_reply[0]),
    .cfg_out_tag(lane_cfg_out_tag[0]),
    .cfg_out_op(lane_cfg_out_op[0]),
    .cfg_out_addr(lane_cfg_out_addr[0]),
    .cfg_out_data(lane_cfg_out_data[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:0]),
    .scan_out(lane_scan_out[0])
  );

  cls_lane u_lane1 (
    .clk(clk),
    .rst_n(lane_rst_n[1]),
    .hdr_valid(hdr1_valid),
    .hdr_ready(hdr1_ready),
    .hdr_src_ip(hdr1_src_ip),
    .hdr_dst_ip(hdr1_dst_ip),
    .hdr_src_port(hdr1_src_port),
    .hdr_dst_port(hdr1_dst_port),
    .hdr_vlan(hdr1_vlan),
    .hdr_ethertype(hdr1_ethertype),
    .hdr_proto_dscp(hdr1_proto_dscp),
    .hdr_inport_tcp(hdr1_inport_tcp),
    .hdr_flags(hdr1_flags),
    .hdr_len(hdr1_len),
    .res_valid(res1_valid),
    .res_ready(res1_ready),
    .res_hit(res1_hit),
    .res_ports(res1_ports),
    .res_class(res1_class),
    .res_flags(res1_flags),
    .req_key(lane_req_key[1]),
    .req_len(lane_req_len[1]),
    .req_tag(lane_req_tag[1]),
    .req_a_valid(lane_req_a_valid[1]),
    .req_a_bank(lane_req_a_bank[1]),
    .req_a_row(lane_req_a_row[1]),
    .req_b_valid(lane_req_b_valid[1]),
    .req_b_bank(lane_req_b_bank[1]),
    .req_b_row(lane_req_b_row[1]),
    .crd_a(lane_crd_a[1]),
    .crd_b(lane_crd_b[1]),
    .rsp_a_valid(lane_rsp_a_valid[1]),
    .rsp_a_tag(lane_rsp_a_tag[1]),
    .rsp_a_hit(lane_rsp_a_hit[1]),
    .rsp_a_ports(lane_rsp_a_ports[1]),
    .rsp_b_valid(lane_rsp_b_valid[1]),
    .rsp_b_tag(lane_rsp_b_tag[1]),
    .rsp_b_hit(lane_rsp_b_hit[1]),
    .rsp_b_ports(lane_rsp_b_ports[1]),
    .cfg_in_valid(lane_cfg_in_valid[1]),
    .cfg_in_sel(lane_cfg_in_sel[1]),
    .cfg_in_reply(lane_cfg_in_reply[1]),
    .cfg_in_tag(lane_cfg_in_tag[1]),
    .cfg_in_op(lane_cfg_in_op[1]),
    .cfg_in_addr(lane_cfg_in_addr[1]),
    .cfg_in_data(lane_cfg_in_data[1]),
    .cfg_out_valid(lane_cfg_out_valid[1]),
    .cfg_out_reply(lane_cfg_out_reply[1]),
    .cfg_out_tag(lane_cfg_out_tag[1]),
    .cfg_out_op(lane_cfg_out_op[1]),
    .cfg_out_addr(lane_cfg_out_addr[1]),
    .cfg_out_data(lane_cfg_out_data[1]),
    .scan_en(scan_en),
    .scan_in(lane_scan_out[0]),
    .scan_out(lane_scan_out[1])
  );

  cls_lane u_lane2 (
    .clk(clk),
    .rst_n(lane_rst_n[2]),
    .hdr_valid(hdr2_valid),
    .hdr_ready(hdr2_ready),
    .hdr_src_ip(hdr2_src_ip),
    .hdr_dst_ip(hdr2_dst_ip),
    .hdr_src_port(hdr2_src_port),
    .hdr_dst_port(hdr2_dst_port),
    .hdr_vlan(hdr2_vlan),
    .hdr_ethertype(hdr2_ethertype),
    .hdr_proto_dscp(hdr2_proto_dscp),
    .hdr_inport_tcp(hdr2_inport_tcp),
    .hdr_flags(hdr2_flags),
    .hdr_len(hdr2_len),
    .res_valid(res2_valid),
    .res_ready(res2_ready),
    .res_hit(res2_hit),
    .res_ports(res2_ports),
    .res_class(res2_class),
    .res_flags(res2_flags),
    .req_key(lane_req_key[2]),
    .req_len(lane_req_len[2]),
    .req_tag(lane_req_tag[2]),
    .req_a_valid(lane_req_a_valid[2]),
    .req_a_bank(lane_req_a_bank[2]),
    .req_a_row(lane_req_a_row[2]),
    .req_b_valid(lane_req_b_valid[2]),
    .req_b_bank(lane_req_b_bank[2]),
    .req_b_row(lane_req_b_row[2]),
    .crd_a(lane_crd_a[2]),
    .crd_b(lane_crd_b[2]),
    .rsp_a_valid(lane_rsp_a_valid[2]),
    .rsp_a_tag(lane_rsp_a_tag[2]),
    .rsp_a_hit(lane_rsp_a_hit[2]),
    .rsp_a_ports(lane_rsp_a_ports[2]),
    .rsp_b_valid(lane_rsp_b_valid[2]),
    .rsp_b_tag(lane_rsp_b_tag[2]),
    .rsp_b_hit(lane_rsp_b_hit[2]),
    .rsp_b_ports(lane_rsp_b_ports[2]),
    .cfg_in_valid(lane_cfg_in_valid[2]),
    .cfg_in_sel(lane_cfg_in_sel[2]),
    .cfg_in_reply(lane_cfg_in_reply[2]),
    .cfg_in_tag(lane_cfg_in_tag[2]),
    .cfg_in_op(lane_cfg_in_op[2]),
    .cfg_in_addr(lane_cfg_in_addr[2]),
    .cfg_in_data(lane_cfg_in_data[2]),
    .cfg_out_valid(lane_cfg_out_valid[2]),
    .cfg_out_reply(lane_cfg_out_reply[2]),
    .cfg_out_tag(lane_cfg_out_tag[2]),
    .cfg_out_op(lane_cfg_out_op[2]),
    .cfg_out_addr(lane_cfg_out_addr[2]),
    .cfg_out_data(lane_cfg_out_data[2]),
    .scan_en(scan_en),
    .scan_in(lane_scan_out[1]),
    .scan_out(lane_scan_out[2])
  );

  cls_lane u_lane3 (
    .clk(clk),
    .rst_n(lane_rst_n[3]),
    .hdr_valid(hdr3_valid),
    .hdr_ready(hdr3_ready),
    .hdr_src_ip(hdr3_src_ip),
    .hdr_dst_ip(hdr3_dst_ip),
    .hdr_src_port(hdr3_src_port),
    .hdr_dst_port(hdr3_dst_port),
    .hdr_vlan(hdr3_vlan),
    .hdr_ethertype(hdr3_ethertype),
    .hdr_proto_dscp(hdr3_proto_dscp),
    .hdr_inport_tcp(hdr3_inport_tcp),
    .hdr_flags(hdr3_flags),
    .hdr_len(hdr3_len),
    .res_valid(res3_valid),
    .res_ready(res3_ready),
    .res_hit(res3_hit),
    .res_ports(res3_ports),
    .res_class(res3_class),
    .res_flags(res3_flags),
    .req_key(lane_req_key[3]),
    .req_len(lane_req_len[3]),
    .req_tag(lane_req_tag[3]),
    .req_a_valid(lane_req_a_valid[3]),
    .req_a_bank(lane_req_a_bank[3]),
    .req_a_row(lane_req_a_row[3]),
    .req_b_valid(lane_req_b_valid[3]),
    .req_b_bank(lane_req_b_bank[3]),
    .req_b_row(lane_req_b_row[3]),
    .crd_a(lane_crd_a[3]),
    .crd_b(lane_crd_b[3]),
    .rsp_a_valid(lane_rsp_a_valid[3]),
    .rsp_a_tag(lane_rsp_a_tag[3]),
    .rsp_a_hit(lane_rsp_a_hit[3]),
    .rsp_a_ports(lane_rsp_a_ports[3]),
    .rsp_b_valid(lane_rsp_b_valid[3]),
    .rsp_b_tag(lane_rsp_b_tag[3]),
    .rsp_b_hit(lane_rsp_b_hit[3]),
    .rsp_b_ports(lane_rsp_b_ports[3]),
    .cfg_in_valid(lane_cfg_in_valid[3]),
    .cfg_in_sel(lane_cfg_in_sel[3]),
    .cfg_in_reply(lane_cfg_in_reply[3]),
    .cfg_in_tag(lane_cfg_in_tag[3]),
    .cfg_in_op(lane_cfg_in_op[3]),
    .cfg_in_addr(lane_cfg_in_addr[3]),
    .cfg_in_data(lane_cfg_in_data[3]),
    .cfg_out_valid(lane_cfg_out_valid[3]),
    .cfg_out_reply(lane_cfg_out_reply[3]),
    .cfg_out_tag(lane_cfg_out_tag[3]),
    .cfg_out_op(lane_cfg_out_op[3]),
    .cfg_out_addr(lane_cfg_out_addr[3]),
    .cfg_out_data(lane_cfg_out_data[3]),
    .scan_en(scan_en),
    .scan_in(lane_scan_out[2]),
    .scan_out(lane_scan_out[3])
  );

  // Networks and chain taps of each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    cls_req_stage #(
      .FIRST_GROUP(0),
      .LAST_GROUP(2 * lane)
    ) u_req_west (
      .clk(clk),
      .rst_n(branch_rst_n[lane][0]),
      .req_key(lane_req_key[lane]),
      .req_len(lane_req_len[lane]),
      .req_tag(lane_req_tag[lane]),
      .req_a_valid(lane_req_a_valid[lane]),
      .req_a_bank(lane_req_a_bank[lane]),
      .req_a_row(lane_req_a_row[lane]),
      .req_b_valid(lane_req_b_valid[lane]),
      .req_b_bank(lane_req_b_bank[lane]),
      .req_b_row(lane_req_b_row[lane]),
      .key(stage_key[lane][0]),
      .len(stage_len[lane][0]),
      .tag(stage_tag[lane][0]),
      .a_row(stage_a_row[lane][0]),
      .b_row(stage_b_row[lane][0]),
      .a_push(stage_a_push[lane][0]),
      .b_push(stage_b_push[lane][0]),
      .bank_crd_a(bank_crd_a[lane]),
      .bank_crd_b(bank_crd_b[lane]),
      .crd_a(stage_crd_a[lane][0]),
      .crd_b(stage_crd_b[lane][0])
    );

    cls_req_stage #(
      .FIRST_GROUP(2 * lane + 1),
      .LAST_GROUP(GROUPS - 1)
    ) u_req_east (
      .clk(clk),
      .rst_n(branch_rst_n[lane][1]),
      .req_key(lane_req_key[lane]),
      .req_len(lane_req_len[lane]),
      .req_tag(lane_req_tag[lane]),
      .req_a_valid(lane_req_a_valid[lane]),
      .req_a_bank(lane_req_a_bank[lane]),
      .req_a_row(lane_req_a_row[lane]),
      .req_b_valid(lane_req_b_valid[lane]),
      .req_b_bank(lane_req_b_bank[lane]),
      .req_b_row(lane_req_b_row[lane]),
      .key(stage_key[lane][1]),
      .len(stage_len[lane][1]),
      .tag(stage_tag[lane][1]),
      .a_row(stage_a_row[lane][1]),
      .b_row(stage_b_row[lane][1]),
      .a_push(stage_a_push[lane][1]),
      .b_push(stage_b_push[lane][1]),
      .bank_crd_a(bank_crd_a[lane]),
      .bank_crd_b(bank_crd_b[lane]),
      .crd_a(stage_crd_a[lane][1]),
      .crd_b(stage_crd_b[lane][1])
    );

    // Each group's credit comes from exactly one branch
    assign lane_crd_a[lane] = stage_crd_a[lane][0] | stage_crd_a[lane][1];
    assign lane_crd_b[lane] = stage_crd_b[lane][0] | stage_crd_b[lane][1];

    for (genvar parity = 0; parity < 2; parity++) begin : g_parity
      cls_rsp_stage #(
        .LANE(lane),
        .FIRST_GROUP(0),
        .LAST_GROUP(2 * lane)
      ) u_rsp_west (
        .clk(clk),
        .rst_n(branch_rst_n[lane][0]),
        .bank_request(head_request[parity]),
        .bank_tag(head_tag[parity]),
        .bank_hit(head_hit[parity]),
        .bank_ports(head_ports[parity]),
        .taken(rsp_taken[lane][parity][0]),
        .hold(rsp_hold[lane][parity][0]),
        .valid(rsp_valid[lane][parity][0]),
        .tag(rsp_tag[lane][parity][0]),
        .hit(rsp_hit[lane][parity][0]),
        .ports(rsp_ports[lane][parity][0])
      );

      cls_rsp_stage #(
        .LANE(lane),
        .FIRST_GROUP(2 * lane + 1),
        .LAST_GROUP(GROUPS - 1)
      ) u_rsp_east (
        .clk(clk),
        .rst_n(branch_rst_n[lane][1]),
        .bank_request(head_request[parity]),
        .bank_tag(head_tag[parity]),
        .bank_hit(head_hit[parity]),
        .bank_ports(head_ports[parity]),
        .taken(rsp_taken[lane][parity][1]),
        .hold(rsp_hold[lane][parity][1]),
        .valid(rsp_valid[lane][parity][1]),
        .tag(rsp_tag[lane][parity][1]),
        .hit(rsp_hit[lane][parity][1]),
        .ports(rsp_ports[lane][parity][1])
      );
    end

    // Even banks answer on rsp_a, odd banks on rsp_b
    cls_rsp_merge u_merge_a (
      .clk(clk),
      .rst_n(merge_rst_n[lane]),
      .west_valid(rsp_valid[lane][0][0]),
      .west_tag(rsp_tag[lane][0][0]),
      .west_hit(rsp_hit[lane][0][0]),
      .west_ports(rsp_ports[lane][0][0]),
      .west_hold(rsp_hold[lane][0][0]),
      .east_valid(rsp_valid[lane][0][1]),
      .east_tag(rsp_tag[lane][0][1]),
      .east_hit(rsp_hit[lane][0][1]),
      .east_ports(rsp_ports[lane][0][1]),
      .east_hold(rsp_hold[lane][0][1]),
      .rsp_valid(lane_rsp_a_valid[lane]),
      .rsp_tag(lane_rsp_a_tag[lane]),
      .rsp_hit(lane_rsp_a_hit[lane]),
      .rsp_ports(lane_rsp_a_ports[lane])
    );

    cls_rsp_merge u_merge_b (
      .clk(clk),
      .rst_n(merge_rst_n[lane]),
      .west_valid(rsp_valid[lane][1][0]),
      .west_tag(rsp_tag[lane][1][0]),
      .west_hit(rsp_hit[lane][1][0]),
      .west_ports(rsp_ports[lane][1][0]),
      .west_hold(rsp_hold[lane][1][0]),
      .east_valid(rsp_valid[lane][1][1]),
      .east_tag(rsp_tag[lane][1][1]),
      .east_hit(rsp_hit[lane][1][1]),
      .east_ports(rsp_ports[lane][1][1]),
      .east_hold(rsp_hold[lane][1][1]),
      .rsp_valid(lane_rsp_b_valid[lane]),
      .rsp_tag(lane_rsp_b_tag[lane]),
      .rsp_hit(lane_rsp_b_hit[lane]),
      .rsp_ports(lane_rsp_b_ports[lane])
    );
  end

  // Banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    localparam int GROUP = bank / 2;
    localparam int PARITY = bank % 2;

    logic [LANES-1:0] req_push;
    logic [LANES-1:0][ROW_W-1:0] req_row;
    logic [LANES-1:0][KEY_W-1:0] req_key;
    logic [LANES-1:0][LEN_W-1:0] req_len;
    logic [LANES-1:0][TAG_W-1:0] req_tag;
    logic [LANES-1:0] credit;
    logic [LANES-1:0] taken;

    // Take each lane's branch that passes this column group
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      localparam int BRANCH = (GROUP <= 2 * lane) ? 0 : 1;
      localparam int PAIR = GROUP / 2;

      assign req_key[lane] = stage_key[lane][BRANCH][PAIR];
      assign req_len[lane] = stage_len[lane][BRANCH][PAIR];
      assign req_tag[lane] = stage_tag[lane][BRANCH][PAIR];
      assign taken[lane] = rsp_taken[lane][PARITY][BRANCH][GROUP];

      if (PARITY == 0) begin : g_even
        assign req_push[lane] = stage_a_push[lane][BRANCH][GROUP];
        assign req_row[lane] = stage_a_row[lane][BRANCH][PAIR];
        assign bank_crd_a[lane][GROUP] = credit[lane];
      end
      else begin : g_odd
        assign req_push[lane] = stage_b_push[lane][BRANCH][GROUP];
        assign req_row[lane] = stage_b_row[lane][BRANCH][PAIR];
        assign bank_crd_b[lane][GROUP] = credit[lane];
      end
    end

    cls_bank #(
      .BANK(bank)
    ) u_bank (
      .clk(clk),
      .rst_n(bank_rst_n[bank]),
      .req_push(req_push),
      .req_row(req_row),
      .req_key(req_key),
      .req_len(req_len),
      .req_tag(req_tag),
      .credit(credit),
      .rsp_request(head_request[PARITY][GROUP]),
      .rsp_tag(head_tag[PARITY][GROUP]),
      .rsp_hit(head_hit[PARITY][GROUP]),
      .rsp_ports(head_ports[PARITY][GROUP]),
      .rsp_taken(taken),
      .cfg_in_valid(chain_valid[bank]),
      .cfg_in_reply(chain_reply[bank]),
      .cfg_in_tag(chain_tag[bank]),
      .cfg_in_op(chain_op[bank]),
      .cfg_in_addr(chain_addr[bank]),
      .cfg_in_data(chain_data[bank]),
      .cfg_out_valid(chain_valid[bank + 1]),
      .cfg_out_reply(chain_reply[bank + 1]),
      .cfg_out_tag(chain_tag[bank + 1]),
      .cfg_out_op(chain_op[bank + 1]),
      .cfg_out_addr(chain_addr[bank + 1]),
      .cfg_out_data(chain_data[bank + 1])
    );
  end

  // Chain from the east bank through lanes 3 and 2, the status node, lanes 1 and 0 to the bridge
  assign link_in_valid = {lane_cfg_out_valid[0], lane_cfg_out_valid[1], status_valid, lane_cfg_out_valid[2], lane_cfg_out_valid[3], chain_valid[BANKS]};
  assign link_in_reply = {lane_cfg_out_reply[0], lane_cfg_out_reply[1], status_reply, lane_cfg_out_reply[2], lane_cfg_out_reply[3], chain_reply[BANKS]};
  assign link_in_tag = {lane_cfg_out_tag[0], lane_cfg_out_tag[1], status_tag, lane_cfg_out_tag[2], lane_cfg_out_tag[3], chain_tag[BANKS]};
  assign link_in_op = {lane_cfg_out_op[0], lane_cfg_out_op[1], status_op, lane_cfg_out_op[2], lane_cfg_out_op[3], chain_op[BANKS]};
  assign link_in_addr = {lane_cfg_out_addr[0], lane_cfg_out_addr[1], status_addr, lane_cfg_out_addr[2], lane_cfg_out_addr[3], chain_addr[BANKS]};
  assign link_in_data = {lane_cfg_out_data[0], lane_cfg_out_data[1], status_data, lane_cfg_out_data[2], lane_cfg_out_data[3], chain_data[BANKS]};

  // Decode ahead of each register whether the next lane owns the request
  for (genvar link = 0; link < LANES + 2; link++) begin : g_link
    localparam int NEXT_LANE = (link == 0) ? 3 : (link == 1) ? 2 : (link == 3) ? 1 : (link == 4) ? 0 : -1;

    if (NEXT_LANE >= 0) begin : g_to_lane
      assign link_in_sel[link] = (link_in_addr[link][16:14] == REGION_KEY || link_in_addr[link][16:14] == REGION_NODE) && (link_in_addr[link][13:12] == 2'(NEXT_LANE));
    end
    else begin : g_to_node
      assign link_in_sel[link] = 1'b0;
    end

    cls_chain_stage u_link (
      .clk(clk),
      .rst_n(chain_rst_n[link]),
      .in_valid(link_in_valid[link]),
      .in_sel(link_in_sel[link]),
      .in_reply(link_in_reply[link]),
      .in_tag(link_in_tag[link]),
      .in_op(link_in_op[link]),
      .in_addr(link_in_addr[link]),
      .in_data(link_in_data[link]),
      .out_valid(link_valid[link]),
      .out_sel(link_sel[link]),
      .out_reply(link_reply[link]),
      .out_tag(link_tag[link]),
      .out_op(link_op[link]),
      .out_addr(link_addr[link]),
      .out_data(link_data[link])
    );
  end

  // Feed each lane from the register ahead of it
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_link
    localparam int LINK = (lane == 3) ? 0 : (lane == 2) ? 1 : (lane == 1) ? 3 : 4;

    assign lane_cfg_in_valid[lane] = link_valid[LINK];
    assign lane_cfg_in_sel[lane] = link_sel[LINK];
    assign lane_cfg_in_reply[lane] = link_reply[LINK];
    assign lane_cfg_in_tag[lane] = link_tag[LINK];
    assign lane_cfg_in_op[lane] = link_op[LINK];
    assign lane_cfg_in_addr[lane] = link_addr[LINK];
    assign lane_cfg_in_data[lane] = link_data[LINK];
  end

  // Status node between lanes 2 and 1
  cls_status_node u_status (
    .clk(clk),
    .rst_n(status_rst_n),
    .init_done(init_done),
    .cfg_in_valid(link_valid[2]),
    .cfg_in_reply(link_reply[2]),
    .cfg_in_tag(link_tag[2]),
    .cfg_in_op(link_op[2]),
    .cfg_in_addr(link_addr[2]),
    .cfg_in_data(link_data[2]),
    .cfg_out_valid(status_valid),
    .cfg_out_reply(status_reply),
    .cfg_out_tag(status_tag),
    .cfg_out_op(status_op),
    .cfg_out_addr(status_addr),
    .cfg_out_data(status_data)
  );

  // Ring reset
  cls_sync u_ring_reset_sync (
    .clk(ring_clk),
    .d(ring_rst_n),
    .q(ring_reset_n)
  );

  // Ring stop
  cls_ring_stop #(
    .STOP_ID(STOP_ID)
  ) u_stop (
    .ring_clk(ring_clk),
    .rst_n(ring_reset_n),
    .init_done(init_done),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .bridge_valid(stop_valid),
    .bridge_ready(stop_ready),
    .bridge_op(stop_op),
    .bridge_addr(stop_addr),
    .bridge_data(stop_data),
    .bridge_in_reset(ring_side_reset),
    .bridge_done(ring_done),
    .bridge_status(ring_status),
    .bridge_read_data(ring_data)
  );

  // Bridge between the ring and the chain
  cls_bridge_ring u_bridge_ring (
    .ring_clk(ring_clk),
    .rst_n(ring_reset_n),
    .core_rst_n(bridge_rst_n),
    .core_reset(core_side_reset),
    .ack(core_ack),
    .core_status(core_status),
    .core_data(core_data),
    .request_valid(stop_valid),
    .request_ready(stop_ready),
    .request_op(stop_op),
    .request_addr(stop_addr),
    .request_data(stop_data),
    .in_reset(ring_side_reset),
    .done(ring_done),
    .reply_status(ring_status),
    .reply_data(ring_data),
    .req(ring_req),
    .held_op(held_op),
    .held_addr(held_addr),
    .held_data(held_data)
  );

  cls_bridge_core u_bridge_core (
    .clk(clk),
    .rst_n(bridge_rst_n),
    .init_done(init_done),
    .ring_rst_n(ring_reset_n),
    .req(ring_req),
    .held_op(held_op),
    .held_addr(held_addr),
    .held_data(held_data),
    .side_reset(core_side_reset),
    .ack(core_ack),
    .reply_status(core_status),
    .reply_data(core_data),
    .cfg_out_valid(chain_valid[0]),
    .cfg_out_reply(chain_reply[0]),
    .cfg_out_tag(chain_tag[0]),
    .cfg_out_op(chain_op[0]),
    .cfg_out_addr(chain_addr[0]),
    .cfg_out_data(chain_data[0]),
    .cfg_in_valid(link_valid[LANES+1]),
    .cfg_in_reply(link_reply[LANES+1]),
    .cfg_in_tag(link_tag[LANES+1]),
    .cfg_in_op(link_op[LANES+1]),
    .cfg_in_data(link_data[LANES+1])
  );

endmodule
