// Four-state reset check of cls_top

module cls_xprop_tb;

  timeunit 1ps;
  timeprecision 100fs;

  import cls_pkg::*;

`ifndef XPROP_RESET_PS
  `define XPROP_RESET_PS 20000
`endif

  localparam realtime CLK_HALF = 354.5;
  localparam realtime RING_HALF = 2000.0;
  localparam realtime RESET_LENGTH = `XPROP_RESET_PS;
  localparam int CORE_KNOWN_EDGE = 8;
  localparam int RING_KNOWN_EDGE = 5;
  localparam int INIT_LIMIT = 400;
  localparam int IDLE_CYCLES = 600;
  localparam int RESULT_LIMIT = 100;
  localparam int REPLY_LIMIT = 60;
  localparam int MAX_ERRORS = 20;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;

  // Header and result links
  logic [3:0] hdr_valid;
  logic [3:0] hdr_ready;
  logic [3:0][31:0] hdr_src_ip;
  logic [3:0][31:0] hdr_dst_ip;
  logic [3:0][15:0] hdr_src_port;
  logic [3:0][15:0] hdr_dst_port;
  logic [3:0][15:0] hdr_vlan;
  logic [3:0][15:0] hdr_ethertype;
  logic [3:0][15:0] hdr_proto_dscp;
  logic [3:0][15:0] hdr_inport_tcp;
  logic [3:0][7:0] hdr_flags;
  logic [3:0][13:0] hdr_len;
  logic [3:0] res_valid;
  logic [3:0] res_ready;
  logic [3:0] res_hit;
  logic [3:0][47:0] res_ports;
  logic [3:0][63:0] res_class;
  logic [3:0][7:0] res_flags;

  // Ring and scan
  logic ring_in_valid;
  logic ring_in_ready;
  logic [63:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_ready;
  logic [63:0] ring_out_data;
  logic scan_en;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  int core_edges = 0;
  int ring_edges = 0;
  int samples = 0;
  int errors = 0;
  int results = 0;
  int reply_flits = 0;
  int ring_release_edges = -1;
  logic traffic = 1'b0;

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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Hold every input but the resets at its idle value
  initial begin
    hdr_valid = '0;
    hdr_src_ip = '0;
    hdr_dst_ip = '0;
    hdr_src_port = '0;
    hdr_dst_port = '0;
    hdr_vlan = '0;
    hdr_ethertype = '0;
    hdr_proto_dscp = '0;
    hdr_inport_tcp = '0;
    hdr_flags = '0;
    hdr_len = '0;
    res_ready = '1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_out_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // Run the core clock from power-up
  always #(CLK_HALF) clk = !clk;

  // Run the ring clock from power-up at a phase drawn from the seed
  initial begin
    realtime phase;
    phase = $urandom_range(3999, 0);
    $display("xprop: ring clock phase %0.1f ps, resets low for %0.1f ps", phase, RESET_LENGTH);
    #(phase);
    forever #(RING_HALF) ring_clk = !ring_clk;
  end

  // Hold both resets low from power-up
  // A zero length skips the reset, which is the case that must fail.
  initial begin
    if (RESET_LENGTH > 0) begin
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      #(RESET_LENGTH);
    end
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_release_edges = ring_edges;
    $display("xprop: resets released at %0.1f ps, after %0d clk and %0d ring_clk edges", $realtime, core_edges, ring_edges);
  end

  always @(posedge clk) begin
    core_edges++;
  end

  always @(posedge ring_clk) begin
    ring_edges++;
  end

  // Report a bad sample and stop once the log has enough of them
  function automatic void fault(string what);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $error("xprop: %s at %0.1f ps", what, $realtime);
    end
    if (errors == MAX_ERRORS) begin
      $display("xprop: FAIL, stopping after %0d bad samples", errors);
      $finish;
    end
  endfunction

  function automatic void unknown(string what);
    fault({what, " is unknown"});
  endfunction

  function automatic void high(string what, string when);
    fault({what, " is high ", when});
  endfunction

  // Check the core ports from the eighth clk edge of the reset on
  always @(negedge clk) begin
    if (core_edges >= CORE_KNOWN_EDGE) begin
      samples++;
      for (int lane = 0; lane < LANES; lane++) begin
        if ($isunknown(hdr_ready[lane])) begin
          unknown($sformatf("hdr%0d_ready", lane));
        end
        else if (hdr_ready[lane] && !rst_n) begin
          high($sformatf("hdr%0d_ready", lane), "in reset");
        end
        if ($isunknown(res_valid[lane])) begin
          unknown($sformatf("res%0d_valid", lane));
        end
        else if (res_valid[lane] && !traffic) begin
          high($sformatf("res%0d_valid", lane), "before any header");
        end
        else if (res_valid[lane] && $isunknown({res_hit[lane], res_ports[lane], res_class[lane], res_flags[lane]})) begin
          unknown($sformatf("res%0d data with res%0d_valid high", lane, lane));
        end
      end
      if ($isunknown(scan_out)) begin
        unknown("scan_out");
      end
    end
  end

  // Check the ring ports from the fifth ring_clk edge of the reset on
  // Both stay low until the fourth edge after ring_rst_n rises.
  always @(negedge ring_clk) begin
    logic closed;
    closed = ring_release_edges < 0 || ring_edges - ring_release_edges < 4;
    if (ring_edges >= RING_KNOWN_EDGE) begin
      samples++;
      if ($isunknown(ring_in_ready)) begin
        unknown("ring_in_ready");
      end
      else if (ring_in_ready && closed) begin
        high("ring_in_ready", "in reset");
      end
      if ($isunknown(ring_out_valid)) begin
        unknown("ring_out_valid");
      end
      else if (ring_out_valid && closed) begin
        high("ring_out_valid", "in reset");
      end
      else if (ring_out_valid && !traffic) begin
        high("ring_out_valid", "with no request sent");
      end
      else if (ring_out_valid && $isunknown(ring_out_data)) begin
        unknown("ring_out_data with ring_out_valid high");
      end
    end
  end

  // Count transfers on the result links and the outgoing ring
  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (res_valid[lane] === 1'b1 && res_ready[lane]) begin
        results++;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1 && ring_out_ready) begin
      reply_flits++;
      $display("xprop: ring_out flit %h", ring_out_data);
    end
  end

  // Send one header on every lane
  task automatic send_headers();
    logic [3:0] pending;
    pending = '1;
    @(negedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      hdr_src_ip[lane] = 32'h0a00_0001 + lane;
      hdr_dst_ip[lane] = 32'hc0a8_0001;
      hdr_src_port[lane] = 16'd1024;
      hdr_dst_port[lane] = 16'd80;
      hdr_ethertype[lane] = 16'h0800;
      hdr_proto_dscp[lane] = 16'h0600;
      hdr_len[lane] = 14'd64;
    end
    hdr_valid = pending;
    while (pending != '0) begin
      @(posedge clk);
      pending &= ~hdr_ready;
      @(negedge clk);
      hdr_valid = pending;
    end
  endtask

  // Send one ring flit and wait for the stop to take it
  task automatic send_flit(logic [63:0] flit);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = flit;
    do begin
      @(posedge ring_clk);
    end while (ring_in_ready !== 1'b1);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  // Reset, idle, then one lookup a lane and one ring read
  initial begin
    int waited;
    int waited_ring;

    wait (rst_n === 1'b1);
    waited = 0;
    while (hdr_ready !== '1 && waited < INIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (hdr_ready !== '1) begin
      $error("xprop: hdr_ready is %b, not all high %0d cycles after rst_n rose", hdr_ready, INIT_LIMIT);
      errors++;
    end
    else begin
      $display("xprop: every hdr_ready high %0d cycles after rst_n rose", waited);
    end

    $display("xprop: idle for %0d cycles", IDLE_CYCLES);
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("xprop: idle done, %0d samples so far", samples);

    $display("xprop: one header a lane and a ring READ of STATUS");
    traffic = 1'b1;
    fork
      begin
        send_headers();
        waited = 0;
        while (results < LANES && waited < RESULT_LIMIT) begin
          @(posedge clk);
          waited++;
        end
      end
      begin
        send_flit({8'h01, 8'h02, 4'd1, 4'd5, 8'd0, 32'd1});
        send_flit('0);
        waited_ring = 0;
        while (reply_flits < 2 && waited_ring < REPLY_LIMIT) begin
          @(posedge ring_clk);
          waited_ring++;
        end
      end
    join
    if (results != LANES) begin
      $error("xprop: %0d results of %0d arrived", results, LANES);
      errors++;
    end
    if (reply_flits != 2) begin
      $error("xprop: %0d reply flits of 2 arrived", reply_flits);
      errors++;
    end

    repeat (200) @(posedge clk);
    if (errors == 0) begin
      $display("xprop: PASS, %0d samples, %0d results, %0d reply flits", samples, results, reply_flits);
    end
    else begin
      $display("xprop: FAIL, %0d errors in %0d samples", errors, samples);
    end
    $finish;
  end

endmodule
