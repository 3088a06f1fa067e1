// Bank counter pipeline

module cls_bank_counter
  import cls_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic init_active,
  input  logic [ROW_W-1:0] init_row,

  // Updates from the tag compare
  input  logic push,
  input  logic [ROW_W-1:0] push_row,
  input  logic [LEN_W-1:0] push_len,
  output logic [2:0] count,

  // Ring operation
  input  logic ring_request,
  input  logic ring_clear,
  input  logic [ROW_W-1:0] ring_row,
  output logic ring_accept,
  output logic result_valid,
  output logic [CTR_WORD_W-1:0] result_value
);

  localparam int ENTRY_W = ROW_W + LEN_W;
  localparam int COPIES = 4;
  localparam int SLICE = CTR_WORD_W / COPIES;

  logic [1:0] phase;
  logic [ENTRY_W-1:0] head;
  logic [ROW_W-1:0] head_row;
  logic [LEN_W-1:0] head_len;
  logic queue_pop;
  logic read_slot;
  logic take_ring;
  logic take_queue;
  logic select_valid;
  logic [ROW_W-1:0] select_row;

  logic a_valid;
  logic [ROW_W-1:0] a_row;
  logic b_valid;
  logic [ROW_W-1:0] b_row;
  logic ring_same_row;
  logic queue_same_row;
  logic forward;
  logic update;
  logic keep;
  logic now_valid;
  logic now_ring;
  logic now_forward;
  logic [LEN_W-1:0] now_len;
  logic [COPIES-1:0] add_memory;
  logic [COPIES-1:0] add_forward;
  logic [COPIES-1:0] keep_memory;
  logic [COPIES-1:0] keep_forward;

  logic [CTR_WORD_W-1:0] read_data;
  logic [CTR_WORD_W-1:0] source;
  logic [CTR_WORD_W-1:0] sum_memory;
  logic [CTR_WORD_W-1:0] sum_forward;
  logic [CTR_WORD_W-1:0] result;
  logic [CTR_WORD_W-1:0] result_q;

  logic mem_enable;
  logic mem_write;
  logic [ROW_W-1:0] mem_address;
  logic [CTR_WORD_W-1:0] mem_write_data;

  // Counter queue
  cls_shift_fifo #(
    .WIDTH(ENTRY_W),
    .DEPTH(4),
    .COUNT_W(3)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(push),
    .push_data({push_row, push_len}),
    .pop(queue_pop),
    .head(head),
    .count(count)
  );

  assign head_row = head[ENTRY_W-1:LEN_W];
  assign head_len = head[LEN_W-1:0];

  // Step the frame: read A, read B, write A, write B
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end
    else begin
      phase <= phase + 2'd1;
    end
  end

  // Fill each read slot, ring operation first
  assign read_slot = !init_active && !phase[1];
  assign take_ring = read_slot && ring_request;
  assign take_queue = read_slot && !ring_request && (count != 3'd0);
  assign select_valid = take_ring || take_queue;
  assign select_row = ring_request ? ring_row : head_row;
  assign queue_pop = take_queue;
  assign ring_accept = take_ring;

  // Hold each operation's row for its write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end
    else if (phase == 2'd0) begin
      a_valid <= select_valid;
    end
    else if (phase == 2'd1) begin
      b_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd0) begin
      a_row <= select_row;
    end
    if (phase == 2'd1) begin
      b_row <= select_row;
    end
  end

  // Compare both row sources with A's row, then pick by the operation taken
  assign ring_same_row = ring_row == a_row;
  assign queue_same_row = head_row == a_row;
  assign forward = phase == 2'd1 && select_valid && a_valid && (ring_request ? ring_same_row : queue_same_row);
  assign update = !take_ring && !init_active;
  assign keep = take_ring && !ring_clear && !init_active;

  // Register the selected operation for the next cycle, which computes its result
  // Each result select is registered in four copies of 16 bits each, so that no
  // select net drives the whole word behind the adder.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now_valid <= 1'b0;
      now_ring <= 1'b1;
      now_forward <= 1'b0;
      add_memory <= '0;
      add_forward <= '0;
      keep_memory <= '0;
      keep_forward <= '0;
    end
    else begin
      now_valid <= select_valid;
      now_ring <= take_ring || init_active;
      now_forward <= forward;
      add_memory <= {COPIES{update && !forward}};
      add_forward <= {COPIES{update && forward}};
      keep_memory <= {COPIES{keep && !forward}};
      keep_forward <= {COPIES{keep && forward}};
    end
  end

  always_ff @(posedge clk) begin
    now_len <= head_len;
  end

  // Add to both candidates, then take A's result in place of the memory data when B reads the same row before A's write
  cls_counter_add u_add_memory (
    .value(read_data),
    .len(now_len),
    .sum(sum_memory)
  );

  cls_counter_add u_add_forward (
    .value(result_q),
    .len(now_len),
    .sum(sum_forward)
  );

  // A clear and initialization leave every select low, so the result is zero
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_result
    localparam int LOW = copy * SLICE;

    assign result[LOW+SLICE-1:LOW] = ({SLICE{add_memory[copy]}} & sum_memory[LOW+SLICE-1:LOW])
                                   | ({SLICE{add_forward[copy]}} & sum_forward[LOW+SLICE-1:LOW])
                                   | ({SLICE{keep_memory[copy]}} & read_data[LOW+SLICE-1:LOW])
                                   | ({SLICE{keep_forward[copy]}} & result_q[LOW+SLICE-1:LOW]);
  end

  assign source = now_forward ? result_q : read_data;

  // Keep A's result through its write in phase 2 and B's through phase 3
  always_ff @(posedge clk) begin
    result_q <= result;
  end

  // Return the value seen by a ring operation
  assign result_valid = now_valid && now_ring;
  assign result_value = source;

  // Drive the memory port
  always_comb begin
    if (init_active) begin
      mem_enable = 1'b1;
      mem_write = 1'b1;
      mem_address = init_row;
    end
    else if (!phase[1]) begin
      mem_enable = select_valid;
      mem_write = 1'b0;
      mem_address = select_row;
    end
    else if (!phase[0]) begin
      mem_enable = a_valid;
      mem_write = 1'b1;
      mem_address = a_row;
    end
    else begin
      mem_enable = b_valid;
      mem_write = 1'b1;
      mem_address = b_row;
    end
  end

  // A clear is forced during initialization, so the result is zero
  assign mem_write_data = result_q;

  cls_ctr_mem u_mem (
    .clk(clk),
    .enable(mem_enable),
    .write(mem_write),
    .address(mem_address),
    .write_data(mem_write_data),
    .read_data(read_data)
  );

endmodule
