// Scan shift testbench

`timescale 1ns/1ps

module scan_tb;

  localparam realtime PERIOD = 10ns;
  localparam realtime SAMPLE = 4ns;
  localparam int PROGRESS = 1000;

  // Chain count, cycle count and the netlist's instance come from the generator
  `include "scan_sizes.svh"

  logic shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  int stream;

  `include "scan_dut.svh"

  // Toggle the shift clock
  always #(PERIOD / 2) shift_clk = ~shift_clk;

  // Shift the pattern in and record every output
  initial begin
    $readmemb("scan_pattern.mem", pattern);
    stream = $fopen("scan_stream.txt", "w");
    if (stream == 0) begin
      $fatal(1, "scan_tb: cannot write scan_stream.txt");
    end
    $display("scan_tb: shifting %0d cycles into %0d chains", CYCLES, CHAINS);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #(SAMPLE);
      $fwrite(stream, "%b\n", scan_out);
      if (cycle % PROGRESS == PROGRESS - 1) begin
        $display("scan_tb: cycle %0d of %0d", cycle + 1, CYCLES);
      end
      #(PERIOD - SAMPLE);
    end

    $fclose(stream);
    $display("scan_tb: done");
    $finish;
  end

endmodule
