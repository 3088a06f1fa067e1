// Counter word adder

module cls_counter_add
  import cls_pkg::*;
(
  input  logic [CTR_WORD_W-1:0] value,
  input  logic [LEN_W-1:0] len,
  output logic [CTR_WORD_W-1:0] sum
);

  localparam int LOW_W = LEN_W;
  localparam int HIGH_W = BYTES_W - LEN_W;

  logic [LOW_W:0] low;
  logic [HIGH_W-1:0] high;
  logic [HIGH_W-1:0] high_next;

  // Count one packet
  assign sum[PKT_W-1:0] = value[PKT_W-1:0] + 1'b1;

  // Add the length to the low byte bits and pick the upper bits by the carry
  assign low = {1'b0, value[PKT_W+LOW_W-1:PKT_W]} + {1'b0, len};
  assign high = value[CTR_WORD_W-1:PKT_W+LOW_W];
  assign high_next = high + 1'b1;
  assign sum[PKT_W+LOW_W-1:PKT_W] = low[LOW_W-1:0];
  assign sum[CTR_WORD_W-1:PKT_W+LOW_W] = low[LOW_W] ? high_next : high;

endmodule
