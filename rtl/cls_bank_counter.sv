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
  logic now_valid;
  logic now_ring;
  logic now_clear;
  logic now_forward;
  logic [LEN_W-1:0] now_len;

  logic [CTR_WORD_W-1:0] read_data;
  logic [CTR_WORD_W-1:0] source;
  logic [CTR_WORD_W-1:0] sum;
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

  // Register the selected operation for the next cycle, which computes its result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now_valid <= 1'b0;
      now_ring <= 1'b1;
      now_clear <= 1'b1;
      now_forward <= 1'b0;
    end
    else begin
      now_valid <= select_valid;
      now_ring <= take_ring || init_active;
      now_clear <= ring_clear || init_active;
      now_forward <= phase == 2'd1 && select_valid && a_valid && (select_row == a_row);
    end
  end

  always_ff @(posedge clk) begin
    now_len <= head_len;
  end

  // Take A's result in place of the memory data when B reads the same row before A's write
  assign source = now_forward ? result_q : read_data;

  assign sum[PKT_W-1:0] = source[PKT_W-1:0] + 1'b1;
  assign sum[CTR_WORD_W-1:PKT_W] = source[CTR_WORD_W-1:PKT_W] + BYTES_W'(now_len);

  always_comb begin
    if (!now_ring) begin
      result = sum;
    end
    else if (now_clear) begin
      result = '0;
    end
    else begin
      result = source;
    end
  end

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
