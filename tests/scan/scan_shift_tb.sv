// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 12;
  parameter int CYCLES = 1;
  parameter real PERIOD = 10.0;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [CYCLES];
  string             stimulus_file;
  string             response_file;
  int                response;

  // Shift mode, cfg_clk and tck held low, every other input at zero
  `include "scan_shift_dut.svh"

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)) begin
      $display("scan_shift: +stimulus and +response are needed");
      $finish;
    end
    $readmemb(stimulus_file, stimulus);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $display("scan_shift: cannot write %s", response_file);
      $finish;
    end
    clk = 1'b0;
    scan_in = '0;
    #(PERIOD);

    // Drive scan_in a quarter period after each rising edge and sample
    // scan_out a quarter period before the next one, clear of both edges
    // because the TAP's falling-edge flop heads a chain
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      clk = 1'b1;
      #(PERIOD / 4);
      scan_in = stimulus[cycle];
      #(PERIOD / 4);
      clk = 1'b0;
      #(PERIOD / 4);
      $fdisplay(response, "%b", scan_out);
      #(PERIOD / 4);
      if ((cycle + 1) % 500 == 0 || cycle + 1 == CYCLES) begin
        $display("scan_shift: %0d of %0d cycles", cycle + 1, CYCLES);
        $fflush();
      end
    end

    $fclose(response);
    $display("scan_shift: simulation done");
    $finish;
  end

endmodule
