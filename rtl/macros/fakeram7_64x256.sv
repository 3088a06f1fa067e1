// Node memory macro model

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] words [64];

  // Store the whole word on a write
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      words[addr_in] <= wd_in;
    end
  end

  // Read data is unknown after a write or an idle cycle
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= words[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
