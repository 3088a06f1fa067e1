// Core reset and initialization

module cls_reset_ctrl
  import cls_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic [BANKS-1:0] bank_rst_n,
  output logic [LANES-1:0][1:0] branch_rst_n,
  output logic [LANES-1:0] merge_rst_n,
  output logic [LANES+1:0] chain_rst_n,
  output logic status_rst_n,
  output logic bridge_rst_n,
  output logic [LANES-1:0] lane_rst_n,
  output logic init_done
);

  // Banks clear their memories in 256 cycles, the lanes theirs in 64
  localparam int BANK_INIT_CYCLES = 256;
  localparam int LANE_INIT_CYCLES = 64;
  localparam int DONE_COUNT = BANK_INIT_CYCLES + LANE_INIT_CYCLES + 8;

  localparam int QUARTERS = 4;

  logic sync_n;
  logic [QUARTERS-1:0] quarter_rst_n;
  logic [LANES-1:0] lane_net_rst_n;
  logic sequence_early_rst_n;
  logic sequence_rst_n;
  logic [8:0] count;
  logic banks_ready;
  logic lane_hold;

  cls_sync u_sync (
    .clk(clk),
    .d(rst_n),
    .q(sync_n)
  );

  // Reach the bridge and the status node one register after the synchronizer
  always_ff @(posedge clk) begin
    status_rst_n <= sync_n;
    bridge_rst_n <= sync_n;
  end

  // Reach the banks and networks through a two-level tree
  // The band is too wide for one register to reach every bank in a cycle, so a
  // register for each quarter of the band feeds one register in each bank, and
  // the networks and the initialization count take the same two steps.
  always_ff @(posedge clk) begin
    quarter_rst_n <= {QUARTERS{sync_n}};
    lane_net_rst_n <= {LANES{sync_n}};
    sequence_early_rst_n <= sync_n;
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_rst_n[bank] <= quarter_rst_n[bank / (BANKS / QUARTERS)];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      branch_rst_n[lane] <= {2{lane_net_rst_n[lane]}};
      merge_rst_n[lane] <= lane_net_rst_n[lane];
    end
    chain_rst_n <= {lane_net_rst_n[0], lane_net_rst_n[0], lane_net_rst_n[1], lane_net_rst_n[2], lane_net_rst_n[2], lane_net_rst_n[3]};
    sequence_rst_n <= sequence_early_rst_n;
  end

  // Count from the end of the bank reset
  always_ff @(posedge clk) begin
    if (!sequence_rst_n) begin
      count <= '0;
    end
    else if (count != 9'(DONE_COUNT)) begin
      count <= count + 1'b1;
    end
  end

  assign banks_ready = count >= 9'(BANK_INIT_CYCLES);

  // Hold the lanes in reset until the banks are clear
  always_ff @(posedge clk) begin
    lane_hold <= !sync_n || !banks_ready;
    lane_rst_n <= {LANES{!lane_hold}};
  end

  // Raise INIT_DONE once the lanes' own pass is over
  always_ff @(posedge clk) begin
    if (!sequence_rst_n) begin
      init_done <= 1'b0;
    end
    else begin
      init_done <= count == 9'(DONE_COUNT);
    end
  end

endmodule
