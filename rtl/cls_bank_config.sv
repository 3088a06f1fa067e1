// Bank configuration node

module cls_bank_config
  import cls_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic clk,
  input  logic rst_n,

  // Chain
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
  output logic [CFG_DATA_W-1:0] cfg_out_data,

  // Cross-product memory access
  output logic xp_request,
  output logic xp_write,
  output logic [ROW_W-1:0] xp_row,
  output logic [XP_WORD_W-1:0] xp_write_data,
  input  logic xp_accept,
  input  logic [XP_WORD_W-1:0] xp_read_data,

  // Counter operation
  output logic ctr_request,
  output logic ctr_clear,
  output logic [ROW_W-1:0] ctr_row,
  input  logic ctr_accept,
  input  logic ctr_result_valid,
  input  logic [CTR_WORD_W-1:0] ctr_result_value
);

  logic [2:0] region;
  logic xp_owned;
  logic ctr_owned;
  logic claim;
  logic xp_bad;
  logic ctr_bad;
  logic in_part;
  logic [ROW_W-1:0] in_row;
  logic sequence_ok;

  logic busy;
  logic reply_valid;
  logic xp_reading;
  logic [CFG_TAG_W-1:0] tag;
  logic [CFG_ADDR_W-1:0] addr;
  logic [1:0] status;
  logic [CFG_DATA_W-1:0] data;

  logic staged_valid;
  logic [ROW_W-1:0] staged_row;
  logic [CFG_DATA_W-1:0] staged_data;

  logic pass;

  // Decode the incoming request
  assign region = cfg_in_addr[16:14];
  assign xp_owned = (region == REGION_XP) && (cfg_in_addr[12:9] == 4'(BANK));
  assign ctr_owned = (region == REGION_COUNTER) && (cfg_in_addr[11:8] == 4'(BANK));
  assign claim = cfg_in_valid && !cfg_in_reply && !busy && (xp_owned || ctr_owned);
  assign xp_bad = cfg_in_addr[13] || !(cfg_in_op == CFG_READ || cfg_in_op == CFG_WRITE);
  assign ctr_bad = (cfg_in_addr[13:12] != 2'd0) || !(cfg_in_op == CFG_READ || cfg_in_op == CFG_READ_CLEAR);
  assign in_part = cfg_in_addr[0];
  assign in_row = cfg_in_addr[8:1];
  assign sequence_ok = staged_valid && (staged_row == in_row);

  // Track the request in progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      reply_valid <= 1'b0;
      xp_request <= 1'b0;
      xp_reading <= 1'b0;
      ctr_request <= 1'b0;
      staged_valid <= 1'b0;
    end
    else begin
      if (claim) begin
        busy <= 1'b1;
        if (xp_owned && xp_bad) begin
          reply_valid <= 1'b1;
        end
        else if (xp_owned && cfg_in_op == CFG_READ) begin
          xp_request <= 1'b1;
        end
        else if (xp_owned && !in_part) begin
          staged_valid <= 1'b1;
          reply_valid <= 1'b1;
        end
        else if (xp_owned && sequence_ok) begin
          staged_valid <= 1'b0;
          xp_request <= 1'b1;
        end
        else if (xp_owned) begin
          reply_valid <= 1'b1;
        end
        else if (ctr_bad) begin
          reply_valid <= 1'b1;
        end
        else begin
          ctr_request <= 1'b1;
        end
      end

      if (xp_accept) begin
        xp_request <= 1'b0;
        xp_reading <= !xp_write;
        reply_valid <= xp_write;
      end

      if (xp_reading) begin
        xp_reading <= 1'b0;
        reply_valid <= 1'b1;
      end

      if (ctr_accept) begin
        ctr_request <= 1'b0;
      end

      if (ctr_result_valid) begin
        reply_valid <= 1'b1;
      end

      if (reply_valid && !pass) begin
        reply_valid <= 1'b0;
        busy <= 1'b0;
      end
    end
  end

  // Capture the request and later its read data
  // An idle node loads every passing message, so that the wide capture does not
  // wait for the decode. Only the message that it claims is kept, since busy
  // rises with the claim.
  always_ff @(posedge clk) begin
    if (!busy) begin
      tag <= cfg_in_tag;
      addr <= cfg_in_addr;
      data <= cfg_in_data;
      xp_write <= cfg_in_op == CFG_WRITE;
      ctr_clear <= cfg_in_op == CFG_READ_CLEAR;
    end
    else if (xp_reading) begin
      data <= addr[0] ? xp_read_data[127:64] : xp_read_data[63:0];
    end
    else if (ctr_result_valid) begin
      data <= ctr_result_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!busy) begin
      if (xp_owned && xp_bad) begin
        status <= STATUS_BAD_ADDRESS;
      end
      else if (xp_owned && cfg_in_op == CFG_WRITE && in_part && !sequence_ok) begin
        status <= STATUS_BAD_SEQUENCE;
      end
      else if (ctr_owned && ctr_bad) begin
        status <= STATUS_BAD_ADDRESS;
      end
      else begin
        status <= STATUS_OK;
      end
    end
  end

  // Stage part 0 of a row write
  always_ff @(posedge clk) begin
    if (claim && xp_owned && !xp_bad && cfg_in_op == CFG_WRITE && !in_part) begin
      staged_row <= in_row;
      staged_data <= cfg_in_data;
    end
  end

  // Part 1 rides in the data register, part 0 in the staging buffer
  assign xp_row = addr[8:1];
  assign xp_write_data = {data, staged_data};
  assign ctr_row = addr[7:0];

  // Pass other messages, send the reply into a free slot
  assign pass = cfg_in_valid && !claim;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_out_valid <= 1'b0;
    end
    else begin
      cfg_out_valid <= pass || reply_valid;
    end
  end

  // Select by the incoming valid alone, because a claimed message sends nothing
  // in its slot and its output fields are never looked at.
  always_ff @(posedge clk) begin
    if (cfg_in_valid) begin
      cfg_out_reply <= cfg_in_reply;
      cfg_out_tag <= cfg_in_tag;
      cfg_out_op <= cfg_in_op;
      cfg_out_addr <= cfg_in_addr;
      cfg_out_data <= cfg_in_data;
    end
    else begin
      cfg_out_reply <= 1'b1;
      cfg_out_tag <= tag;
      cfg_out_op <= status;
      cfg_out_addr <= addr;
      cfg_out_data <= data;
    end
  end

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

  one_request: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(cfg_in_valid && !cfg_in_reply && busy && (xp_owned || ctr_owned)));
`endif

endmodule
