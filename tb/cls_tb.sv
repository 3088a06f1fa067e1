// Classifier top-level testbench

`timescale 1ns/1ps

module cls_tb;

  import cls_pkg::*;
  import cls_tb_pkg::*;
  import cls_tb_model_pkg::*;

  // Checking allowances
  // The interface gives no cycle count for a reset to reach the ports, so the
  // bench lets a synchronizer and the reset pipeline act before it checks them.
  localparam int CORE_RESET_GRACE = 8;
  localparam int RING_RESET_GRACE = 4;
  localparam real SYNC_MARGIN_NS = 24.0;
  localparam int OUTSTANDING_LIMIT = 32;
  localparam real RING_PERIOD_NS = 4.0;
  localparam real RING_OFFSET_NS = 1.3;
  localparam int CASE_DEPTH = 4096;

  // Run options
  string test_name;
  int revision;
  real period_ns;
  int seed;
  int max_errors;
  real watchdog_us;
  real reset_min_ns;

  // Clocks and resets
  logic clk;
  logic ring_clk;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // Lane ports
  logic hdr_valid [LANES];
  logic hdr_ready [LANES];
  logic [31:0] hdr_src_ip [LANES];
  logic [31:0] hdr_dst_ip [LANES];
  logic [15:0] hdr_src_port [LANES];
  logic [15:0] hdr_dst_port [LANES];
  logic [15:0] hdr_vlan [LANES];
  logic [15:0] hdr_ethertype [LANES];
  logic [15:0] hdr_proto_dscp [LANES];
  logic [15:0] hdr_inport_tcp [LANES];
  logic [7:0] hdr_flags [LANES];
  logic [13:0] hdr_len [LANES];
  logic res_valid [LANES];
  logic res_ready [LANES];
  logic res_hit [LANES];
  logic [47:0] res_ports [LANES];
  logic [63:0] res_class [LANES];
  logic [7:0] res_flags [LANES];

  // Ring ports
  logic ring_in_valid;
  logic ring_in_ready;
  logic [63:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_ready;
  logic [63:0] ring_out_data;
  logic [8:0] scan_out;

  cls_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .hdr0_valid     (hdr_valid[0]),
    .hdr0_ready     (hdr_ready[0]),
    .hdr0_src_ip    (hdr_src_ip[0]),
    .hdr0_dst_ip    (hdr_dst_ip[0]),
    .hdr0_src_port  (hdr_src_port[0]),
    .hdr0_dst_port  (hdr_dst_port[0]),
    .hdr0_vlan      (hdr_vlan[0]),
    .hdr0_ethertype (hdr_ethertype[0]),
    .hdr0_proto_dscp(hdr_proto_dscp[0]),
    .hdr0_inport_tcp(hdr_inport_tcp[0]),
    .hdr0_flags     (hdr_flags[0]),
    .hdr0_len       (hdr_len[0]),
    .res0_valid     (res_valid[0]),
    .res0_ready     (res_ready[0]),
    .res0_hit       (res_hit[0]),
    .res0_ports     (res_ports[0]),
    .res0_class     (res_class[0]),
    .res0_flags     (res_flags[0]),
    .hdr1_valid     (hdr_valid[1]),
    .hdr1_ready     (hdr_ready[1]),
    .hdr1_src_ip    (hdr_src_ip[1]),
    .hdr1_dst_ip    (hdr_dst_ip[1]),
    .hdr1_src_port  (hdr_src_port[1]),
    .hdr1_dst_port  (hdr_dst_port[1]),
    .hdr1_vlan      (hdr_vlan[1]),
    .hdr1_ethertype (hdr_ethertype[1]),
    .hdr1_proto_dscp(hdr_proto_dscp[1]),
    .hdr1_inport_tcp(hdr_inport_tcp[1]),
    .hdr1_flags     (hdr_flags[1]),
    .hdr1_len       (hdr_len[1]),
    .res1_valid     (res_valid[1]),
    .res1_ready     (res_ready[1]),
    .res1_hit       (res_hit[1]),
    .res1_ports     (res_ports[1]),
    .res1_class     (res_class[1]),
    .res1_flags     (res_flags[1]),
    .hdr2_valid     (hdr_valid[2]),
    .hdr2_ready     (hdr_ready[2]),
    .hdr2_src_ip    (hdr_src_ip[2]),
    .hdr2_dst_ip    (hdr_dst_ip[2]),
    .hdr2_src_port  (hdr_src_port[2]),
    .hdr2_dst_port  (hdr_dst_port[2]),
    .hdr2_vlan      (hdr_vlan[2]),
    .hdr2_ethertype (hdr_ethertype[2]),
    .hdr2_proto_dscp(hdr_proto_dscp[2]),
    .hdr2_inport_tcp(hdr_inport_tcp[2]),
    .hdr2_flags     (hdr_flags[2]),
    .hdr2_len       (hdr_len[2]),
    .res2_valid     (res_valid[2]),
    .res2_ready     (res_ready[2]),
    .res2_hit       (res_hit[2]),
    .res2_ports     (res_ports[2]),
    .res2_class     (res_class[2]),
    .res2_flags     (res_flags[2]),
    .hdr3_valid     (hdr_valid[3]),
    .hdr3_ready     (hdr_ready[3]),
    .hdr3_src_ip    (hdr_src_ip[3]),
    .hdr3_dst_ip    (hdr_dst_ip[3]),
    .hdr3_src_port  (hdr_src_port[3]),
    .hdr3_dst_port  (hdr_dst_port[3]),
    .hdr3_vlan      (hdr_vlan[3]),
    .hdr3_ethertype (hdr_ethertype[3]),
    .hdr3_proto_dscp(hdr_proto_dscp[3]),
    .hdr3_inport_tcp(hdr_inport_tcp[3]),
    .hdr3_flags     (hdr_flags[3]),
    .hdr3_len       (hdr_len[3]),
    .res3_valid     (res_valid[3]),
    .res3_ready     (res_ready[3]),
    .res3_hit       (res_hit[3]),
    .res3_ports     (res_ports[3]),
    .res3_class     (res_class[3]),
    .res3_flags     (res_flags[3]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (9'h0),
    .scan_out       (scan_out)
  );

  // Reporting

  int error_count;
  cls_tb_model model;

  function automatic string stamp();
    return $sformatf("[%10.3f ns]", $realtime);
  endfunction

  function automatic void note(string message);
    $display("%s %s: %s", stamp(), test_name, message);
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("%s ERROR %s: %s", stamp(), test_name, message);
    if (error_count >= max_errors) begin
      $display("BENCH FAIL");
      $error("%s: %0d mismatches", test_name, error_count);
      $finish;
    end
  endfunction

  // Clocks

  longint core_cycle;
  longint ring_cycle;

  initial begin : core_clock
    real period;
    int high_ps;
    int low_ps;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 0.709;
    end
    high_ps = int'(period * 1000.0) / 2;
    low_ps = int'(period * 1000.0) - high_ps;
    forever begin
      #(low_ps * 1ps);
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // The ring clock starts off the core grid and never shares its period
  initial begin : ring_clock
    ring_clk = 1'b0;
    #(RING_OFFSET_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // Count rising edges seen while each reset is low
  int core_low_edges = 0;
  int ring_low_edges = 0;

  // Core ports are unknown from power-up until the first core reset takes hold
  bit core_ports_known = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_edges <= core_low_edges + 1;
    end else begin
      core_low_edges <= 0;
    end
    if (!rst_n && core_low_edges + 1 >= CORE_RESET_GRACE) begin
      core_ports_known <= 1'b1;
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_low_edges <= ring_low_edges + 1;
    end else begin
      ring_low_edges <= 0;
    end
  end

  // Lane state

  pending_t header_queue [LANES][$];
  lookup_t inflight [LANES][$];
  pending_t header_current [LANES];
  bit header_presenting [LANES];
  int valid_percent [LANES];
  int ready_percent [LANES];
  bit ready_hold [LANES];
  bit ready_before [LANES];
  bit result_held [LANES];
  result_t held_result [LANES];
  longint accepted_count [LANES];
  longint delivered_count [LANES];
  int last_latency [LANES];
  int max_latency;
  bit check_latency;
  bit lane_up [LANES];
  bit core_ready;
  bit core_in_reset;
  bit core_waiting_init;
  int cycles_since_rise;

  // Core reset history for the NOT_READY rule
  real core_fall_time [$];
  real core_ready_time [$];
  int core_epoch;

  // STATUS replies wait here until every miss up to their last flit is known
  int status_replies [$];
  longint status_judged;
  longint status_missed;

  function automatic result_t seen_result(int lane);
    result_t result;
    result.hit = res_hit[lane];
    result.ports = res_ports[lane];
    result.key = res_class[lane];
    result.flags = res_flags[lane];
    return result;
  endfunction

  // Core and ring edges that follow the loops' sampling points
  real core_low_ns;

  function automatic real core_edge_now();
    return $realtime - 0.001 + core_low_ns;
  endfunction

  function automatic real ring_edge_now();
    return $realtime - 0.001 + RING_PERIOD_NS / 2.0;
  endfunction

  // Case files of revision 0 keep their plain names
  function automatic string case_file(string stem);
    return (revision == 0) ? $sformatf("tests/cases/%s.hex", stem) : $sformatf("tests/cases/%s_rev%0d.hex", stem, revision);
  endfunction

  // Leave DOUBLE_MISS out of plain comparisons, since it has a judge of its own
  function automatic logic [63:0] compare_mask(logic [31:0] addr);
    return (revision >= 1 && addr == STATUS_ADDRESS) ? ~STATUS_DOUBLE_MISS : '1;
  endfunction

  // Results of the fragment rule
  longint fragment_results [2];
  longint port_classes_kept;
  longint miss_count;
  real last_miss_edge;

  // Judge one delivered result with the model
  function automatic void judge_result(int lane, lookup_t lookup, result_t seen);
    string problem;
    if (lookup.header.flags[FRAGMENT_FLAG]) begin
      if (seen.key[31:16] != {ANY_PORT, ANY_PORT}) begin
        port_classes_kept++;
      end
      if (revision >= 1 && seen.key[31:16] !== {ANY_PORT, ANY_PORT}) begin
        fail($sformatf("lane %0d non-first fragment looked up with port classes %02h %02h, revision %0d gives both class %0d",
                       lane, seen.key[23:16], seen.key[31:24], revision, ANY_PORT));
        return;
      end
    end
    fragment_results[lookup.header.flags[FRAGMENT_FLAG]]++;
    problem = model.judge(lane, lookup, seen, core_cycle);
    if (problem != "") begin
      fail(problem);
    end
  endfunction

  function automatic void flush_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      inflight[lane].delete();
      result_held[lane] = 0;
      delivered_count[lane] = accepted_count[lane];
      lane_up[lane] = 0;
    end
  endfunction

  // Core-side driver and monitor

  function automatic void drive_lane(int lane);
    header_t header;
    if (!header_presenting[lane] && header_queue[lane].size() > 0
        && $urandom_range(99) < valid_percent[lane]) begin
      header_current[lane] = header_queue[lane].pop_front();
      header_presenting[lane] = 1;
    end
    if (header_presenting[lane]) begin
      header = header_current[lane].header;
    end else begin
      header = model.random_header();
    end
    hdr_valid[lane] = header_presenting[lane];
    hdr_src_ip[lane] = header.value[0];
    hdr_dst_ip[lane] = header.value[1];
    hdr_src_port[lane] = header.value[2][15:0];
    hdr_dst_port[lane] = header.value[3][15:0];
    hdr_vlan[lane] = header.value[4][15:0];
    hdr_ethertype[lane] = header.value[5][15:0];
    hdr_proto_dscp[lane] = header.value[6][15:0];
    hdr_inport_tcp[lane] = header.value[7][15:0];
    hdr_flags[lane] = header.flags;
    hdr_len[lane] = header.len;
    res_ready[lane] = !ready_hold[lane] && ($urandom_range(99) < ready_percent[lane]);
  endfunction

  function automatic void monitor_core_state();
    if (!rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1;
        core_ready = 0;
        core_waiting_init = 0;
        status_settle();
        core_epoch++;
        model.misses_clear();
      end
      if (core_low_edges == CORE_RESET_GRACE) begin
        flush_lanes();
        model.shadow_clear();
        model.counters_clear();
      end
    end else if (core_in_reset) begin
      core_in_reset = 0;
      core_waiting_init = 1;
      cycles_since_rise = 0;
      if (core_low_edges < CORE_RESET_GRACE) begin
        flush_lanes();
        model.shadow_clear();
        model.counters_clear();
      end
    end else if (core_waiting_init) begin
      cycles_since_rise++;
    end
  endfunction

  function automatic void monitor_lane(int lane);
    result_t seen;
    lookup_t lookup;
    bit in_reset;
    in_reset = !rst_n && core_low_edges >= CORE_RESET_GRACE;

    // Ready is a register and never follows valid
    if (hdr_ready[lane] !== ready_before[lane]) begin
      fail($sformatf("lane %0d hdr_ready changed with hdr_valid", lane));
    end

    // Ports in reset and after it
    if (in_reset && hdr_ready[lane]) begin
      fail($sformatf("lane %0d hdr_ready high in core reset", lane));
    end
    if (in_reset && res_valid[lane]) begin
      fail($sformatf("lane %0d res_valid high in core reset", lane));
    end
    if (rst_n && core_waiting_init && !lane_up[lane]) begin
      if (hdr_ready[lane]) begin
        lane_up[lane] = 1;
        if (cycles_since_rise > INIT_LIMIT_CYCLES) begin
          fail($sformatf("lane %0d hdr_ready rose %0d cycles after reset", lane, cycles_since_rise));
        end
      end else if (cycles_since_rise == INIT_LIMIT_CYCLES + 1) begin
        fail($sformatf("lane %0d hdr_ready still low %0d cycles after reset", lane, INIT_LIMIT_CYCLES));
      end
    end

    // Result link
    seen = seen_result(lane);
    if (res_valid[lane]) begin
      if (result_held[lane] && rst_n && seen !== held_result[lane]) begin
        fail($sformatf("lane %0d result changed while held: %s, was %s", lane, result_text(seen),
                       result_text(held_result[lane])));
      end
      if (inflight[lane].size() == 0) begin
        if (!in_reset) begin
          fail($sformatf("lane %0d result offered with no header outstanding: %s", lane, result_text(seen)));
        end
      end else if (res_ready[lane]) begin
        lookup = inflight[lane].pop_front();
        delivered_count[lane]++;
        if (rst_n && seen.hit === 1'b0) begin
          miss_count++;
          last_miss_edge = core_edge_now();
          if (revision >= 1) begin
            model.miss_add(last_miss_edge);
          end
        end
        last_latency[lane] = int'(core_cycle - lookup.accept_cycle);
        if (check_latency && last_latency[lane] > max_latency) begin
          max_latency = last_latency[lane];
        end
        judge_result(lane, lookup, seen);
      end
      result_held[lane] = !res_ready[lane];
      held_result[lane] = seen;
    end else begin
      if (result_held[lane] && rst_n) begin
        fail($sformatf("lane %0d res_valid fell before the transfer", lane));
      end
      result_held[lane] = 0;
    end

    // Header link
    if (hdr_valid[lane] && hdr_ready[lane]) begin
      lookup.header = header_current[lane].header;
      lookup.accept_cycle = core_cycle;
      lookup.version_low = model.version_done;
      lookup.has_file = header_current[lane].has_file;
      lookup.file_result = header_current[lane].file_result;
      inflight[lane].push_back(lookup);
      accepted_count[lane]++;
      header_presenting[lane] = 0;
    end
    if (accepted_count[lane] - delivered_count[lane] > OUTSTANDING_LIMIT) begin
      fail($sformatf("lane %0d holds %0d headers without results", lane,
                     accepted_count[lane] - delivered_count[lane]));
    end
  endfunction

  initial begin : core_loop
    forever begin
      @(negedge clk);
      core_cycle++;
      for (int lane = 0; lane < LANES; lane++) begin
        ready_before[lane] = hdr_ready[lane];
        drive_lane(lane);
      end
      #(1ps);
      if (core_ports_known) begin
        monitor_core_state();
        for (int lane = 0; lane < LANES; lane++) begin
          monitor_lane(lane);
        end
        status_settle();
      end
      if (core_waiting_init && lane_up[0] && lane_up[1] && lane_up[2] && lane_up[3]) begin
        core_waiting_init = 0;
        core_ready = 1;
        if (core_ready_time.size() > 0) begin
          core_ready_time[core_ready_time.size() - 1] = $realtime;
        end
      end
    end
  end

  // Traffic

  logic [63:0] key_pool [$];
  bit traffic_on [LANES];
  int rule_percent;
  int focus_percent;
  logic [63:0] focus_key;
  int focus_code;

  function automatic pending_t traffic_header(int lane);
    pending_t entry;
    int draw;
    draw = $urandom_range(99);
    entry.has_file = 0;
    if (draw < focus_percent) begin
      entry.header = model.header_for_key(lane, focus_key);
    end else if (draw < focus_percent + rule_percent && key_pool.size() > 0) begin
      entry.header = model.header_for_key(lane, key_pool[$urandom_range(key_pool.size() - 1)]);
    end else begin
      entry.header = model.random_header();
    end
    return entry;
  endfunction

  initial begin : traffic_loop
    forever begin
      @(negedge clk);
      for (int lane = 0; lane < LANES; lane++) begin
        while (traffic_on[lane] && header_queue[lane].size() < 4) begin
          header_queue[lane].push_back(traffic_header(lane));
        end
      end
    end
  end

  function automatic void traffic_start(int percent_valid, int percent_ready);
    for (int lane = 0; lane < LANES; lane++) begin
      traffic_on[lane] = 1;
      valid_percent[lane] = percent_valid;
      ready_percent[lane] = percent_ready;
    end
  endfunction

  function automatic void collect_key_pool();
    key_pool.delete();
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int row = 0; row < ROWS; row++) begin
        if (model.shadow_row[bank][row] != '0) begin
          key_pool.push_back(model.shadow_row[bank][row][63:0]);
        end
      end
    end
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  function automatic bit lanes_idle();
    for (int lane = 0; lane < LANES; lane++) begin
      if (header_queue[lane].size() > 0 || header_presenting[lane] || inflight[lane].size() > 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Stop traffic and wait for every result, then let the counter queues drain
  task automatic lanes_drain(int limit_cycles = 20000);
    int waited;
    for (int lane = 0; lane < LANES; lane++) begin
      traffic_on[lane] = 0;
      ready_hold[lane] = 0;
      ready_percent[lane] = (ready_percent[lane] < 20) ? 100 : ready_percent[lane];
      valid_percent[lane] = (valid_percent[lane] < 20) ? 100 : valid_percent[lane];
    end
    waited = 0;
    while (!lanes_idle()) begin
      @(negedge clk);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("lanes still busy after %0d cycles (outstanding %0d %0d %0d %0d)", limit_cycles,
                       inflight[0].size(), inflight[1].size(), inflight[2].size(), inflight[3].size()));
        return;
      end
    end
    wait_cycles(64);
  endtask

  task automatic wait_core_up(int limit_cycles = 1000);
    int waited;
    waited = 0;
    while (!core_ready) begin
      @(negedge clk);
      waited++;
      if (waited > limit_cycles) begin
        fail("core did not come out of reset");
        return;
      end
    end
  endtask

  // Ring requests and their model

  typedef struct {
    logic [63:0] flit;
    bit header;
    int request;
    bit forward;
  } flit_t;

  request_t requests [int];
  int next_request;
  logic [3:0] next_seq;
  int open_requests;
  flit_t ring_queue [$];
  int post_queue [$];
  logic [127:0] post_forward [$];
  flit_t ring_current;
  bit ring_presenting;
  int outstanding [$];
  logic [127:0] forward_expect [$];
  logic [63:0] forward_header;
  int stop_pending;
  int stop_buffered;
  bit out_have_header;
  logic [63:0] out_header;
  bit out_held;
  logic [63:0] out_held_flit;
  int ring_valid_percent;
  bit trace_ring;
  int ring_ready_percent;
  longint replies_seen;
  longint forwards_seen;
  longint stop_replies;

  // Posting only queues the request; the ring loop models it in order
  function automatic int ring_post(logic [3:0] op, logic [31:0] addr, logic [63:0] data, int expect_kind,
                                   logic [7:0] src = BENCH_STOP);
    request_t request;
    int id;
    id = next_request;
    next_request++;
    request = '{default: '0};
    request.dst = STOP_ID;
    request.src = src;
    request.op = op;
    request.seq = next_seq;
    next_seq++;
    request.addr = addr;
    request.data = data;
    request.expect_kind = expect_kind;
    requests[id] = request;
    open_requests++;
    post_queue.push_back(id);
    return id;
  endfunction

  function automatic void ring_post_forward(logic [63:0] header, logic [63:0] data);
    post_queue.push_back(-1);
    post_forward.push_back({header, data});
  endfunction

  // Model every posted request and turn it into flits, in posting order
  function automatic void ring_model_posted();
    request_t request;
    flit_t flit;
    logic [127:0] message;
    int id;
    while (post_queue.size() > 0) begin
      id = post_queue.pop_front();
      if (id < 0) begin
        message = post_forward.pop_front();
        flit.flit = message[127:64];
        flit.header = 1;
        flit.request = -1;
        flit.forward = 1;
        ring_queue.push_back(flit);
        flit.flit = message[63:0];
        flit.header = 0;
        ring_queue.push_back(flit);
        continue;
      end
      request = requests[id];
      if (request.expect_kind == EXP_MODEL) begin
        model.request_model(request);
        requests[id].exp_status = request.exp_status;
        requests[id].exp_data = request.exp_data;
        requests[id].version = request.version;
        requests[id].is_counter = request.is_counter;
        requests[id].code = request.code;
      end
      flit.flit = ring_header(STOP_ID, request.src, request.op, request.seq, 8'h00, request.addr);
      flit.header = 1;
      flit.request = id;
      flit.forward = 0;
      ring_queue.push_back(flit);
      flit.flit = request.data;
      flit.header = 0;
      ring_queue.push_back(flit);
    end
  endfunction

  task automatic ring_wait(int id, output logic [7:0] status, output logic [63:0] data);
    real deadline;
    deadline = $realtime + 20000.0;
    while (!requests[id].done) begin
      @(negedge ring_clk);
      if ($realtime > deadline) begin
        fail($sformatf("no reply to request %0d (address %08h)", id, requests[id].addr));
        break;
      end
    end
    status = requests[id].status;
    data = requests[id].reply_data;
  endtask

  task automatic ring_do(logic [3:0] op, logic [31:0] addr, logic [63:0] data, int expect_kind,
                         output logic [7:0] status, output logic [63:0] reply);
    int id;
    id = ring_post(op, addr, data, expect_kind);
    ring_wait(id, status, reply);
  endtask

  task automatic ring_drain(real limit_ns = 0.0);
    real deadline;
    if (limit_ns == 0.0) begin
      limit_ns = 20000.0 + 400.0 * real'(open_requests);
    end
    deadline = $realtime + limit_ns;
    while (open_requests > 0 || post_queue.size() > 0 || ring_queue.size() > 0 || ring_presenting) begin
      @(negedge ring_clk);
      if ($realtime > deadline) begin
        fail($sformatf("ring still busy: %0d requests open, %0d flits queued", open_requests, ring_queue.size()));
        return;
      end
    end
  endtask

  // NOT_READY is due when the core was in reset or initializing as the request arrived
  function automatic bit core_down_at(real when);
    for (int i = 0; i < core_fall_time.size(); i++) begin
      if (when >= core_fall_time[i] + SYNC_MARGIN_NS && when < core_ready_time[i]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit core_edge_near(real when, real reply_time);
    for (int i = 0; i < core_fall_time.size(); i++) begin
      if (when >= core_fall_time[i] && when < core_fall_time[i] + SYNC_MARGIN_NS) begin
        return 1;
      end
      if (when < core_fall_time[i] && core_fall_time[i] <= reply_time) begin
        return 1;
      end
      if (when >= core_ready_time[i] && when < core_ready_time[i] + SYNC_MARGIN_NS) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void judge_counter(int id, logic [63:0] data);
    longint low_packets;
    longint low_bytes;
    longint high_packets;
    longint high_bytes;
    longint packets;
    longint bytes;
    int code;
    int codes [$];
    code = requests[id].code;
    low_packets = model.sure_packets[code];
    low_bytes = model.sure_bytes[code];
    for (int i = model.count_log.size() - 1; i >= 0; i--) begin
      if (model.count_log[i].cycle < requests[id].accept_cycle - COUNTER_LAG) begin
        break;
      end
      if (model.count_log[i].code == code) begin
        low_packets -= 1;
        low_bytes -= model.count_log[i].len;
      end
    end
    high_packets = model.maybe_packets[code];
    high_bytes = model.maybe_bytes[code];
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (inflight[lane][i]) begin
        codes.delete();
        model.lookup_codes(lane, inflight[lane][i], codes);
        foreach (codes[j]) begin
          if (codes[j] == code) begin
            high_packets += 1;
            high_bytes += inflight[lane][i].header.len;
          end
        end
      end
    end
    packets = model.cleared_packets[code] + longint'(data[25:0]);
    bytes = model.cleared_bytes[code] + longint'(data[63:26]);
    if (packets < low_packets || packets > high_packets || bytes < low_bytes || bytes > high_bytes) begin
      fail($sformatf("counter bank %0d row %0d reads %0d packets %0d bytes (after %0d, %0d cleared), expected %0d..%0d packets %0d..%0d bytes",
                     code / ROWS, code % ROWS, data[25:0], data[63:26], model.cleared_packets[code], model.cleared_bytes[code],
                     low_packets, high_packets, low_bytes, high_bytes));
    end
    if (packets < model.seen_packets[code] || bytes < model.seen_bytes[code]) begin
      fail($sformatf("counter bank %0d row %0d went back to %0d packets from %0d", code / ROWS, code % ROWS,
                     packets, model.seen_packets[code]));
    end
    model.seen_packets[code] = packets;
    model.seen_bytes[code] = bytes;
    if (requests[id].op == OP_READ_CLEAR) begin
      model.cleared_packets[code] = packets;
      model.cleared_bytes[code] = bytes;
    end
  endfunction

  function automatic void judge_reply(logic [63:0] header, logic [63:0] data);
    int id;
    int kind;
    logic [7:0] status;
    if (outstanding.size() == 0) begin
      fail($sformatf("reply %016h %016h with no request outstanding", header, data));
      return;
    end
    id = outstanding.pop_front();
    status = header[39:32];
    replies_seen++;
    if (header[63:56] !== requests[id].src || header[47:44] !== requests[id].op + 4'd8
        || header[43:40] !== requests[id].seq || header[31:0] !== requests[id].addr) begin
      fail($sformatf("reply header %016h does not answer request op %0d seq %0d address %08h from stop %02h",
                     header, requests[id].op, requests[id].seq, requests[id].addr, requests[id].src));
    end
    if (!((requests[id].op == OP_READ || requests[id].op == OP_READ_CLEAR) && status == ST_OK) && data !== '0) begin
      fail($sformatf("reply to address %08h with status %0d carries data %016h", requests[id].addr, status, data));
    end
    if (status > ST_BAD_SEQUENCE) begin
      fail($sformatf("reply to address %08h has status %0d", requests[id].addr, status));
    end

    // Check the address and reset rules before the model
    // Expect BAD_ADDRESS for a request that the register map refuses even
    // while the core is down, because the stop decodes the map ahead of the
    // NOT_READY check.
    if (!model.register_good(requests[id].op, requests[id].addr)) begin
      if (status !== ST_BAD_ADDRESS) begin
        fail($sformatf("reply %016h: status %0d to op %0d address %08h, which the register map refuses, expected BAD_ADDRESS%s",
                       header, status, requests[id].op, requests[id].addr,
                       core_down_at(requests[id].accept_time)
                       ? " ahead of NOT_READY (taken while the core was in reset or initializing)" : ""));
      end
    end else if (status == ST_BAD_ADDRESS) begin
      fail($sformatf("reply %016h: BAD_ADDRESS to op %0d address %08h, which the register map takes", header,
                     requests[id].op, requests[id].addr));
    end else if (status == ST_NOT_READY) begin
      if (!core_down_at(requests[id].accept_time) && !core_edge_near(requests[id].accept_time, $realtime)) begin
        fail($sformatf("NOT_READY to address %08h while the core was up", requests[id].addr));
      end
    end else if (core_down_at(requests[id].accept_time)) begin
      fail($sformatf("status %0d to address %08h taken while the core was in reset or initializing",
                     status, requests[id].addr));
    end

    kind = requests[id].expect_kind;
    case (kind)
      EXP_MODEL: begin
        if (status !== requests[id].exp_status) begin
          fail($sformatf("request op %0d address %08h: status %0d, expected %0d", requests[id].op,
                         requests[id].addr, status, requests[id].exp_status));
        end else if (status == ST_OK && requests[id].is_counter) begin
          judge_counter(id, data);
        end else if (status == ST_OK && requests[id].op != OP_WRITE
                     && (data & compare_mask(requests[id].addr)) !== (requests[id].exp_data & compare_mask(requests[id].addr))) begin
          fail($sformatf("read of address %08h gives %016h, expected %016h", requests[id].addr, data,
                         requests[id].exp_data));
        end
        if (status == ST_OK && requests[id].version > model.version_done) begin
          model.version_done = requests[id].version;
        end
      end
      EXP_NOT_READY: begin
        if (status !== ST_NOT_READY) begin
          fail($sformatf("request to address %08h: status %0d, expected NOT_READY", requests[id].addr, status));
        end
      end
      default: begin
      end
    endcase
    if (requests[id].check_value && status == ST_OK
        && (data & compare_mask(requests[id].addr)) !== (requests[id].value & compare_mask(requests[id].addr))) begin
      fail($sformatf("read of address %08h gives %016h, reference model gives %016h", requests[id].addr, data,
                     requests[id].value));
    end
    requests[id].done = 1;
    requests[id].status = status;
    requests[id].reply_header = header;
    requests[id].reply_data = data;
    requests[id].reply_time = $realtime;
    open_requests--;
    if (revision >= 1 && requests[id].addr == STATUS_ADDRESS && status == ST_OK
        && (requests[id].op == OP_READ || requests[id].op == OP_READ_CLEAR)) begin
      status_replies.push_back(id);
    end
  endfunction

  // Judge DOUBLE_MISS in the STATUS replies whose last flit has left by this
  // core edge. A core reset since the header flit leaves the reply unjudged.
  function automatic void status_settle();
    int id;
    string problem;
    real reply_edge;
    while (status_replies.size() > 0) begin
      id = status_replies[0];
      reply_edge = requests[id].reply_time - 0.001 + RING_PERIOD_NS / 2.0;
      if (reply_edge > core_edge_now()) begin
        break;
      end
      void'(status_replies.pop_front());
      if (requests[id].core_epoch != core_epoch) begin
        continue;
      end
      problem = model.double_miss_judge(requests[id].op == OP_READ_CLEAR, requests[id].header_edge, reply_edge,
                                        requests[id].reply_data[1]);
      status_judged++;
      status_missed += longint'(requests[id].reply_data[1] === 1'b1);
      if (problem != "") begin
        fail($sformatf("%s of STATUS (header flit at %0.3f ns, reply out at %0.3f ns): %s",
                       (requests[id].op == OP_READ_CLEAR) ? "READ_CLEAR" : "READ", requests[id].header_edge,
                       reply_edge, problem));
      end
    end
  endfunction

  function automatic void judge_out_message(logic [63:0] header, logic [63:0] data);
    logic [127:0] expected;
    if (header[55:48] == STOP_ID) begin
      stop_replies++;
      judge_reply(header, data);
      if (stop_pending > 0) begin
        stop_pending--;
      end
      stop_buffered = 0;
      return;
    end
    forwards_seen++;
    if (forward_expect.size() == 0) begin
      fail($sformatf("message %016h %016h on ring_out was never sent", header, data));
      return;
    end
    expected = forward_expect.pop_front();
    if ({header, data} !== expected) begin
      fail($sformatf("forwarded message %016h %016h, expected %016h %016h", header, data, expected[127:64],
                     expected[63:0]));
    end
  endfunction

  function automatic void ring_accept(flit_t flit);
    // Count what the stop takes from a second request on, while the first is in progress
    if (stop_buffered > 0 || (stop_pending > 0 && flit.header && !flit.forward)) begin
      stop_buffered++;
      if (stop_buffered > 2) begin
        fail($sformatf("stop took %0d flits from a second request on before the first reply started to leave", stop_buffered));
      end
    end
    if (flit.forward) begin
      if (flit.header) begin
        forward_header = flit.flit;
      end else begin
        forward_expect.push_back({forward_header, flit.flit});
      end
      return;
    end
    if (flit.header) begin
      outstanding.push_back(flit.request);
      requests[flit.request].header_edge = ring_edge_now();
      requests[flit.request].core_epoch = core_epoch;
      return;
    end
    requests[flit.request].accepted = 1;
    requests[flit.request].accept_time = $realtime;
    requests[flit.request].accept_cycle = core_cycle;
    if (requests[flit.request].version > model.version_accepted) begin
      model.version_accepted = requests[flit.request].version;
    end
    stop_pending++;
  endfunction

  // A READ_CLEAR of STATUS dropped by a ring reset may still clear the bit
  // in the core. The interface gives no time limit for that, so the bench
  // allows a hundred ring cycles.
  localparam real DROPPED_CLEAR_NS = 100.0 * RING_PERIOD_NS;

  // Everything the ring held is gone after a ring reset
  function automatic void ring_forget();
    while (outstanding.size() > 0) begin
      int id;
      id = outstanding.pop_front();
      requests[id].done = 1;
      requests[id].status = ST_DROPPED;
      open_requests--;
      if (revision >= 1 && requests[id].op == OP_READ_CLEAR && requests[id].addr == STATUS_ADDRESS) begin
        model.misses_unsure($realtime + DROPPED_CLEAR_NS);
      end
    end
    foreach (ring_queue[i]) begin
      if (ring_queue[i].header && !ring_queue[i].forward) begin
        requests[ring_queue[i].request].done = 1;
        requests[ring_queue[i].request].status = ST_DROPPED;
        open_requests--;
      end
    end
    foreach (post_queue[i]) begin
      if (post_queue[i] >= 0) begin
        requests[post_queue[i]].done = 1;
        requests[post_queue[i]].status = ST_DROPPED;
        open_requests--;
      end
    end
    post_queue.delete();
    post_forward.delete();
    ring_queue.delete();
    ring_presenting = 0;
    forward_expect.delete();
    stop_pending = 0;
    stop_buffered = 0;
    out_have_header = 0;
    out_held = 0;
  endfunction

  initial begin : ring_loop
    bit in_reset;
    forever begin
      @(negedge ring_clk);
      ring_cycle++;
      in_reset = !ring_rst_n;
      ring_model_posted();

      // Drive
      if (in_reset) begin
        ring_in_valid = 1'b1;
        ring_in_data = ring_header(8'h33, 8'h44, OP_READ, 4'h0, 8'h00, 32'h0);
      end else begin
        if (!ring_presenting && ring_queue.size() > 0 && $urandom_range(99) < ring_valid_percent) begin
          ring_current = ring_queue.pop_front();
          ring_presenting = 1;
        end
        ring_in_valid = ring_presenting;
        ring_in_data = ring_presenting ? ring_current.flit : {$urandom(), $urandom()};
      end
      ring_out_ready = ($urandom_range(99) < ring_ready_percent);
      #(1ps);

      // Ports in reset
      if (in_reset && ring_low_edges >= RING_RESET_GRACE) begin
        if (ring_in_ready) begin
          fail("ring_in_ready high in ring reset");
        end
        if (ring_out_valid) begin
          fail("ring_out_valid high in ring reset");
        end
      end

      // Incoming flit
      if (trace_ring && ring_in_valid && ring_in_ready) begin
        note($sformatf("ring_in  %016h", ring_in_data));
      end
      if (trace_ring && ring_out_valid && ring_out_ready) begin
        note($sformatf("ring_out %016h", ring_out_data));
      end
      // Outgoing flit
      if (ring_out_valid) begin
        if (out_held && !in_reset && ring_out_data !== out_held_flit) begin
          fail($sformatf("ring_out_data changed while held: %016h, was %016h", ring_out_data, out_held_flit));
        end
        if (ring_out_ready && !in_reset) begin
          if (!out_have_header) begin
            out_header = ring_out_data;
            out_have_header = 1;
            // A reply that starts to leave frees the stop for the next request
            if (ring_out_data[55:48] == STOP_ID) begin
              stop_buffered = 0;
            end
          end else begin
            out_have_header = 0;
            judge_out_message(out_header, ring_out_data);
          end
        end
        out_held = !ring_out_ready;
        out_held_flit = ring_out_data;
      end else begin
        if (out_held && !in_reset) begin
          fail("ring_out_valid fell before the transfer");
        end
        out_held = 0;
      end

      // Incoming flit, after the outgoing one, since a reply that leaves at this edge frees the stop
      if (!in_reset && ring_in_valid && ring_in_ready) begin
        ring_accept(ring_current);
        ring_presenting = 0;
      end
    end
  end

  // Resets

  // Assert the core reset at an arbitrary point between clock edges
  task automatic core_reset_pulse(real length_ns);
    #($urandom_range(0, 700) * 1ps);
    rst_n = 1'b0;
    core_fall_time.push_back($realtime);
    core_ready_time.push_back(1.0e30);
    #(length_ns);
    rst_n = 1'b1;
  endtask

  // Release the ring reset just before a falling ring edge, so that a request
  // posted on return meets the first rising edge after the reset
  task automatic ring_reset_pulse(real length_ns);
    real rise_at;
    real fall_at;
    @(posedge ring_clk);
    rise_at = $realtime + RING_PERIOD_NS * real'(int'((length_ns + 1.0) / RING_PERIOD_NS) + 1)
              + 0.1 + 0.001 * real'($urandom_range(0, 1700));
    fall_at = rise_at - length_ns;
    #(fall_at - $realtime);
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
    ring_forget();
  endtask

  task automatic both_reset_pulse(real length_ns, real ring_delay_ns);
    fork
      core_reset_pulse(length_ns);
      begin
        #(ring_delay_ns);
        ring_reset_pulse(length_ns);
      end
    join
  endtask

  // Poll STATUS until INIT_DONE reads back
  task automatic wait_status_ready(real limit_ns = 3000.0);
    real deadline;
    logic [7:0] status;
    logic [63:0] data;
    deadline = $realtime + limit_ns;
    forever begin
      ring_do(OP_READ, 32'h0000_0001, '0, EXP_ANY, status, data);
      if (status == ST_OK) begin
        if ((data & compare_mask(STATUS_ADDRESS)) !== STATUS_INIT_DONE) begin
          fail($sformatf("STATUS reads %016h", data));
        end
        return;
      end
      if (status != ST_NOT_READY) begin
        fail($sformatf("STATUS read gives status %0d", status));
        return;
      end
      if ($realtime > deadline) begin
        fail("STATUS never showed INIT_DONE");
        return;
      end
    end
  endtask

  // Case files

  logic [95:0] load_image [CASE_DEPTH];
  logic [191:0] header_image [CASE_DEPTH];
  logic [127:0] result_image [CASE_DEPTH];

  function automatic int read_load(string path);
    for (int i = 0; i < CASE_DEPTH; i++) begin
      load_image[i] = '0;
    end
    $readmemh(path, load_image);
    if (load_image[0] == '0 || load_image[0] >= CASE_DEPTH) begin
      fail($sformatf("case file %s is missing or empty", path));
      return 0;
    end
    return int'(load_image[0]);
  endfunction

  function automatic int read_headers(string header_path, string result_path);
    for (int i = 0; i < CASE_DEPTH; i++) begin
      header_image[i] = '0;
      result_image[i] = '0;
    end
    $readmemh(header_path, header_image);
    $readmemh(result_path, result_image);
    if (header_image[0] == '0 || header_image[0] >= CASE_DEPTH || header_image[0] != 192'(result_image[0])) begin
      fail($sformatf("case files %s and %s are missing or do not match", header_path, result_path));
      return 0;
    end
    return int'(header_image[0]);
  endfunction

  task automatic load_tables(string path);
    int count;
    int id;
    count = read_load(path);
    for (int i = 1; i <= count; i++) begin
      id = ring_post(OP_WRITE, load_image[i][95:64], load_image[i][63:0], EXP_MODEL);
    end
    ring_drain();
    collect_key_pool();
    note($sformatf("%0d table writes from %s, %0d rows", count, path, key_pool.size()));
  endtask

  // The package hash against vectors from the reference model
  task automatic check_hash_vectors();
    int count;
    logic [15:0] hash_a;
    logic [15:0] hash_b;
    count = read_load("tests/cases/hash.hex");
    for (int i = 1; i <= count; i++) begin
      hash_a = key_crc(load_image[i][63:0], HASH_A_POLY);
      hash_b = key_crc(load_image[i][63:0], HASH_B_POLY);
      if (hash_a !== load_image[i][79:64] || hash_b !== load_image[i][95:80]) begin
        fail($sformatf("hash of %016h is %04h %04h, reference model gives %04h %04h", load_image[i][63:0], hash_a,
                       hash_b, load_image[i][79:64], load_image[i][95:80]));
      end
    end
    note($sformatf("%0d hash vectors agree with the reference model", count));
  endtask

  // Read every counter that has been counted into, and a few others
  task automatic read_counters(int extra = 8);
    int id;
    int posted;
    posted = 0;
    for (int code = 0; code < BANKS * ROWS; code++) begin
      if (model.maybe_packets[code] != model.cleared_packets[code] || model.seen_packets[code] != 0) begin
        id = ring_post(OP_READ, counter_address(code / ROWS, code % ROWS), '0, EXP_MODEL);
        posted++;
      end
    end
    for (int i = 0; i < extra; i++) begin
      id = ring_post(OP_READ, counter_address($urandom_range(BANKS - 1), $urandom_range(ROWS - 1)), '0, EXP_MODEL);
    end
    ring_drain();
    note($sformatf("%0d counters read", posted + extra));
  endtask

  task automatic setup_small();
    load_tables("tests/cases/small_load.hex");
  endtask

  // Runs

  // Sustained rate on random keys, all lanes loaded, result links ready
  task automatic test_workload();
    int count;
    int repeats;
    longint window_start;
    longint window_end;
    longint start_count [LANES];
    longint end_count [LANES];
    real slowest;
    real rate;
    pending_t entry;
    int id;
    repeats = 16;
    setup_small();
    check_hash_vectors();
    for (int lane = 0; lane < LANES; lane++) begin
      count = read_headers($sformatf("tests/cases/workload_hdr%0d.hex", lane),
                           case_file($sformatf("workload_res%0d", lane)));
      for (int round = 0; round < repeats; round++) begin
        for (int i = 1; i <= count; i++) begin
          entry.header = unpack_header(header_image[i]);
          entry.has_file = 1;
          entry.file_result = unpack_result(result_image[i]);
          header_queue[lane].push_back(entry);
        end
      end
      valid_percent[lane] = 100;
      ready_percent[lane] = 100;
    end
    note($sformatf("%0d headers queued on each lane", header_queue[0].size()));

    // Measure between the first 128 results of every lane and the end of the supply
    while (delivered_count[0] < 128 || delivered_count[1] < 128 || delivered_count[2] < 128
           || delivered_count[3] < 128) begin
      @(negedge clk);
    end
    window_start = core_cycle;
    for (int lane = 0; lane < LANES; lane++) begin
      start_count[lane] = delivered_count[lane];
    end
    while (header_queue[0].size() > 0 && header_queue[1].size() > 0 && header_queue[2].size() > 0
           && header_queue[3].size() > 0) begin
      @(negedge clk);
      if ((core_cycle - window_start) % 1000 == 0) begin
        note($sformatf("%0d results on lane 0", delivered_count[0]));
      end
    end
    window_end = core_cycle;
    slowest = 1.0e9;
    for (int lane = 0; lane < LANES; lane++) begin
      end_count[lane] = delivered_count[lane];
      rate = real'(end_count[lane] - start_count[lane]) / real'(window_end - window_start);
      note($sformatf("lane %0d: %0d results in %0d cycles, %0.3f a cycle", lane, end_count[lane] - start_count[lane],
                     window_end - window_start, rate));
      if (rate < slowest) begin
        slowest = rate;
      end
    end
    $display("FIGURE lane_mlps %0d", int'($floor(slowest * 1000.0 / period_ns)));
    if (slowest < 0.5) begin
      fail($sformatf("slowest lane completes %0.3f lookups a cycle, below one every two cycles", slowest));
    end
    lanes_drain();

    // Counters against the reference model and the bench's own count
    count = read_load(case_file("workload_ctr"));
    for (int i = 1; i <= count; i++) begin
      id = ring_post(OP_READ, counter_address(int'(load_image[i][75:72]), int'(load_image[i][71:64])), '0, EXP_MODEL);
      requests[id].check_value = 1;
      requests[id].value = load_image[i][63:0];
    end
    ring_drain();
    note($sformatf("%0d counters read", count));
  endtask

  // Rich tables on one lane, one header at a time, for the latency figure
  task automatic test_latency();
    int count;
    int lane;
    pending_t entry;
    int waited;
    int id;
    load_tables("tests/cases/rich_load.hex");
    check_hash_vectors();
    count = read_headers("tests/cases/rich_hdr.hex", case_file("rich_res"));
    check_latency = 1;
    max_latency = 0;
    for (int lane_index = 0; lane_index < LANES; lane_index++) begin
      valid_percent[lane_index] = 100;
      ready_percent[lane_index] = 100;
    end
    for (int i = 1; i <= count; i++) begin
      lane = int'(header_image[i][191:190]);
      entry.header = unpack_header(header_image[i]);
      entry.has_file = 1;
      entry.file_result = unpack_result(result_image[i]);
      wait_cycles(3);
      header_queue[lane].push_back(entry);
      waited = 0;
      while (!lanes_idle()) begin
        @(negedge clk);
        waited++;
        if (waited > 200) begin
          fail($sformatf("no result on lane %0d after 200 cycles", lane));
          break;
        end
      end
      if (last_latency[lane] != LATENCY_CYCLES) begin
        fail($sformatf("lane %0d latency %0d cycles without contention, specified %0d", lane, last_latency[lane],
                       LATENCY_CYCLES));
      end
    end
    check_latency = 0;
    note($sformatf("%0d single lookups, longest latency %0d cycles", count, max_latency));
    $display("FIGURE latency_cycles %0d", max_latency);

    // Read back part of the tables and the counters
    for (int field = 0; field < FIELDS; field++) begin
      id = ring_post(OP_READ, key_address(1, field, 0, 0, field % NODE_KEYS), '0, EXP_MODEL);
      id = ring_post(OP_READ, key_address(1, field, 1, 3, (field + 2) % NODE_KEYS), '0, EXP_MODEL);
      id = ring_post(OP_READ, word_address(1, field, 3 * 8 + 4, field % 4), '0, EXP_MODEL);
    end
    ring_drain();
    read_counters();
  endtask

  // Keys in every node of every field and lane, probed on both sides of each key
  task automatic test_search();
    int count;
    int lane;
    int id;
    pending_t entry;
    load_tables("tests/cases/search_load.hex");
    model.versions_settle();

    // Read back a level-one key of every field, and one key a node on lane 0
    for (lane = 0; lane < LANES; lane++) begin
      for (int field = 0; field < FIELDS; field++) begin
        id = ring_post(OP_READ, key_address(lane, field, 0, 0, (lane + field) % NODE_KEYS), '0, EXP_MODEL);
        for (int node = 0; node < FANOUT && lane == 0; node++) begin
          id = ring_post(OP_READ, key_address(lane, field, 1, node, (node + lane + field) % NODE_KEYS), '0,
                         EXP_MODEL);
        end
      end
    end
    ring_drain();
    note("key registers read back");

    // Probe values from the reference model, all lanes at once
    count = read_headers("tests/cases/search_hdr.hex", case_file("search_res"));
    for (int i = 1; i <= count; i++) begin
      lane = int'(header_image[i][191:190]);
      entry.header = unpack_header(header_image[i]);
      entry.has_file = 1;
      entry.file_result = unpack_result(result_image[i]);
      header_queue[lane].push_back(entry);
    end
    for (lane = 0; lane < LANES; lane++) begin
      valid_percent[lane] = 100;
      ready_percent[lane] = 90;
    end
    lanes_drain();
    note($sformatf("%0d probe headers checked", count));

    // Random values through the same tables
    rule_percent = 0;
    traffic_start(100, 100);
    wait_cycles(600);
    lanes_drain();
  endtask

  // Bursts, gaps and result back pressure
  task automatic test_burst();
    setup_small();
    rule_percent = 60;

    // Random gaps and random ready
    for (int lane = 0; lane < LANES; lane++) begin
      traffic_on[lane] = 1;
      valid_percent[lane] = 50 + 15 * lane;
      ready_percent[lane] = 40 + 20 * lane;
    end
    wait_cycles(1500);
    note($sformatf("random gaps: %0d %0d %0d %0d results", delivered_count[0], delivered_count[1],
                   delivered_count[2], delivered_count[3]));

    // Hold two result links and see the lanes stop taking headers
    for (int lane = 0; lane < LANES; lane++) begin
      valid_percent[lane] = 100;
      ready_percent[lane] = 100;
    end
    ready_hold[0] = 1;
    ready_hold[2] = 1;
    wait_cycles(150);
    for (int lane = 0; lane < LANES; lane += 2) begin
      if (hdr_ready[lane]) begin
        fail($sformatf("lane %0d still takes headers after its result link was held for 150 cycles", lane));
      end
    end
    note($sformatf("held lanes hold %0d and %0d headers", accepted_count[0] - delivered_count[0],
                   accepted_count[2] - delivered_count[2]));
    ready_hold[0] = 0;
    ready_hold[2] = 0;
    wait_cycles(300);

    // Ready toggling every other cycle
    for (int lane = 0; lane < LANES; lane++) begin
      ready_percent[lane] = 50;
    end
    wait_cycles(600);
    lanes_drain();

    // One lane at a time, back to back
    for (int lane = 0; lane < LANES; lane++) begin
      ready_percent[lane] = 100;
      for (int i = 0; i < 48; i++) begin
        header_queue[lane].push_back(traffic_header(lane));
      end
      lanes_drain();
    end
    note($sformatf("bursts done: %0d %0d %0d %0d results", delivered_count[0], delivered_count[1],
                   delivered_count[2], delivered_count[3]));
    read_counters();
  endtask

  // First rule whose other candidate row is empty
  function automatic int movable_rule(output int bank_from, output int row_from, output int bank_to,
                                      output int row_to, input int skip);
    logic [63:0] key;
    logic [15:0] hash_a;
    logic [15:0] hash_b;
    int bank_a;
    int bank_b;
    int row_a;
    int row_b;
    int found;
    found = 0;
    for (int i = 0; i < key_pool.size(); i++) begin
      key = key_pool[i];
      hash_a = key_crc(key, HASH_A_POLY);
      hash_b = key_crc(key, HASH_B_POLY);
      bank_a = 2 * int'(hash_a[2:0]);
      bank_b = 2 * int'(hash_b[2:0]) + 1;
      row_a = int'(hash_a[10:3]);
      row_b = int'(hash_b[10:3]);
      if (model.shadow_row[bank_a][row_a][121] && model.shadow_row[bank_a][row_a][120] && model.shadow_row[bank_a][row_a][63:0] == key
          && model.shadow_row[bank_b][row_b] == '0) begin
        if (found == skip) begin
          bank_from = bank_a;
          row_from = row_a;
          bank_to = bank_b;
          row_to = row_b;
          return i;
        end
        found++;
      end
    end
    return -1;
  endfunction

  task automatic write_row(int bank, int row, logic [127:0] value);
    int id;
    id = ring_post(OP_WRITE, row_address(bank, row, 0), value[63:0], EXP_MODEL);
    id = ring_post(OP_WRITE, row_address(bank, row, 1), value[127:64], EXP_MODEL);
    ring_drain();
  endtask

  // Write one counted rule in each bank, in rows that no other rule uses
  logic [63:0] bank_key [BANKS];
  int bank_counter_row [BANKS];

  task automatic counted_rule_per_bank();
    logic [63:0] key;
    logic [15:0] hash_a;
    logic [15:0] hash_b;
    logic [255:0] word;
    int bank;
    int row;
    int other;
    int other_row;
    int found;
    bit used;
    for (int target = 0; target < BANKS; target++) begin
      found = 0;
      for (int tries = 0; tries < 4000 && !found; tries++) begin
        for (int field = 0; field < FIELDS; field++) begin
          word = model.shadow_word[0][field][ZERO_NODE];
          key[8 * field +: 8] = word[192 + 8 * $urandom_range(FANOUT - 1) +: 8];
        end
        hash_a = key_crc(key, HASH_A_POLY);
        hash_b = key_crc(key, HASH_B_POLY);
        if (target % 2 == 0) begin
          bank = 2 * int'(hash_a[2:0]);
          row = int'(hash_a[10:3]);
          other = 2 * int'(hash_b[2:0]) + 1;
          other_row = int'(hash_b[10:3]);
        end else begin
          bank = 2 * int'(hash_b[2:0]) + 1;
          row = int'(hash_b[10:3]);
          other = 2 * int'(hash_a[2:0]);
          other_row = int'(hash_a[10:3]);
        end
        if (bank == target && model.shadow_row[bank][row] == '0 && model.shadow_row[other][other_row] == '0) begin
          found = 1;
        end
      end
      if (!found) begin
        fail($sformatf("no free key found for bank %0d", target));
        return;
      end

      // A counter row that no rule in the bank counts into
      for (int counter_row = 255; counter_row >= 0; counter_row--) begin
        used = 0;
        for (int r = 0; r < ROWS; r++) begin
          if (model.shadow_row[target][r][121] && int'(model.shadow_row[target][r][119:112]) == counter_row) begin
            used = 1;
          end
        end
        if (!used) begin
          bank_counter_row[target] = counter_row;
          break;
        end
      end
      bank_key[target] = key;
      write_row(target, row, make_row(key, {16'(target), $urandom()}, 8'(bank_counter_row[target]), 1'b1, 1'b1,
                                      6'h0));
    end
  endtask

  // Counter reads and clears against updates of the same row
  task automatic test_counters();
    int rule;
    int bank_from;
    int row_from;
    int bank_to;
    int row_to;
    int id;
    int code;
    logic [127:0] row_value;
    logic [7:0] status;
    logic [63:0] data;
    setup_small();

    // Sweep a header against a ring read or clear of its counter
    rule = movable_rule(bank_from, row_from, bank_to, row_to, 1);
    if (rule < 0) begin
      fail("small tables hold no rule to count");
      return;
    end
    focus_key = key_pool[rule];
    code = bank_from * ROWS + int'(model.shadow_row[bank_from][row_from][119:112]);
    for (int lane = 0; lane < LANES; lane++) begin
      valid_percent[lane] = 100;
      ready_percent[lane] = 100;
    end
    for (int offset = 0; offset < 32; offset++) begin
      id = ring_post((offset % 2 == 0) ? OP_READ_CLEAR : OP_READ, counter_address(code / ROWS, code % ROWS), '0,
                     EXP_MODEL);
      while (!requests[id].accepted) begin
        @(negedge clk);
      end
      wait_cycles(offset);
      for (int i = 0; i < 3; i++) begin
        header_queue[offset % LANES].push_back(traffic_header(0));
        header_queue[offset % LANES].push_back('{header: model.header_for_key(offset % LANES, focus_key), has_file: 0,
                                                  file_result: '0});
      end
      header_queue[(offset + 1) % LANES].push_back('{header: model.header_for_key((offset + 1) % LANES, focus_key),
                                                        has_file: 0, file_result: '0});
      ring_wait(id, status, data);
      lanes_drain();
    end
    id = ring_post(OP_READ, counter_address(code / ROWS, code % ROWS), '0, EXP_MODEL);
    ring_drain();
    note($sformatf("read and clear sweep over 32 offsets, counter bank %0d row %0d holds %0d packets in all",
                   code / ROWS, code % ROWS, model.seen_packets[code]));

    // Reads and clears of every rule's counter under random traffic
    rule_percent = 70;
    focus_percent = 0;
    traffic_start(90, 90);
    for (int i = 0; i < 40; i++) begin
      int bank;
      int row;
      for (int tries = 0; tries < 64; tries++) begin
        bank = $urandom_range(BANKS - 1);
        row = $urandom_range(ROWS - 1);
        if (model.shadow_row[bank][row][121]) begin
          break;
        end
      end
      id = ring_post((i % 3 == 0) ? OP_READ_CLEAR : OP_READ,
                     counter_address(bank, int'(model.shadow_row[bank][row][119:112])), '0, EXP_MODEL);
      ring_wait(id, status, data);
    end
    lanes_drain();
    read_counters();
    note("reads and clears under traffic done");

    // Key valid in both candidates
    for (int i = 0; i < key_pool.size(); i++) begin
      logic [15:0] hash_a;
      logic [15:0] hash_b;
      hash_a = key_crc(key_pool[i], HASH_A_POLY);
      hash_b = key_crc(key_pool[i], HASH_B_POLY);
      if (model.shadow_row[2 * hash_a[2:0]][hash_a[10:3]][121] && model.shadow_row[2 * hash_b[2:0] + 1][hash_b[10:3]][121]
          && model.shadow_row[2 * hash_a[2:0]][hash_a[10:3]][63:0] == key_pool[i]
          && model.shadow_row[2 * hash_b[2:0] + 1][hash_b[10:3]][63:0] == key_pool[i]) begin
        for (int lane = 0; lane < LANES; lane++) begin
          for (int n = 0; n < 6; n++) begin
            header_queue[lane].push_back('{header: model.header_for_key(lane, key_pool[i]), has_file: 0, file_result: '0});
          end
        end
      end
    end
    lanes_drain();
    read_counters();
    note("keys in both candidates counted");

    // A counted rule in every bank, hit in bursts and read back exactly
    counted_rule_per_bank();
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int n = 0; n < 6; n++) begin
          header_queue[lane].push_back('{header: model.header_for_key(lane, bank_key[bank]), has_file: 0,
                                         file_result: '0});
        end
      end
      wait_cycles(12);
    end
    lanes_drain();
    wait_cycles(400);
    for (int bank = 0; bank < BANKS; bank++) begin
      id = ring_post(OP_READ_CLEAR, counter_address(bank, bank_counter_row[bank]), '0, EXP_MODEL);
    end
    ring_drain();
    read_counters(0);
    note("bursts on every bank counted");

    // Move a counted rule to its other candidate under traffic
    rule = movable_rule(bank_from, row_from, bank_to, row_to, 0);
    if (rule < 0) begin
      fail("small tables hold no movable rule");
      return;
    end
    focus_key = key_pool[rule];
    focus_percent = 50;
    rule_percent = 30;
    row_value = model.shadow_row[bank_from][row_from];
    row_value[119:112] = 8'(int'(row_value[119:112]) ^ 8'h5A);
    traffic_start(100, 100);
    wait_cycles(200);
    row_value[120] = 1'b0;
    write_row(bank_to, row_to, row_value);
    write_row(bank_from, row_from, '0);
    row_value[120] = 1'b1;
    write_row(bank_to, row_to, row_value);
    wait_cycles(300);
    focus_percent = 0;
    lanes_drain();
    read_counters();
    note($sformatf("rule moved from bank %0d row %0d to bank %0d row %0d under traffic", bank_from, row_from,
                   bank_to, row_to));
  endtask

  // Table writes while lookups run
  task automatic test_table_writes();
    int lane;
    int field;
    int id;
    logic [255:0] word;
    logic [127:0] row_value;
    int bank;
    int row;
    setup_small();
    rule_percent = 60;
    traffic_start(100, 85);
    wait_cycles(200);
    for (int round = 0; round < 8; round++) begin
      // New level-three word on one field of one lane
      lane = round % LANES;
      field = $urandom_range(FIELDS - 1);
      word = model.shadow_word[lane][field][ZERO_NODE];
      for (int j = 0; j < FANOUT; j++) begin
        word[192 + 8 * j +: 8] = 8'($urandom());
      end
      word[31:0] = word[31:0] ^ 32'h0000_0100;
      for (int part = 0; part < 4; part++) begin
        id = ring_post(OP_WRITE, word_address(lane, field, ZERO_NODE, part), word[64 * part +: 64], EXP_MODEL);
      end
      ring_drain();

      // New ports and a flipped valid bit on rule rows
      for (int n = 0; n < 2; n++) begin
        collect_key_pool();
        for (int tries = 0; tries < 64; tries++) begin
          bank = $urandom_range(BANKS - 1);
          row = $urandom_range(ROWS - 1);
          if (model.shadow_row[bank][row] != '0) begin
            break;
          end
        end
        row_value = model.shadow_row[bank][row];
        row_value[111:64] = {$urandom(), 16'($urandom())};
        if (n == 1) begin
          row_value[121] = !row_value[121];
        end
        write_row(bank, row, row_value);
      end

      // A level-one key that moves part of the field away from the loaded word
      id = ring_post(OP_WRITE, key_address(lane, (field + 1) % FIELDS, 0, 0, 5),
                     (round % 2 == 0) ? 32'hFFFF_F000 : 32'h0, EXP_MODEL);
      ring_drain();
      wait_cycles(100);
      note($sformatf("round %0d of table writes done, %0d results", round, delivered_count[0]));
    end

    // Level-one and level-two keys back to zero
    for (lane = 0; lane < LANES; lane++) begin
      for (field = 0; field < FIELDS; field++) begin
        if (model.shadow_one[lane][field][5] != 0) begin
          id = ring_post(OP_WRITE, key_address(lane, field, 0, 0, 5), '0, EXP_MODEL);
        end
      end
    end
    ring_drain();
    wait_cycles(200);
    lanes_drain();
    read_counters();
  endtask

  // Register map, address errors and staging
  task automatic test_registers();
    int id;
    int lane;
    logic [63:0] value;
    logic [7:0] status;
    logic [63:0] data;

    // Identity and status
    id = ring_post(OP_READ, 32'h0000_0000, '0, EXP_MODEL);
    id = ring_post(OP_READ, 32'h0000_0001, '0, EXP_MODEL);
    id = ring_post(OP_READ_CLEAR, 32'h0000_0001, '0, EXP_MODEL);
    ring_drain();

    // Key registers of every lane and field, with the 16-bit fields' upper half
    for (lane = 0; lane < LANES; lane++) begin
      for (int field = 0; field < FIELDS; field++) begin
        id = ring_post(OP_WRITE, key_address(lane, field, 0, 0, (lane + field) % NODE_KEYS), {$urandom(), $urandom()},
                       EXP_MODEL);
        id = ring_post(OP_WRITE, key_address(lane, field, 1, (lane * 3 + field) % FANOUT, (lane + 2 * field) % NODE_KEYS),
                       {$urandom(), $urandom()}, EXP_MODEL);
      end
    end
    for (lane = 0; lane < LANES; lane++) begin
      for (int field = 0; field < FIELDS; field++) begin
        id = ring_post(OP_READ, key_address(lane, field, 0, 0, (lane + field) % NODE_KEYS), '0, EXP_MODEL);
        id = ring_post(OP_READ, key_address(lane, field, 1, (lane * 3 + field) % FANOUT, (lane + 2 * field) % NODE_KEYS),
                       '0, EXP_MODEL);
        id = ring_post(OP_READ, key_address(lane, field, 0, 0, (lane + field + 1) % NODE_KEYS), '0, EXP_MODEL);
      end
    end
    ring_drain();
    note("key registers written and read");

    // One level-three word a lane, and one row a bank
    for (lane = 0; lane < LANES; lane++) begin
      for (int part = 0; part < 4; part++) begin
        id = ring_post(OP_WRITE, word_address(lane, lane * 2, (lane + 2) * 8 + lane, part), {$urandom(), $urandom()},
                       EXP_MODEL);
      end
      for (int part = 0; part < 4; part++) begin
        id = ring_post(OP_READ, word_address(lane, lane * 2, (lane + 2) * 8 + lane, part), '0, EXP_MODEL);
        id = ring_post(OP_READ, word_address(lane, lane * 2 + 1, (lane + 2) * 8 + lane, part), '0, EXP_MODEL);
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      id = ring_post(OP_WRITE, row_address(bank, bank * 16 + 3, 0), {$urandom(), $urandom()}, EXP_MODEL);
      id = ring_post(OP_WRITE, row_address(bank, bank * 16 + 3, 1), {$urandom(), $urandom()}, EXP_MODEL);
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      id = ring_post(OP_READ, row_address(bank, bank * 16 + 3, 0), '0, EXP_MODEL);
      id = ring_post(OP_READ, row_address(bank, bank * 16 + 3, 1), '0, EXP_MODEL);
      id = ring_post(OP_READ, row_address(bank ^ 1, bank * 16 + 3, 1), '0, EXP_MODEL);
    end
    ring_drain();

    // Stage part 0 on every bank before any part 1, so other banks' parts pass each staged one
    for (int bank = 0; bank < BANKS; bank++) begin
      id = ring_post(OP_WRITE, row_address(bank, 100 + 3 * bank, 0), {$urandom(), $urandom()}, EXP_MODEL);
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      id = ring_post(OP_WRITE, row_address(bank, 100 + 3 * bank, 1), {$urandom(), $urandom()}, EXP_MODEL);
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      id = ring_post(OP_READ, row_address(bank, 100 + 3 * bank, 0), '0, EXP_MODEL);
      id = ring_post(OP_READ, row_address(bank, 100 + 3 * bank, 1), '0, EXP_MODEL);
    end
    ring_drain();

    // Read ID between the two parts of a row write in each bank
    // The read passes every bank with address bit 0 clear and a data flit of
    // its own, which must not replace the staged part 0.
    for (int bank = 0; bank < BANKS; bank++) begin
      id = ring_post(OP_WRITE, row_address(bank, 200 + bank, 0), {$urandom(), $urandom()}, EXP_MODEL);
      id = ring_post(OP_READ, 32'h0000_0000, {$urandom(), $urandom()}, EXP_MODEL);
      id = ring_post(OP_WRITE, row_address(bank, 200 + bank, 1), {$urandom(), $urandom()}, EXP_MODEL);
      id = ring_post(OP_READ, row_address(bank, 200 + bank, 0), '0, EXP_MODEL);
      id = ring_post(OP_READ, row_address(bank, 200 + bank, 1), '0, EXP_MODEL);
    end
    ring_drain();
    note("level-three words and rows written and read");

    // Address errors
    id = ring_post(OP_WRITE, 32'h0000_0000, 64'h1, EXP_MODEL);
    id = ring_post(OP_READ_CLEAR, 32'h0000_0000, '0, EXP_MODEL);
    id = ring_post(OP_WRITE, 32'h0000_0001, 64'h1, EXP_MODEL);
    id = ring_post(OP_READ, 32'h0000_0002, '0, EXP_MODEL);
    id = ring_post(OP_READ, 32'h0000_3FFF, '0, EXP_MODEL);
    id = ring_post(OP_READ, 32'h5000_0000, '0, EXP_MODEL);
    id = ring_post(OP_READ, 32'h7000_0001, '0, EXP_MODEL);
    id = ring_post(OP_WRITE, 32'hF000_0000, 64'h5, EXP_MODEL);
    id = ring_post(OP_READ, 32'h0000_4000, '0, EXP_MODEL);
    id = ring_post(OP_READ, key_address(0, 0, 0, 0, 0) | 32'h0800_0000, '0, EXP_MODEL);
    id = ring_post(OP_WRITE, key_address(1, 2, 0, 0, 1) | 32'h0000_4000, 64'h77, EXP_MODEL);
    id = ring_post(OP_READ, word_address(0, 0, ZERO_NODE, 0) | 32'h0010_0000, '0, EXP_MODEL);
    id = ring_post(OP_READ, row_address(0, 0, 0) | 32'h0200_0000, '0, EXP_MODEL);
    id = ring_post(OP_READ, counter_address(0, 0) | 32'h0000_8000, '0, EXP_MODEL);
    id = ring_post(OP_WRITE, key_address(2, 3, 0, 1, 0), 64'h1234, EXP_MODEL);
    id = ring_post(OP_WRITE, key_address(2, 3, 0, 0, 6), 64'h1234, EXP_MODEL);
    id = ring_post(OP_WRITE, key_address(2, 3, 0, 0, 7), 64'h1234, EXP_MODEL);
    id = ring_post(OP_WRITE, key_address(2, 3, 1, 7, 0), 64'h1234, EXP_MODEL);
    id = ring_post(OP_WRITE, key_address(2, 3, 1, 2, 6), 64'h1234, EXP_MODEL);
    id = ring_post(OP_READ, key_address(2, 3, 1, 2, 0) | 32'h0000_0040, '0, EXP_MODEL);
    id = ring_post(OP_READ, key_address(2, 3, 1, 2, 0) | 32'h0000_0080, '0, EXP_MODEL);
    id = ring_post(OP_READ_CLEAR, key_address(2, 3, 1, 2, 0), '0, EXP_MODEL);
    id = ring_post(OP_WRITE, word_address(3, 1, 7 * 8 + 0, 3), 64'h1, EXP_MODEL);
    id = ring_post(OP_WRITE, word_address(3, 1, 0 * 8 + 7, 0), 64'h1, EXP_MODEL);
    id = ring_post(OP_READ, word_address(3, 1, 6 * 8 + 6, 0) | 32'h4, '0, EXP_MODEL);
    id = ring_post(OP_READ_CLEAR, word_address(3, 1, 6 * 8 + 6, 0), '0, EXP_MODEL);
    id = ring_post(OP_READ, row_address(5, 9, 0) | 32'h0000_2000, '0, EXP_MODEL);
    id = ring_post(OP_READ_CLEAR, row_address(5, 9, 0), '0, EXP_MODEL);
    id = ring_post(OP_WRITE, counter_address(4, 4), 64'h99, EXP_MODEL);
    id = ring_post(OP_READ, counter_address(4, 4) | 32'h0000_1000, '0, EXP_MODEL);
    id = ring_post(OP_READ, counter_address(4, 4) | 32'h0000_2000, '0, EXP_MODEL);
    ring_drain();

    // Opcodes that counters and rows refuse, on every bank
    for (int bank = 0; bank < BANKS; bank++) begin
      id = ring_post(OP_WRITE, counter_address(bank, bank * 5), 64'h1_0000_0001, EXP_MODEL);
      id = ring_post(OP_READ_CLEAR, row_address(bank, bank * 7, bank % 2), '0, EXP_MODEL);
      id = ring_post(OP_READ, counter_address(bank, bank * 5), '0, EXP_MODEL);
    end
    ring_drain();
    note("address errors answered");

    // Other opcodes to the stop
    for (int op = 0; op < 8; op++) begin
      if (op >= 1 && op <= 3) begin
        continue;
      end
      id = ring_post(4'(op), 32'h0000_0000, '0, EXP_ANY);
      ring_wait(id, status, data);
      if (status !== ST_BAD_ADDRESS) begin
        fail($sformatf("opcode %0d to the stop gives status %0d, expected BAD_ADDRESS", op, status));
      end
    end

    // Wide writes out of sequence
    id = ring_post(OP_WRITE, row_address(6, 40, 1), 64'h1111, EXP_MODEL);
    id = ring_post(OP_WRITE, row_address(6, 40, 0), 64'h2222, EXP_MODEL);
    id = ring_post(OP_WRITE, row_address(6, 41, 1), 64'h3333, EXP_MODEL);
    id = ring_post(OP_WRITE, row_address(7, 40, 0), 64'h4444, EXP_MODEL);
    id = ring_post(OP_WRITE, row_address(8, 40, 0), 64'h5555, EXP_MODEL);
    id = ring_post(OP_READ, row_address(8, 40, 0), '0, EXP_MODEL);
    id = ring_post(OP_WRITE, row_address(7, 40, 1), 64'h6666, EXP_MODEL);
    id = ring_post(OP_WRITE, row_address(7, 40, 1), 64'h7777, EXP_MODEL);
    id = ring_post(OP_WRITE, row_address(8, 40, 1), 64'h8888, EXP_MODEL);
    id = ring_post(OP_READ, row_address(7, 40, 0), '0, EXP_MODEL);
    id = ring_post(OP_READ, row_address(8, 40, 1), '0, EXP_MODEL);
    id = ring_post(OP_READ, row_address(6, 41, 1), '0, EXP_MODEL);
    for (int part = 0; part < 3; part++) begin
      id = ring_post(OP_WRITE, word_address(0, 4, 9, part), 64'hA0 + 64'(part), EXP_MODEL);
    end
    id = ring_post(OP_WRITE, word_address(0, 4, 10, 3), 64'hA3, EXP_MODEL);
    id = ring_post(OP_WRITE, word_address(0, 5, 9, 3), 64'hA3, EXP_MODEL);
    id = ring_post(OP_WRITE, word_address(1, 4, 9, 3), 64'hA3, EXP_MODEL);
    id = ring_post(OP_WRITE, word_address(0, 4, 9, 3), 64'hA3, EXP_MODEL);
    id = ring_post(OP_WRITE, word_address(0, 4, 9, 3), 64'hA4, EXP_MODEL);
    id = ring_post(OP_WRITE, word_address(0, 4, 9, 0), 64'hB0, EXP_MODEL);
    id = ring_post(OP_WRITE, word_address(0, 4, 9, 1), 64'hB1, EXP_MODEL);
    id = ring_post(OP_WRITE, word_address(0, 4, 17, 2), 64'hB2, EXP_MODEL);
    id = ring_post(OP_WRITE, word_address(0, 4, 9, 3), 64'hB3, EXP_MODEL);
    id = ring_post(OP_WRITE, word_address(0, 4, 17, 0), 64'hC0, EXP_MODEL);
    id = ring_post(OP_WRITE, word_address(0, 4, 17, 1), 64'hC1, EXP_MODEL);
    id = ring_post(OP_WRITE, word_address(2, 6, 18, 0), 64'hD0, EXP_MODEL);
    id = ring_post(OP_READ, word_address(0, 4, 17, 2), '0, EXP_MODEL);
    id = ring_post(OP_WRITE, word_address(0, 4, 17, 3), 64'hC3, EXP_MODEL);
    id = ring_post(OP_WRITE, word_address(2, 6, 18, 2), 64'hD2, EXP_MODEL);
    id = ring_post(OP_WRITE, word_address(2, 6, 18, 1), 64'hD1, EXP_MODEL);
    id = ring_post(OP_WRITE, word_address(2, 6, 18, 0), 64'hD5, EXP_MODEL);
    id = ring_post(OP_WRITE, word_address(2, 6, 18, 3), 64'hD3, EXP_MODEL);
    for (int part = 0; part < 4; part++) begin
      id = ring_post(OP_READ, word_address(0, 4, 9, part), '0, EXP_MODEL);
      id = ring_post(OP_READ, word_address(0, 4, 17, part), '0, EXP_MODEL);
      id = ring_post(OP_READ, word_address(2, 6, 18, part), '0, EXP_MODEL);
      id = ring_post(OP_READ, word_address(0, 4, 10, part), '0, EXP_MODEL);
    end
    ring_drain();
    note("wide writes in and out of sequence answered");

    // Nothing written by a refused request
    for (lane = 0; lane < LANES; lane++) begin
      id = ring_post(OP_READ, key_address(2, 3, 0, 0, lane), '0, EXP_MODEL);
    end
    id = ring_post(OP_READ, key_address(1, 2, 0, 0, 1), '0, EXP_MODEL);
    id = ring_post(OP_READ, word_address(3, 1, 6 * 8 + 6, 3), '0, EXP_MODEL);
    id = ring_post(OP_READ, row_address(6, 40, 1), '0, EXP_MODEL);
    id = ring_post(OP_READ, counter_address(4, 4), '0, EXP_MODEL);
    ring_drain();

    // Lookups still agree with the registers written above
    rule_percent = 0;
    traffic_start(100, 100);
    wait_cycles(400);
    lanes_drain();
  endtask

  // Forwarding, replies between messages and one request at a time
  task automatic test_ring_path();
    int id;
    int draw;
    logic [7:0] dst;
    logic [7:0] src;
    setup_small();
    ring_valid_percent = 60;
    ring_ready_percent = 50;
    for (int i = 0; i < 120; i++) begin
      draw = $urandom_range(99);
      src = 8'($urandom_range(2, 255));
      if (draw < 35) begin
        dst = 8'($urandom_range(0, 255));
        if (dst == STOP_ID) begin
          dst = 8'h02;
        end
        ring_post_forward(ring_header(dst, src, 4'($urandom()), 4'($urandom()), 8'($urandom()), $urandom()),
                          ring_header(STOP_ID, src, OP_READ, 4'h1, 8'h00, 32'h0000_0001));
      end else if (draw < 45) begin
        ring_post_forward(ring_header(STOP_ID, src, 4'($urandom_range(8, 15)), 4'($urandom()), 8'($urandom()),
                                      $urandom()), {$urandom(), $urandom()});
      end else if (draw < 75) begin
        id = ring_post(OP_READ, key_address($urandom_range(3), $urandom_range(7), 0, 0, $urandom_range(5)), '0,
                       EXP_MODEL, src);
      end else if (draw < 85) begin
        id = ring_post(OP_READ, row_address($urandom_range(15), $urandom_range(255), $urandom_range(1)), '0,
                       EXP_MODEL, (draw % 2 == 0) ? 8'h00 : src);
      end else if (draw < 92) begin
        id = ring_post(OP_READ, 32'h0000_0000, '0, EXP_MODEL, src);
      end else begin
        id = ring_post(OP_WRITE, key_address($urandom_range(3), $urandom_range(7), 1, $urandom_range(6),
                                             $urandom_range(5)), {$urandom(), $urandom()}, EXP_MODEL, src);
      end
    end
    ring_drain(100000.0);
    if (forward_expect.size() != 0) begin
      fail($sformatf("%0d forwarded messages never left the stop", forward_expect.size()));
    end
    note($sformatf("%0d replies and %0d forwarded messages checked", replies_seen, forwards_seen));
    ring_valid_percent = 100;
    ring_ready_percent = 100;
  endtask

  // Ring reset in each ring cycle of a transfer
  task automatic ring_reset_sweep(string what, int kind, int cycles);
    int id;
    int first;
    int second;
    longint start;
    logic [7:0] status;
    logic [63:0] data;
    logic [127:0] row_value;
    logic [255:0] entry;
    int bank;
    int row;
    bank = 9;
    row = 201;
    for (int offset = 0; offset < cycles; offset++) begin
      row_value = {6'h0, 1'b1, 1'b0, 8'(offset), 48'(offset * 48'h0101_0101), 64'(offset) << 8};
      @(negedge ring_clk);
      start = ring_cycle;
      first = -1;
      second = -1;
      case (kind)
        0: begin
          first = ring_post(OP_READ, key_address(offset % LANES, 0, 0, 0, 0), '0, EXP_MODEL);
        end
        1: begin
          first = ring_post(OP_WRITE, row_address(bank, row, 0), row_value[63:0], EXP_ANY);
          second = ring_post(OP_WRITE, row_address(bank, row, 1), row_value[127:64], EXP_ANY);
        end
        default: begin
          first = ring_post(OP_READ, counter_address(focus_code / ROWS, focus_code % ROWS), '0, EXP_MODEL);
        end
      endcase
      while (ring_cycle < start + offset) begin
        @(negedge ring_clk);
      end
      ring_reset_pulse(reset_min_ns);

      // The next request meets the first ring cycle after the reset
      case (kind)
        0: begin
          id = ring_post(OP_READ, key_address((offset + 1) % LANES, 1, 0, 0, 1), '0, EXP_MODEL);
          ring_wait(id, status, data);
          if (status != ST_OK) begin
            fail($sformatf("%s, reset at ring cycle %0d: next read gives status %0d", what, offset, status));
          end
        end
        1: begin
          if (requests[first].status != ST_OK) begin
            id = ring_post(OP_WRITE, row_address(bank, row, 0), row_value[63:0], EXP_ANY);
            ring_wait(id, status, data);
            if (status != ST_OK) begin
              fail($sformatf("%s, reset at ring cycle %0d: repeated part 0 gives status %0d", what, offset, status));
            end
          end
          if (requests[second].status != ST_OK) begin
            id = ring_post(OP_WRITE, row_address(bank, row, 1), row_value[127:64], EXP_ANY);
            ring_wait(id, status, data);
            if (status != ST_OK && !(status == ST_BAD_SEQUENCE && requests[first].status == ST_OK)) begin
              fail($sformatf("%s, reset at ring cycle %0d: repeated part 1 gives status %0d", what, offset, status));
            end
          end
          entry = 256'(row_value);
          void'(model.table_set(KIND_ROW, bank, 0, row, entry));
          model.versions_settle();
          id = ring_post(OP_READ, row_address(bank, row, 0), '0, EXP_MODEL);
          id = ring_post(OP_READ, row_address(bank, row, 1), '0, EXP_MODEL);
          ring_drain();
        end
        default: begin
          id = ring_post(OP_READ, counter_address(focus_code / ROWS, focus_code % ROWS), '0, EXP_MODEL);
          ring_wait(id, status, data);
          if (status != ST_OK) begin
            fail($sformatf("%s, reset at ring cycle %0d: next read gives status %0d", what, offset, status));
          end
        end
      endcase
      if (first >= 0 && requests[first].status != ST_DROPPED && requests[first].status != ST_OK) begin
        fail($sformatf("%s, reset at ring cycle %0d: interrupted request answered with status %0d", what, offset,
                       requests[first].status));
      end
    end
    note($sformatf("%s: ring reset in each of %0d ring cycles", what, cycles));
  endtask

  // Wait out the initialization pass at its specified limit and the INIT_DONE synchronizer, without polling
  task automatic wait_init_limit(real rise_time);
    real ready_at;
    wait_core_up();
    ready_at = rise_time + real'(INIT_LIMIT_CYCLES) * period_ns + SYNC_MARGIN_NS;
    if ($realtime < ready_at) begin
      #(ready_at - $realtime);
    end
  endtask

  // Ring reset while a read is in flight, then a read of a register that holds other data
  task automatic stale_reply_sweep(string what, logic [31:0] first_address, logic [63:0] first_data,
                                   logic [31:0] second_address, logic [63:0] second_data, int cycles,
                                   bit after_core_reset);
    int first;
    int second;
    int replies;
    int expected;
    longint start;
    longint replies_before;
    logic [7:0] status;
    logic [63:0] data;
    for (int offset = 0; offset < cycles; offset++) begin
      // Begin from a core reset, so that the first read gets the first tag
      if (after_core_reset) begin
        core_reset_pulse(reset_min_ns);
        wait_init_limit($realtime);
      end

      // Post off the falling edge, where the ring loop takes posted requests
      @(negedge ring_clk);
      #(1.0);
      start = ring_cycle;
      replies_before = stop_replies;
      first = ring_post(OP_READ, first_address, '0, EXP_ANY);
      while (ring_cycle < start + offset) begin
        @(negedge ring_clk);
      end
      ring_reset_pulse(reset_min_ns);

      // The next read must get its own data and nothing else
      second = ring_post(OP_READ, second_address, '0, EXP_ANY);
      ring_wait(second, status, data);
      if (status != ST_OK) begin
        fail($sformatf("%s, ring reset at ring cycle %0d: next read gives status %0d", what, offset, status));
      end else if ((data & compare_mask(second_address)) === (first_data & compare_mask(second_address))) begin
        fail($sformatf("%s, ring reset at ring cycle %0d: next read of %08h returns %016h, the reply to the read of %08h from before the reset",
                       what, offset, second_address, data, first_address));
      end else if ((data & compare_mask(second_address)) !== (second_data & compare_mask(second_address))) begin
        fail($sformatf("%s, ring reset at ring cycle %0d: next read of %08h returns %016h, expected %016h", what,
                       offset, second_address, data, second_data));
      end
      if (requests[first].status == ST_OK
          && (requests[first].reply_data & compare_mask(first_address)) !== (first_data & compare_mask(first_address))) begin
        fail($sformatf("%s, ring reset at ring cycle %0d: read that finished before the reset returns %016h", what,
                       offset, requests[first].reply_data));
      end else if (requests[first].status != ST_OK && requests[first].status != ST_DROPPED) begin
        fail($sformatf("%s, ring reset at ring cycle %0d: read cut off by the reset answered with status %0d", what,
                       offset, requests[first].status));
      end
      expected = (requests[first].status == ST_OK) ? 2 : 1;
      replies = int'(stop_replies - replies_before);
      if (replies != expected) begin
        fail($sformatf("%s, ring reset at ring cycle %0d: %0d replies for %0d answered reads", what, offset, replies,
                       expected));
      end
    end

    // Leave time for a late stale reply after the last read
    wait_cycles(400);
    if (stop_replies != replies_seen) begin
      fail($sformatf("%s: %0d replies left the stop, %0d of them answer a request", what, stop_replies, replies_seen));
    end
    note($sformatf("%s: ring reset in each of %0d ring cycles, next read answered with its own data", what,
                   cycles));
  endtask

  // Stale replies after a ring reset, from the status node, a lane and a bank
  task automatic test_stale_replies();
    longint start;
    int span;
    logic [7:0] status;
    logic [63:0] data;
    lanes_drain();
    ring_drain();

    // Length of an ID read, to size the sweeps
    @(negedge ring_clk);
    start = ring_cycle;
    ring_do(OP_READ, 32'h0000_0000, '0, EXP_MODEL, status, data);
    span = int'(ring_cycle - start);

    // First read after a core reset, answered in the middle of the chain
    stale_reply_sweep("ID read after a core reset", 32'h0000_0000, ID_VALUE, 32'h0000_0001, 64'd1, span + 3, 1);

    // Level-three word of lane 0 and counter of bank 0, with every lane busy.
    // A node memory read then waits for an admission slot, so its reply comes later.
    rule_percent = 0;
    traffic_start(100, 60);
    stale_reply_sweep("level-three read under traffic", word_address(0, 3, 9, 1), '0, 32'h0000_0000, ID_VALUE,
                      span + 3, 0);
    stale_reply_sweep("counter read under traffic", counter_address(0, 17), '0, 32'h0000_0001, 64'd1, span + 3, 0);
    lanes_drain();
  endtask

  task automatic test_ring_reset();
    int id;
    int rule;
    int bank_from;
    int row_from;
    int bank_to;
    int row_to;
    longint start;
    longint span;
    logic [7:0] status;
    logic [63:0] data;
    setup_small();

    // Lookups keep running through a long ring reset
    rule_percent = 60;
    traffic_start(100, 90);
    wait_cycles(100);
    id = ring_post(OP_READ, key_address(0, 0, 0, 0, 0), '0, EXP_MODEL);
    ring_reset_pulse(60.0);
    id = ring_post(OP_READ, 32'h0000_0000, '0, EXP_MODEL);
    ring_wait(id, status, data);
    if (status != ST_OK) begin
      fail($sformatf("first request after a ring reset gives status %0d", status));
    end
    wait_cycles(200);
    note("lookups ran through a ring reset");

    // Staged part survives a ring reset
    id = ring_post(OP_WRITE, row_address(10, 77, 0), 64'h0123_4567_89AB_CDEF, EXP_MODEL);
    ring_drain();
    ring_reset_pulse(reset_min_ns);
    id = ring_post(OP_WRITE, row_address(10, 77, 1), 64'h0000_0000_0000_BEEF, EXP_MODEL);
    id = ring_post(OP_READ, row_address(10, 77, 0), '0, EXP_MODEL);
    ring_drain();

    // Length of one read, to size the sweeps
    @(negedge ring_clk);
    start = ring_cycle;
    id = ring_post(OP_READ, key_address(1, 1, 0, 0, 1), '0, EXP_MODEL);
    ring_wait(id, status, data);
    span = ring_cycle - start;
    note($sformatf("one read takes %0d ring cycles", span));

    ring_reset_sweep("key read", 0, int'(span) + 2);
    ring_reset_sweep("row write", 1, 2 * int'(span) + 2);

    // Counter read queued behind updates to the same row
    rule = movable_rule(bank_from, row_from, bank_to, row_to, 0);
    if (rule < 0) begin
      fail("small tables hold no rule to count");
      return;
    end
    focus_key = key_pool[rule];
    focus_code = bank_from * ROWS + int'(model.shadow_row[bank_from][row_from][119:112]);
    focus_percent = 80;
    ring_reset_sweep("counter read", 2, int'(span) + 2);
    focus_percent = 0;
    lanes_drain();
    read_counters();
    test_stale_replies();
  endtask

  // Core reset that falls after a given delay
  task automatic core_reset_after(real delay_ns, real length_ns);
    #(delay_ns);
    rst_n = 1'b0;
    core_fall_time.push_back($realtime);
    core_ready_time.push_back(1.0e30);
    #(length_ns);
    rst_n = 1'b1;
  endtask

  // Judge the reply to a request in progress when rst_n fell
  // The interface gives no time for a core reset to reach the ring stop. The
  // bench allows four clk edges for the core synchronizer and the bridge
  // register and one more for late resolution, four ring_clk edges for the ring
  // synchronizer and the bridge register, and three for a reply that the stop
  // had just taken to leave. The ring loop records a transfer half a ring cycle
  // before its edge.
  function automatic void judge_pending(string what, int id, real fall_time, bit check_data, logic [63:0] value);
    real reach_ns;
    real accept_edge;
    real reply_edge;
    reach_ns = 5.0 * period_ns + 7.0 * RING_PERIOD_NS;
    accept_edge = requests[id].accept_time + RING_PERIOD_NS / 2.0;
    reply_edge = requests[id].reply_time + RING_PERIOD_NS / 2.0;
    if (!requests[id].done || requests[id].status == ST_NOT_READY) begin
      return;
    end
    if (requests[id].status != ST_OK) begin
      fail($sformatf("%s: status %0d, expected NOT_READY", what, requests[id].status));
    end else if (accept_edge >= fall_time) begin
      fail($sformatf("%s: taken %0.3f ns after rst_n fell, answered OK", what, accept_edge - fall_time));
    end else if (reply_edge > fall_time + reach_ns) begin
      fail($sformatf("%s: answered OK %0.3f ns after rst_n fell, NOT_READY expected after %0.1f ns", what,
                     reply_edge - fall_time, reach_ns));
    end else if (check_data && requests[id].reply_data !== value) begin
      fail($sformatf("%s: answered OK with %016h, expected %016h", what, requests[id].reply_data, value));
    end
  endfunction

  // Wait for the initialization pass and see that nothing else left the stop
  task automatic pending_settle(string what, real rise_time, longint replies_before);
    wait_init_limit(rise_time);
    if (stop_replies - replies_before != 1) begin
      fail($sformatf("%s: %0d replies to one request", what, stop_replies - replies_before));
    end
  endtask

  // Requests that the stop takes while a core reset is on its way to the ring side
  task automatic pending_reset_near_accept();
    int id;
    int post_cycles;
    real fall_delay;
    real fall_time;
    longint replies_before;
    logic [7:0] status;
    logic [63:0] data;
    logic [31:0] address;
    logic [63:0] value;
    string what;
    for (int pass = 0; pass < 2; pass++) begin
      for (int step = -2; step <= 5; step++) begin
        address = key_address((step + 2) % LANES, step + 2, 1, 3, 4);
        value = 64'h0000_0000_0000_A500 | 64'(step + 2);
        what = $sformatf("%s taken %0d ring cycles after rst_n fell", (pass == 0) ? "ID read" : "key write", step);
        ring_drain();

        // A posted request's data flit is taken at the second rising edge after
        // the post, and rst_n falls step ring cycles before that edge
        post_cycles = (step > 1) ? step - 1 : 0;
        @(posedge ring_clk);
        fall_delay = RING_PERIOD_NS * real'(post_cycles + 2 - step) - 0.3 - 0.001 * real'($urandom_range(0, 3400));
        replies_before = stop_replies;
        fork
          begin
            #(RING_PERIOD_NS * real'(post_cycles) + 0.2);
            if (pass == 0) begin
              id = ring_post(OP_READ, 32'h0000_0000, '0, EXP_ANY);
            end else begin
              id = ring_post(OP_WRITE, address, value, EXP_ANY);
            end
          end
          core_reset_after(fall_delay, reset_min_ns);
        join
        fall_time = core_fall_time[core_fall_time.size() - 1];
        pending_settle(what, $realtime, replies_before);
        ring_wait(id, status, data);
        judge_pending(what, id, fall_time, pass == 0, ID_VALUE);

        // Served normally after the pass, with the write's effect cleared
        id = ring_post(OP_READ, 32'h0000_0000, '0, EXP_MODEL);
        id = ring_post(OP_READ, address, '0, EXP_MODEL);
        ring_drain();
      end
    end
    note("requests taken around a core reset's arrival answered once");
  endtask

  // Core reset in each ring cycle of a read after the stop has taken it
  task automatic pending_reset_sweep(int cycles);
    int id;
    real rise_time;
    longint replies_before;
    logic [7:0] status;
    logic [63:0] data;
    logic [31:0] address;
    logic [63:0] value;
    string what;
    int field;
    for (int offset = 0; offset < cycles; offset++) begin
      // Key reads with a value written first, and counter reads
      field = offset % FIELDS;
      if (offset % 2 == 0) begin
        address = key_address((offset / 2) % LANES, field, 0, 0, offset % NODE_KEYS);
        value = (64'h0000_0000_C0DE_0100 + 64'(offset)) & 64'(field_mask(field));
        ring_do(OP_WRITE, address, value, EXP_MODEL, status, data);
        what = $sformatf("key read, core reset %0d ring cycles after it was taken", offset);
      end else begin
        address = counter_address(offset % BANKS, 3 * offset);
        value = '0;
        what = $sformatf("counter read, core reset %0d ring cycles after it was taken", offset);
      end

      replies_before = stop_replies;
      id = ring_post(OP_READ, address, '0, EXP_ANY);
      while (!requests[id].accepted) begin
        @(posedge ring_clk);
      end
      repeat (offset) @(posedge ring_clk);
      core_reset_after(0.3 + 0.001 * real'($urandom_range(0, 3400)), reset_min_ns);
      rise_time = $realtime;
      ring_wait(id, status, data);
      judge_pending(what, id, core_fall_time[core_fall_time.size() - 1], 1, value);
      pending_settle(what, rise_time, replies_before);
      id = ring_post(OP_READ, address, '0, EXP_MODEL);
      id = ring_post(OP_READ, 32'h0000_0000, '0, EXP_MODEL);
      ring_drain();
    end
    note($sformatf("core reset in each of %0d ring cycles of a read answered once", cycles));
  endtask

  // Core reset during writes, with and without staged parts
  task automatic pending_reset_writes(int cycles);
    int id;
    int offsets [3];
    real rise_time;
    longint replies_before;
    logic [7:0] status;
    logic [63:0] data;
    logic [31:0] address;
    string what;
    int bank;
    int row;
    int lane;
    int field;
    int node;
    offsets = '{1, cycles / 2, cycles - 3};
    for (int kind = 0; kind < 4; kind++) begin
      foreach (offsets[i]) begin
        bank = 4 * kind + i;
        row = 40 + 16 * i + kind;
        lane = i;
        field = kind + 2;
        node = 8 * (i + 1) + kind;

        // Stage the earlier parts, then the write that the reset meets
        case (kind)
          0: begin
            address = key_address(lane, field, 1, i + 2, kind);
            what = "key write";
          end
          1: begin
            id = ring_post(OP_WRITE, row_address(bank, row, 0), 64'h0123_4567_89AB_CDEF, EXP_MODEL);
            address = row_address(bank, row, 1);
            what = "row write";
          end
          2: begin
            for (int part = 0; part < 3; part++) begin
              id = ring_post(OP_WRITE, word_address(lane, field, node, part), 64'hF00D_0000 + 64'(part), EXP_MODEL);
            end
            address = word_address(lane, field, node, 3);
            what = "level-three write";
          end
          default: begin
            address = row_address(bank, row, 0);
            what = "staged row part";
          end
        endcase
        ring_drain();
        what = $sformatf("%s, core reset %0d ring cycles after it was taken", what, offsets[i]);

        replies_before = stop_replies;
        id = ring_post(OP_WRITE, address, 64'h0000_0002_0000_7777, EXP_ANY);
        while (!requests[id].accepted) begin
          @(posedge ring_clk);
        end
        repeat (offsets[i]) @(posedge ring_clk);
        core_reset_after(0.3 + 0.001 * real'($urandom_range(0, 3400)), reset_min_ns);
        rise_time = $realtime;
        ring_wait(id, status, data);
        judge_pending(what, id, core_fall_time[core_fall_time.size() - 1], 0, '0);
        pending_settle(what, rise_time, replies_before);

        // Nothing written and nothing staged survives the pass
        case (kind)
          0: begin
            id = ring_post(OP_READ, address, '0, EXP_MODEL);
          end
          1, 3: begin
            id = ring_post(OP_READ, row_address(bank, row, 0), '0, EXP_MODEL);
            id = ring_post(OP_READ, row_address(bank, row, 1), '0, EXP_MODEL);
            id = ring_post(OP_WRITE, row_address(bank, row, 1), 64'h0000_0003_0000_1111, EXP_MODEL);
          end
          default: begin
            for (int part = 0; part < 4; part++) begin
              id = ring_post(OP_READ, word_address(lane, field, node, part), '0, EXP_MODEL);
            end
            id = ring_post(OP_WRITE, word_address(lane, field, node, 3), 64'h1111, EXP_MODEL);
          end
        endcase
        ring_drain();
      end
    end
    note("writes met by a core reset left nothing behind");
  endtask

  // Core reset with a ring request in progress
  task automatic test_pending_resets();
    longint start;
    int span;
    logic [7:0] status;
    logic [63:0] data;
    lanes_drain();
    ring_drain();
    @(negedge ring_clk);
    start = ring_cycle;
    ring_do(OP_READ, 32'h0000_0000, '0, EXP_MODEL, status, data);
    span = int'(ring_cycle - start);
    note($sformatf("one ID read takes %0d ring cycles", span));
    pending_reset_near_accept();
    pending_reset_sweep(span);
    pending_reset_writes(span);
  endtask

  // BAD_ADDRESS ahead of NOT_READY

  // Probe requests and their descriptions
  logic [3:0] refused_op [$];
  logic [31:0] refused_addr [$];
  string refused_what [$];
  logic [3:0] good_op [$];
  logic [31:0] good_addr [$];
  string good_what [$];

  function automatic void refused_add(logic [3:0] op, logic [31:0] addr, string what);
    refused_op.push_back(op);
    refused_addr.push_back(addr);
    refused_what.push_back(what);
  endfunction

  function automatic void good_add(logic [3:0] op, logic [31:0] addr, string what);
    good_op.push_back(op);
    good_addr.push_back(addr);
    good_what.push_back(what);
  endfunction

  function automatic void precedence_probes();
    refused_op.delete();
    refused_addr.delete();
    refused_what.delete();
    good_op.delete();
    good_addr.delete();
    good_what.delete();

    // List fields out of range
    refused_add(OP_READ, 32'h1000_0008, "READ of a level-one key at node 1");
    refused_add(OP_READ, 32'h0000_0002, "READ of region 0 offset 2");
    refused_add(OP_WRITE, 32'h2000_143B, "WRITE of a level-three part at node address i2 = 7");
    refused_add(OP_READ, 32'h3000_2000, "READ of a row part with offset bit 13 set");
    refused_add(OP_READ, 32'h4000_1000, "READ of a counter with offset bits 13:12 not zero");
    refused_add(OP_READ, key_address(0, 0, 0, 0, NODE_KEYS), "READ of key index F-1");
    refused_add(OP_READ, 32'h1000_0040, "READ of a key with offset bits 7:6 not zero");
    refused_add(OP_READ, key_address(0, 0, 1, FANOUT, 0), "READ of a level-two key at node F");
    refused_add(OP_READ, 32'h2000_0004, "READ of a level-three part with offset bit 2 set");
    refused_add(OP_READ, word_address(0, 0, FANOUT * 8, 0), "READ of a level-three part at node address i1 = 7");

    // List opcodes that the register does not take
    refused_add(OP_WRITE, 32'h0000_0000, "WRITE of ID");
    refused_add(OP_READ_CLEAR, 32'h0000_0000, "READ_CLEAR of ID");
    refused_add(OP_WRITE, STATUS_ADDRESS, "WRITE of STATUS");
    refused_add(OP_READ_CLEAR, 32'h1000_1201, "READ_CLEAR of a key");
    refused_add(OP_READ_CLEAR, 32'h2000_2449, "READ_CLEAR of a level-three part");
    refused_add(OP_READ_CLEAR, 32'h3000_0606, "READ_CLEAR of a row part");
    refused_add(OP_WRITE, 32'h4000_0404, "WRITE of a counter");

    // List bad regions and address bits 27:14
    refused_add(OP_READ, 32'h5000_0000, "READ of region 5");
    refused_add(OP_READ, 32'hF000_0000, "READ of region 15");
    refused_add(OP_READ, 32'h0000_4000, "READ with address bit 14 set");
    refused_add(OP_READ, 32'h0800_0000, "READ with address bit 27 set");

    // List unknown opcodes at addresses that READ takes
    refused_add(4'd0, 32'h0000_0000, "opcode 0 to ID");
    refused_add(4'd4, key_address(0, 0, 0, 0, 0), "opcode 4 to a key");
    refused_add(4'd5, word_address(0, 0, 0, 0), "opcode 5 to a level-three part");
    refused_add(4'd6, row_address(0, 0, 0), "opcode 6 to a row part");
    refused_add(4'd7, counter_address(0, 0), "opcode 7 to a counter");

    // List well-formed requests, several at the ends of their ranges
    good_add(OP_READ, STATUS_ADDRESS, "READ of STATUS");
    good_add(OP_READ, key_address(0, 0, 0, 0, 0), "READ of a level-one key");
    good_add(OP_READ, 32'h0000_0000, "READ of ID");
    good_add(OP_READ_CLEAR, STATUS_ADDRESS, "READ_CLEAR of STATUS");
    good_add(OP_READ, key_address(3, 7, 1, FANOUT - 1, NODE_KEYS - 1), "READ of the last level-two key");
    good_add(OP_READ, word_address(3, 7, (FANOUT - 1) * 8 + FANOUT - 1, 3), "READ of the last level-three part");
    good_add(OP_READ, row_address(BANKS - 1, ROWS - 1, 1), "READ of the last row part");
    good_add(OP_READ_CLEAR, counter_address(BANKS - 1, ROWS - 1), "READ_CLEAR of the last counter");
    good_add(OP_READ, counter_address(4, 4), "READ of the counter of the refused WRITE");
  endfunction

  function automatic int refused_post(int index, int expect_kind = EXP_MODEL, logic [7:0] src = BENCH_STOP);
    logic [63:0] data;
    data = (refused_op[index] == OP_WRITE) ? 64'h0000_0000_5EED_0000 + 64'(index) : '0;
    return ring_post(refused_op[index], refused_addr[index], data, expect_kind, src);
  endfunction

  // Check that every refused request got BAD_ADDRESS
  function automatic bit refused_judge(string phase, int ids [$], int indexes [$]);
    bit all_bad;
    all_bad = 1;
    foreach (ids[i]) begin
      if (requests[ids[i]].status !== ST_BAD_ADDRESS) begin
        all_bad = 0;
        fail($sformatf("%s: %s (op %0d, address %08h) gives status %0d, reply header %016h, expected BAD_ADDRESS",
                       phase, refused_what[indexes[i]], refused_op[indexes[i]], refused_addr[indexes[i]],
                       requests[ids[i]].status, requests[ids[i]].reply_header));
      end
    end
    return all_bad;
  endfunction

  // Reset hold and initialization rounds
  localparam real PRECEDENCE_HOLD_NS = 2000.0;
  localparam int PRECEDENCE_ROUNDS = 8;

  // Send the probes in reset, during the initialization pass and after it
  task automatic test_reset_precedence();
    int example;
    int ids [$];
    int indexes [$];
    int good_ids [$];
    int remaining [$];
    int left [$];
    int witness;
    int round;
    int during;
    int answered_bad;
    real fall_time;
    real rise_time;
    real ready_time;
    logic [63:0] example_flit;
    precedence_probes();
    note($sformatf("%0d requests that the register map refuses, %0d well-formed ones", refused_op.size(),
                   good_op.size()));
    lanes_drain();
    ring_drain();

    // Hold rst_n low with ring_rst_n high
    @(negedge ring_clk);
    rst_n = 1'b0;
    fall_time = $realtime;
    core_fall_time.push_back(fall_time);
    core_ready_time.push_back(1.0e30);
    repeat (10) @(negedge ring_clk);
    note($sformatf("rst_n low since %0.3f ns, ring_rst_n high: requests from ring cycle 10 of the reset", fall_time));

    // Send READ 0x10000008 from stop 0x42 with sequence 0, then the other probes
    next_seq = 4'h0;
    example = refused_post(0, EXP_MODEL, 8'h42);
    example_flit = ring_header(STOP_ID, 8'h42, OP_READ, 4'h0, 8'h00, 32'h1000_0008);
    if (example_flit !== 64'h0142_1000_1000_0008) begin
      fail($sformatf("example request flit is %016h, the interface's example gives 0142100010000008", example_flit));
    end
    ids.delete();
    indexes.delete();
    ids.push_back(example);
    indexes.push_back(0);
    good_ids.delete();
    good_ids.push_back(ring_post(good_op[0], good_addr[0], '0, EXP_NOT_READY));
    for (int i = 1; i < refused_op.size(); i++) begin
      ids.push_back(refused_post(i));
      indexes.push_back(i);
    end
    for (int i = 1; i < good_op.size(); i++) begin
      good_ids.push_back(ring_post(good_op[i], good_addr[i], '0, EXP_NOT_READY));
    end
    ring_drain();
    if (!rst_n) begin
      note($sformatf("%0d requests answered %0.3f ns after rst_n fell, with rst_n still low", ids.size() + good_ids.size(),
                     $realtime - fall_time));
    end

    // Check the replies in reset
    foreach (ids[i]) begin
      if (!core_down_at(requests[ids[i]].accept_time)) begin
        fail($sformatf("reset: %s taken at %0.3f ns, not while the core was in reset", refused_what[indexes[i]],
                       requests[ids[i]].accept_time));
      end
    end
    foreach (good_ids[i]) begin
      if (requests[good_ids[i]].status !== ST_NOT_READY) begin
        fail($sformatf("reset: %s (address %08h) gives status %0d, expected NOT_READY", good_what[i], good_addr[i],
                       requests[good_ids[i]].status));
      end
    end
    if (requests[example].reply_header !== 64'h4201_9002_1000_0008) begin
      fail($sformatf("reset: reply to the example request %016h is %016h, expected 4201900210000008", example_flit,
                     requests[example].reply_header));
    end
    if (refused_judge("reset", ids, indexes)) begin
      note($sformatf("reset: reply header %016h to request %016h", requests[example].reply_header, example_flit));
      note($sformatf("reset: %0d refused requests answered BAD_ADDRESS, %0d well-formed ones NOT_READY", ids.size(),
                     good_ids.size()));
    end

    // Send the refused requests again during the initialization pass
    // Count only a request that the stop took between the rise of rst_n and
    // hdr_ready, and send the rest again after another core reset.
    if ($realtime < fall_time + PRECEDENCE_HOLD_NS) begin
      #(fall_time + PRECEDENCE_HOLD_NS - $realtime);
    end
    remaining.delete();
    for (int i = 0; i < refused_op.size(); i++) begin
      remaining.push_back(i);
    end
    round = 0;
    while (remaining.size() > 0 && round < PRECEDENCE_ROUNDS) begin
      // Reset the core again for the requests left
      if (round > 0) begin
        wait_core_up();
        wait_status_ready();
        @(negedge ring_clk);
        rst_n = 1'b0;
        core_fall_time.push_back($realtime);
        core_ready_time.push_back(1.0e30);
        #(reset_min_ns);
      end

      // Release rst_n and send them with a READ of STATUS behind
      @(negedge ring_clk);
      #(1.0);
      rst_n = 1'b1;
      rise_time = $realtime;
      ids.delete();
      indexes.delete();
      foreach (remaining[i]) begin
        ids.push_back(refused_post(remaining[i]));
        indexes.push_back(remaining[i]);
      end
      witness = ring_post(OP_READ, STATUS_ADDRESS, '0, EXP_ANY);
      ring_drain();

      // Keep the requests that the pass did not reach
      ready_time = core_ready_time[core_ready_time.size() - 1];
      void'(refused_judge($sformatf("initialization round %0d", round), ids, indexes));
      left.delete();
      during = 0;
      answered_bad = 0;
      foreach (ids[i]) begin
        answered_bad += int'(requests[ids[i]].status === ST_BAD_ADDRESS);
        if (requests[ids[i]].accept_time >= rise_time && requests[ids[i]].accept_time < ready_time) begin
          during++;
        end else begin
          left.push_back(indexes[i]);
        end
      end
      if (requests[witness].accept_time < ready_time && requests[witness].status !== ST_NOT_READY) begin
        fail($sformatf("initialization round %0d: READ of STATUS taken during the pass gives status %0d, expected NOT_READY",
                       round, requests[witness].status));
      end
      note($sformatf({"initialization round %0d: %0d of %0d refused requests answered BAD_ADDRESS, %0d taken in the pass ",
                      "(%0.3f ns from rst_n rising to hdr_ready), then READ of STATUS %s"},
                     round, answered_bad, ids.size(), during,
                     (ready_time < 1.0e29) ? ready_time - rise_time : $realtime - rise_time,
                     (requests[witness].status == ST_NOT_READY) ? "NOT_READY" : "OK"));
      remaining = left;
      round++;
    end
    if (remaining.size() > 0) begin
      fail($sformatf("initialization: %0d refused requests never taken during the pass in %0d rounds, first %s",
                     remaining.size(), PRECEDENCE_ROUNDS, refused_what[remaining[0]]));
    end

    // Send every probe again after the pass
    wait_core_up();
    wait_status_ready();
    ids.delete();
    indexes.delete();
    good_ids.delete();
    for (int i = 0; i < refused_op.size(); i++) begin
      ids.push_back(refused_post(i));
      indexes.push_back(i);
      if (i < good_op.size()) begin
        good_ids.push_back(ring_post(good_op[i], good_addr[i], '0, EXP_MODEL));
      end
    end
    ring_drain();

    // Check the replies after the pass
    foreach (good_ids[i]) begin
      if (requests[good_ids[i]].status !== ST_OK) begin
        fail($sformatf("after the pass: %s (address %08h) gives status %0d, expected OK", good_what[i], good_addr[i],
                       requests[good_ids[i]].status));
      end
    end
    if (refused_judge("after the pass", ids, indexes)) begin
      note($sformatf("after the pass: %0d refused requests answered BAD_ADDRESS, %0d well-formed ones OK", ids.size(),
                     good_ids.size()));
    end
  endtask

  // Core reset alone, in traffic and across ring transfers
  task automatic test_core_reset();
    int id;
    int write_id;
    int staged_id;
    logic [7:0] status;
    logic [63:0] data;
    longint start;
    setup_small();

    // Core reset in mid-traffic with a ring read in progress
    rule_percent = 60;
    traffic_start(100, 80);
    wait_cycles(300);
    staged_id = ring_post(OP_WRITE, row_address(3, 3, 0), 64'h3333, EXP_MODEL);
    ring_drain();
    id = ring_post(OP_READ, counter_address(0, 0), '0, EXP_ANY);
    wait_cycles(10);
    for (int lane = 0; lane < LANES; lane++) begin
      traffic_on[lane] = 0;
    end
    core_reset_pulse(60.0);

    // A header waits on every lane for the first cycle of hdr_ready
    for (int lane = 0; lane < LANES; lane++) begin
      header_queue[lane].delete();
      header_queue[lane].push_back('{header: model.random_header(), has_file: 0, file_result: '0});
      valid_percent[lane] = 100;
      ready_percent[lane] = 100;
    end
    ring_wait(id, status, data);

    // Requests during initialization change nothing
    write_id = ring_post(OP_WRITE, key_address(1, 1, 0, 0, 2), 64'h4321, EXP_NOT_READY);
    id = ring_post(OP_READ, 32'h0000_0001, '0, EXP_NOT_READY);
    ring_wait(id, status, data);
    wait_core_up();
    note("core up again after a reset in traffic");
    wait_status_ready();
    for (int lane = 0; lane < LANES; lane++) begin
      if (accepted_count[lane] == 0) begin
        fail($sformatf("lane %0d took no header after the reset", lane));
      end
    end

    // Tables and counters are clear and the staged part is gone
    id = ring_post(OP_READ, key_address(1, 1, 0, 0, 2), '0, EXP_MODEL);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int part = 0; part < 4; part++) begin
        id = ring_post(OP_READ, word_address(lane, lane + 2, ZERO_NODE, part), '0, EXP_MODEL);
      end
    end
    id = ring_post(OP_WRITE, row_address(3, 3, 1), 64'h3, EXP_MODEL);
    id = ring_post(OP_READ, row_address(3, 3, 0), '0, EXP_MODEL);
    ring_drain();
    read_counters(16);
    traffic_start(100, 100);
    wait_cycles(200);
    lanes_drain();

    // Core reset at the minimum length in each part of a ring read
    for (int step = 0; step < 6; step++) begin
      @(negedge ring_clk);
      start = ring_cycle;
      id = ring_post(OP_READ, 32'h0000_0000, '0, EXP_ANY);
      while (ring_cycle < start + 3 * step) begin
        @(negedge ring_clk);
      end
      core_reset_pulse(reset_min_ns);
      ring_wait(id, status, data);
      if (status == ST_OK && data !== ID_VALUE) begin
        fail($sformatf("ID read across a core reset gives %016h", data));
      end
      if (status != ST_OK && status != ST_NOT_READY) begin
        fail($sformatf("ID read across a core reset gives status %0d", status));
      end
      wait_core_up();
      wait_status_ready();
      id = ring_post(OP_READ, 32'h0000_0000, '0, EXP_MODEL);
      ring_drain();
    end
    note("core reset across ring reads done");

    // A key write as the last request before a reset leaves nothing behind
    for (int lane = 0; lane < LANES; lane++) begin
      ring_do(OP_WRITE, key_address(lane, lane + 1, 1, lane + 2, lane), 64'h0000_0000_5A5A_A5A5, EXP_MODEL, status,
              data);
      wait_cycles(20);
      core_reset_pulse(reset_min_ns);
      wait_core_up();
      wait_status_ready();
      id = ring_post(OP_READ, key_address(lane, lane + 1, 1, lane + 2, lane), '0, EXP_MODEL);
      ring_drain();
    end
    note("key writes before a reset cleared");

    // Lookups on clear tables after a reset at the minimum length in traffic
    traffic_start(100, 70);
    wait_cycles(150);
    core_reset_pulse(reset_min_ns);
    wait_core_up();
    traffic_start(100, 100);
    wait_cycles(300);
    lanes_drain();
    test_pending_resets();

    // Check BAD_ADDRESS ahead of NOT_READY with the core up again
    test_reset_precedence();
  endtask

  // Both resets at the minimum length from a busy start
  task automatic test_resets();
    int id;
    logic [7:0] status;
    logic [63:0] data;
    real ring_delay;
    for (int round = 0; round < 6; round++) begin
      // Random traffic and ring messages
      rule_percent = 0;
      traffic_start(80, 60);
      ring_valid_percent = 80;
      ring_ready_percent = 70;
      for (int i = 0; i < 6; i++) begin
        ring_post_forward(ring_header(8'h20 + 8'(i), 8'h30, 4'($urandom()), 4'h0, 8'h00, $urandom()),
                          {$urandom(), $urandom()});
        id = ring_post(OP_WRITE, key_address($urandom_range(3), $urandom_range(7), 0, 0, $urandom_range(5)),
                       {$urandom(), $urandom()}, EXP_ANY);
      end
      wait_cycles(40 + $urandom_range(60));

      // Together, core first, ring first, core alone, ring alone
      case (round % 6)
        0: both_reset_pulse(reset_min_ns, 0.0);
        1: both_reset_pulse(reset_min_ns, 5.0);
        2: begin
          fork
            ring_reset_pulse(reset_min_ns);
            begin
              #(7.0);
              core_reset_pulse(reset_min_ns);
            end
          join
        end
        3: core_reset_pulse(reset_min_ns);
        4: ring_reset_pulse(reset_min_ns);
        default: both_reset_pulse(reset_min_ns, 0.001 * real'($urandom_range(0, 3000)));
      endcase
      if (round % 6 == 3) begin
        ring_drain();
      end

      // First accesses after the resets
      for (int lane = 0; lane < LANES; lane++) begin
        traffic_on[lane] = 0;
        header_queue[lane].delete();
        header_queue[lane].push_back('{header: model.random_header(), has_file: 0, file_result: '0});
        valid_percent[lane] = 100;
        ready_percent[lane] = 100;
      end
      ring_valid_percent = 100;
      ring_ready_percent = 100;
      if (round % 6 != 3) begin
        id = ring_post(OP_READ, 32'h0000_0000, '0, EXP_ANY);
        ring_wait(id, status, data);
        if (status == ST_OK && data !== ID_VALUE) begin
          fail($sformatf("first ID read after the reset gives %016h", data));
        end
      end
      if (round % 6 != 4) begin
        wait_core_up();
      end
      wait_status_ready();
      model.versions_settle();
      lanes_drain();

      // State after the resets
      if (round % 6 == 4) begin
        note("ring reset alone left the tables alone");
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          id = ring_post(OP_READ, key_address(lane, lane, 0, 0, lane), '0, EXP_MODEL);
        end
        id = ring_post(OP_READ, row_address(round, round, 0), '0, EXP_MODEL);
        id = ring_post(OP_READ, counter_address(round, 0), '0, EXP_MODEL);
      end
      id = ring_post(OP_READ, 32'h0000_0000, '0, EXP_MODEL);
      ring_drain();
      note($sformatf("reset round %0d done", round));
    end
  endtask

  // Non-first fragments of revision 1

  // Every pair of port classes as first and as non-first fragments, on every lane
  task automatic test_fragments();
    int count;
    int lane;
    pending_t entry;
    header_t first;
    logic [63:0] key;
    bit combinations [int];
    longint kept_before;
    longint first_before;
    longint other_before;
    load_tables("tests/cases/fragment_load.hex");
    model.versions_settle();
    count = read_headers("tests/cases/fragment_hdr.hex", case_file("fragment_res"));
    for (int i = 1; i <= count; i++) begin
      lane = int'(header_image[i][191:190]);
      entry.header = unpack_header(header_image[i]);
      entry.has_file = 1;
      entry.file_result = unpack_result(result_image[i]);
      header_queue[lane].push_back(entry);

      // Port classes as the search gives them, before the fragment rule
      first = entry.header;
      first.flags[FRAGMENT_FLAG] = 1'b0;
      key = model.search_key(lane, first, model.version_done, model.version_done, model.version_done);
      combinations[int'({entry.header.flags[FRAGMENT_FLAG], key[31:16]})] = 1;
    end
    if (combinations.num() != 2 * FANOUT * FANOUT) begin
      fail($sformatf("fragment case holds %0d of the %0d pairs of port classes with and without the flag",
                     combinations.num(), 2 * FANOUT * FANOUT));
    end

    // All lanes at once, with some back pressure
    kept_before = port_classes_kept;
    first_before = fragment_results[0];
    other_before = fragment_results[1];
    for (lane = 0; lane < LANES; lane++) begin
      valid_percent[lane] = 100;
      ready_percent[lane] = 80;
    end
    lanes_drain();
    note($sformatf("%0d first and %0d non-first fragments over %0d port class pairs, %0d kept their port classes",
                   fragment_results[0] - first_before, fragment_results[1] - other_before, FANOUT * FANOUT,
                   port_classes_kept - kept_before));
    if (fragment_results[1] == other_before) begin
      fail("no non-first fragment was looked up");
    end
    if (revision == 0 && port_classes_kept == kept_before) begin
      fail("no non-first fragment kept its port classes on revision 0");
    end
    read_counters();
  endtask

  // DOUBLE_MISS of revision 1

  function automatic logic [63:0] status_expected(bit missed);
    return (revision >= 1 && missed) ? (STATUS_INIT_DONE | STATUS_DOUBLE_MISS) : STATUS_INIT_DONE;
  endfunction

  task automatic status_check(logic [3:0] op, bit missed, string what);
    logic [7:0] status;
    logic [63:0] data;
    ring_do(op, STATUS_ADDRESS, '0, EXP_MODEL, status, data);
    if (status != ST_OK) begin
      fail($sformatf("STATUS %s: status %0d", what, status));
    end else if (data !== status_expected(missed)) begin
      fail($sformatf("%s of STATUS %s reads %016h, revision %0d gives %016h",
                     (op == OP_READ_CLEAR) ? "READ_CLEAR" : "READ", what, data, revision, status_expected(missed)));
    end
  endtask

  // Wait for every result, without the counter allowance of lanes_drain
  task automatic lanes_settle(int limit_cycles = 2000);
    int waited;
    waited = 0;
    while (!lanes_idle()) begin
      @(negedge clk);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("lanes still busy after %0d cycles", limit_cycles));
        return;
      end
    end
  endtask

  task automatic lane_lookups(int lane, int count);
    for (int i = 0; i < count; i++) begin
      header_queue[lane].push_back('{header: model.random_header(), has_file: 0, file_result: '0});
    end
    lanes_settle();
  endtask

  // A miss pushed lead core cycles after a READ_CLEAR of STATUS is posted
  // (before it for a negative lead), then a second READ_CLEAR. Where the miss
  // shows: 1 in the first reply, 2 in the second, 0 in neither, 3 in both.
  task automatic clear_around_miss(int lead, output int where, output real miss_ns, output real reply_ns);
    int ring_cycles;
    int first;
    int second;
    longint misses_before;
    logic [7:0] status;
    logic [63:0] data;
    ring_cycles = (lead < 0) ? int'($ceil(-real'(lead) * period_ns / RING_PERIOD_NS)) : 0;
    misses_before = miss_count;
    @(negedge ring_clk);
    fork
      begin
        repeat (ring_cycles) @(negedge ring_clk);
        #(1.0);
        first = ring_post(OP_READ_CLEAR, STATUS_ADDRESS, '0, EXP_MODEL);
      end
      begin
        #(real'(ring_cycles) * RING_PERIOD_NS + 1.0 + real'(lead) * period_ns);
        header_queue[0].push_back('{header: model.random_header(), has_file: 0, file_result: '0});
      end
    join
    ring_wait(first, status, data);
    lanes_settle();
    second = ring_post(OP_READ_CLEAR, STATUS_ADDRESS, '0, EXP_MODEL);
    ring_wait(second, status, data);
    if (miss_count != misses_before + 1) begin
      fail($sformatf("%0d misses around the READ_CLEAR at lead %0d, expected one", miss_count - misses_before, lead));
    end
    miss_ns = last_miss_edge - requests[first].header_edge;
    reply_ns = requests[first].reply_time - 0.001 + RING_PERIOD_NS / 2.0 - requests[first].header_edge;
    where = int'(requests[first].reply_data[1] === 1'b1) + 2 * int'(requests[second].reply_data[1] === 1'b1);
  endtask

  // Judge one point of the sweep and count its outcome
  int sweep_counts [3][4];

  function automatic void clear_sweep_judge(int lead, int where, real miss_ns, real reply_ns);
    int place;
    string expected;
    place = (miss_ns < 0.0) ? 0 : ((miss_ns <= reply_ns) ? 1 : 2);
    sweep_counts[place][where]++;
    if (revision == 0) begin
      expected = (where == 0) ? "" : "in neither reply on revision 0";
    end else if (place == 0) begin
      expected = (where == 1) ? "" : "in the READ_CLEAR's reply alone";
    end else if (place == 2) begin
      expected = (where == 2) ? "" : "in the next READ_CLEAR's reply alone";
    end else begin
      expected = (where == 1 || where == 2) ? "" : "in exactly one of the two replies";
    end
    if (expected != "") begin
      fail($sformatf("miss %0.3f ns after a READ_CLEAR's header flit, whose reply left %0.3f ns after it (lead %0d): found %s, expected %s",
                     miss_ns, reply_ns, lead,
                     (where == 0) ? "in neither reply" : ((where == 3) ? "in both replies" : ((where == 1) ? "in the first reply" : "in the second reply")),
                     expected));
    end
  endfunction

  // A miss in every core cycle near the edge at which a READ_CLEAR of STATUS
  // is answered, so that one miss sets the bit at that edge
  task automatic clear_sweep();
    int where;
    real miss_ns;
    real reply_ns;
    int offset;
    int span;
    int last_returned;
    int first_left;
    int low;
    int high;
    foreach (sweep_counts[place, where]) begin
      sweep_counts[place][where] = 0;
    end

    // Where a miss pushed with the clear lands, to size the sweep
    clear_around_miss(0, where, miss_ns, reply_ns);
    clear_sweep_judge(0, where, miss_ns, reply_ns);
    offset = int'($floor(miss_ns / period_ns));
    span = int'($ceil(reply_ns / period_ns));
    note($sformatf("READ_CLEAR reply leaves %0d core cycles after its header flit, a miss pushed with it lands after %0d",
                   span, offset));

    // Coarse pass from before the header flit to after the reply
    last_returned = -1000;
    first_left = 1000;
    for (int lead = -offset - 6; lead <= span - offset + 6; lead += 4) begin
      clear_around_miss(lead, where, miss_ns, reply_ns);
      clear_sweep_judge(lead, where, miss_ns, reply_ns);
      if (miss_ns >= 0.0 && miss_ns <= reply_ns) begin
        if (where == 1) begin
          last_returned = lead;
        end else if (where == 2 && lead < first_left) begin
          first_left = lead;
        end
      end
    end

    // Every cycle, twice, where the clear stops returning the miss
    if (revision >= 1) begin
      if (last_returned == -1000 || first_left == 1000) begin
        fail($sformatf("between header flit and reply, %0d misses were returned by the READ_CLEAR and %0d left for the next",
                       sweep_counts[1][1], sweep_counts[1][2]));
      end else begin
        low = (last_returned < first_left) ? last_returned : first_left;
        high = (last_returned < first_left) ? first_left : last_returned;
        for (int lead = low - 1; lead <= high + 1; lead++) begin
          repeat (2) begin
            clear_around_miss(lead, where, miss_ns, reply_ns);
            clear_sweep_judge(lead, where, miss_ns, reply_ns);
            note($sformatf("miss %0.3f ns after the READ_CLEAR's header flit: %s", miss_ns,
                           (where == 1) ? "returned by it" : "left for the next"));
          end
        end
      end
    end
    note($sformatf("misses before the header flit: %0d returned; between: %0d returned, %0d left; after the reply: %0d left",
                   sweep_counts[0][1], sweep_counts[1][1], sweep_counts[1][2], sweep_counts[2][2]));
    if (sweep_counts[0][0] + sweep_counts[0][1] + sweep_counts[0][2] + sweep_counts[0][3] == 0
        || sweep_counts[2][0] + sweep_counts[2][1] + sweep_counts[2][2] + sweep_counts[2][3] == 0) begin
      fail("the sweep did not reach from before the header flit to after the reply");
    end
  endtask

  // DOUBLE_MISS set by a double miss on every lane and by no single miss,
  // then read, cleared and reset. Revision 0 reads 0 throughout.
  task automatic test_double_miss();
    logic [15:0] hash_a;
    logic [15:0] hash_b;
    int bank_a;
    int row_a;
    int bank_b;
    int row_b;
    int waited;
    longint misses_before;
    logic [7:0] status;
    logic [63:0] data;

    // Clear tables and a clear bit
    for (int lane = 0; lane < LANES; lane++) begin
      valid_percent[lane] = 100;
      ready_percent[lane] = 100;
    end
    lanes_settle();
    core_reset_pulse(reset_min_ns);
    wait_core_up();
    wait_status_ready();
    status_check(OP_READ, 0, "after a core reset");

    // Clear tables give every header the all-zero key
    hash_a = key_crc(64'h0, HASH_A_POLY);
    hash_b = key_crc(64'h0, HASH_B_POLY);
    bank_a = 2 * int'(hash_a[2:0]);
    row_a = int'(hash_a[10:3]);
    bank_b = 2 * int'(hash_b[2:0]) + 1;
    row_b = int'(hash_b[10:3]);

    // Single misses, with the key in one candidate alone
    misses_before = miss_count;
    write_row(bank_a, row_a, make_row(64'h0, 48'h0000_0000_0A0A, 8'd1, 1'b1, 1'b1, 6'h0));
    for (int lane = 0; lane < LANES; lane++) begin
      lane_lookups(lane, 4);
    end
    status_check(OP_READ, 0, "after lookups that hit in candidate 0 alone");
    write_row(bank_a, row_a, '0);
    write_row(bank_b, row_b, make_row(64'h0, 48'h0000_0000_0B0B, 8'd2, 1'b1, 1'b1, 6'h0));
    for (int lane = 0; lane < LANES; lane++) begin
      lane_lookups(lane, 4);
    end
    status_check(OP_READ, 0, "after lookups that hit in candidate 1 alone");
    if (miss_count != misses_before) begin
      fail($sformatf("%0d lookups missed both candidates with the key in one", miss_count - misses_before));
    end
    note("single misses leave the bit clear");

    // Double miss: a wrong tag in candidate 0 and an invalid row in candidate 1
    write_row(bank_a, row_a, make_row(64'h1, 48'h0000_0000_A0A0, 8'd1, 1'b1, 1'b1, 6'h0));
    write_row(bank_b, row_b, make_row(64'h0, 48'h0000_0000_B0B0, 8'd2, 1'b1, 1'b0, 6'h0));
    lane_lookups(0, 1);
    if (miss_count != misses_before + 1) begin
      fail("the lookup with no valid row for its key did not miss");
    end
    status_check(OP_READ, 1, "after one double miss");
    status_check(OP_READ, 1, "read a second time");

    // Refused requests leave it
    ring_do(OP_READ_CLEAR, 32'h0000_0000, '0, EXP_MODEL, status, data);
    ring_do(OP_WRITE, STATUS_ADDRESS, STATUS_DOUBLE_MISS, EXP_MODEL, status, data);
    status_check(OP_READ, 1, "after a READ_CLEAR of ID and a WRITE to STATUS");
    status_check(OP_READ_CLEAR, 1, "after one double miss");
    status_check(OP_READ, 0, "after a READ_CLEAR");

    // Any lane sets it
    for (int lane = 0; lane < LANES; lane++) begin
      lane_lookups(lane, 1);
      status_check(OP_READ_CLEAR, 1, $sformatf("after a double miss on lane %0d", lane));
    end
    status_check(OP_READ, 0, "after the last READ_CLEAR");
    note("double misses on every lane set the bit, READ_CLEAR clears it");

    // A missed result held behind res_ready sets nothing until its transfer
    ready_hold[2] = 1;
    header_queue[2].push_back('{header: model.random_header(), has_file: 0, file_result: '0});
    waited = 0;
    while (!res_valid[2] && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(20);
    status_check(OP_READ, 0, "while a missed result waits behind res_ready");
    ready_hold[2] = 0;
    lanes_settle();
    status_check(OP_READ_CLEAR, 1, "once the held result is transferred");

    // A ring reset keeps it
    lane_lookups(1, 1);
    status_check(OP_READ, 1, "before a ring reset");
    ring_reset_pulse(reset_min_ns);
    status_check(OP_READ, 1, "after a ring reset");
    status_check(OP_READ_CLEAR, 1, "after a ring reset");
    status_check(OP_READ, 0, "after a READ_CLEAR");
    note("the bit survives a ring reset");

    // A miss in the cycles around the clear
    clear_sweep();

    // A core reset clears it, and a missed result that it withdraws sets nothing
    lane_lookups(3, 1);
    status_check(OP_READ, 1, "before a core reset");
    ready_hold[3] = 1;
    header_queue[3].push_back('{header: model.random_header(), has_file: 0, file_result: '0});
    waited = 0;
    while (!res_valid[3] && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    core_reset_pulse(reset_min_ns);
    ready_hold[3] = 0;
    wait_core_up();
    wait_status_ready();
    status_check(OP_READ, 0, "after a core reset");
    lane_lookups(2, 1);
    status_check(OP_READ_CLEAR, 1, "after the first miss since the core reset");
    status_check(OP_READ, 0, "after a READ_CLEAR");
    note("a core reset clears the bit");
  endtask

  // Main

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.709;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("max_errors=%d", max_errors)) begin
      max_errors = 1;
    end
    if (!$value$plusargs("revision=%d", revision)) begin
      revision = 0;
    end
    trace_ring = $test$plusargs("trace_ring");
    void'($urandom(seed));
    reset_min_ns = (24.0 * period_ns > 20.0) ? 24.0 * period_ns : 20.0;
    reset_min_ns = reset_min_ns + 0.002;
    core_low_ns = 0.001 * real'(int'(period_ns * 1000.0) - int'(period_ns * 1000.0) / 2);

    // Bench state
    error_count = 0;
    core_cycle = 0;
    ring_cycle = 0;
    core_low_edges = 0;
    ring_low_edges = 0;
    next_request = 0;
    next_seq = 4'h3;
    open_requests = 0;
    ring_presenting = 0;
    stop_pending = 0;
    stop_buffered = 0;
    out_have_header = 0;
    out_held = 0;
    ring_valid_percent = 100;
    ring_ready_percent = 100;
    replies_seen = 0;
    forwards_seen = 0;
    stop_replies = 0;
    rule_percent = 60;
    focus_percent = 0;
    focus_key = '0;
    focus_code = 0;
    max_latency = 0;
    check_latency = 0;
    core_epoch = 0;
    status_judged = 0;
    status_missed = 0;
    fragment_results = '{0, 0};
    port_classes_kept = 0;
    miss_count = 0;
    last_miss_edge = 0.0;
    core_ready = 0;
    core_in_reset = 0;
    core_waiting_init = 0;
    cycles_since_rise = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      header_presenting[lane] = 0;
      valid_percent[lane] = 100;
      ready_percent[lane] = 100;
      ready_hold[lane] = 0;
      result_held[lane] = 0;
      accepted_count[lane] = 0;
      delivered_count[lane] = 0;
      last_latency[lane] = 0;
      lane_up[lane] = 0;
      traffic_on[lane] = 0;
      ready_before[lane] = 0;
    end
    model = new();
    model.revision = revision;
    model.shadow_clear();
    model.counters_clear();
    model.misses_clear();

    // Both resets from time zero
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_fall_time.push_back(0.0);
    core_ready_time.push_back(1.0e30);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_out_ready = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      hdr_valid[lane] = 1'b0;
      res_ready[lane] = 1'b0;
    end
    note($sformatf("clk period %0.3f ns, seed %0d, reset length %0.3f ns, revision %0d", period_ns, seed, reset_min_ns,
                   revision));
    if (revision < 0 || revision > REVISION_LAST) begin
      fail($sformatf("no revision %0d", revision));
    end

    fork
      begin : watchdog
        #(400000.0);
        fail("watchdog: run did not finish in 400 us");
      end
    join_none

    #(60.0 * period_ns + 40.0);
    rst_n = 1'b1;
    #(3.0);
    ring_rst_n = 1'b1;
    wait_core_up();
    note("core out of reset");
    wait_status_ready();

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "burst": test_burst();
      "search": test_search();
      "counters": test_counters();
      "table_writes": test_table_writes();
      "registers": test_registers();
      "ring_path": test_ring_path();
      "ring_reset": test_ring_reset();
      "core_reset": test_core_reset();
      "resets": test_resets();
      "fragments": test_fragments();
      "double_miss": test_double_miss();
      "respin": begin
        test_fragments();
        test_double_miss();
      end
      default: fail($sformatf("no run named %s", test_name));
    endcase

    // Read, clear and read DOUBLE_MISS after the run
    if (revision >= 1) begin
      lanes_drain();
      for (int i = 0; i < 3; i++) begin
        int id;
        id = ring_post((i == 1) ? OP_READ_CLEAR : OP_READ, STATUS_ADDRESS, '0, EXP_MODEL);
      end
      ring_drain();
    end

    // Nothing left behind
    lanes_drain();
    ring_drain();
    for (int lane = 0; lane < LANES; lane++) begin
      if (res_valid[lane]) begin
        fail($sformatf("lane %0d offers a result with nothing outstanding", lane));
      end
    end
    if (forward_expect.size() != 0) begin
      fail($sformatf("%0d forwarded messages never left the stop", forward_expect.size()));
    end
    if (revision >= 1) begin
      wait_cycles(8);
      if (status_replies.size() != 0) begin
        fail($sformatf("%0d STATUS replies never judged", status_replies.size()));
      end
      note($sformatf("%0d non-first fragments, %0d misses, %0d STATUS replies judged for DOUBLE_MISS, %0d with it set",
                     fragment_results[1], miss_count, status_judged, status_missed));
    end
    note($sformatf("%0d, %0d, %0d, %0d results checked, %0d replies", delivered_count[0], delivered_count[1],
                   delivered_count[2], delivered_count[3], replies_seen));
    if (error_count > 0) begin
      $display("BENCH FAIL");
      $error("%s: %0d mismatches", test_name, error_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
