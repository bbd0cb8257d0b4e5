// Reset X check testbench
`timescale 1ns/1ps

module bpu_xcheck_tb;

  localparam real CLK_HALF_NS = 0.53335;
  localparam real TCK_HALF_NS = 10.0;
  localparam int RESET_TCK_CYCLES = 8;
  localparam int WALK_CLK_CYCLES = 300;

  // Clocks and resets
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;
  logic trst_n = 1'b0;

  // Fetch target streams
  logic        fe_s0_valid;
  logic        fe_s0_ready = 1'b0;
  logic [47:2] fe_s0_pc;
  logic [2:0]  fe_s0_end;
  logic        fe_s0_taken;
  logic [6:0]  fe_s0_age;
  logic [4:0]  fe_s0_ftq;
  logic        fe_s1_valid;
  logic        fe_s1_ready = 1'b0;
  logic [47:2] fe_s1_pc;
  logic [2:0]  fe_s1_end;
  logic        fe_s1_taken;
  logic [6:0]  fe_s1_age;
  logic [4:0]  fe_s1_ftq;

  // Redirect and update
  logic        be_redir_valid = 1'b0;
  logic        be_redir_stream = 1'b0;
  logic [4:0]  be_redir_ftq = '0;
  logic [2:0]  be_redir_slot = '0;
  logic        be_redir_taken = 1'b0;
  logic [47:2] be_redir_target = '0;
  logic        be_upd_valid = 1'b0;
  logic        be_upd_ready;
  logic        be_upd_stream = 1'b0;
  logic [4:0]  be_upd_ftq = '0;
  logic [2:0]  be_upd_slot = '0;
  logic        be_upd_branch = 1'b0;
  logic [1:0]  be_upd_type = '0;
  logic        be_upd_taken = 1'b0;
  logic        be_upd_mispredict = 1'b0;
  logic [47:2] be_upd_target = '0;
  logic        be_upd_last = 1'b0;

  // AXI4-Lite
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [11:0] axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  // TAP and scan
  logic        tms = 1'b0;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  bpu dut (.*);

  // Core clock and cfg_clk at half its rate
  initial begin : core_clocks
    #(CLK_HALF_NS);
    forever begin
      clk = 1'b1;
      cfg_clk = !cfg_clk;
      #(CLK_HALF_NS);
      clk = 1'b0;
      #(CLK_HALF_NS);
    end
  end

  // Start tck out of phase with clk
  initial begin : tap_clock
    #(7.31);
    forever begin
      #(TCK_HALF_NS);
      tck = !tck;
    end
  end

  // Control outputs, in the order of the names below
  localparam int CONTROL_COUNT = 11;
  string control_names [CONTROL_COUNT] = '{
    "fe_s0_valid", "fe_s1_valid", "be_upd_ready",
    "axi_awready", "axi_wready", "axi_bvalid", "axi_bresp",
    "axi_arready", "axi_rvalid", "axi_rresp", "tdo"
  };

  function automatic logic [1:0] control_value(input int index);
    case (index)
      0: return {1'b0, fe_s0_valid};
      1: return {1'b0, fe_s1_valid};
      2: return {1'b0, be_upd_ready};
      3: return {1'b0, axi_awready};
      4: return {1'b0, axi_wready};
      5: return {1'b0, axi_bvalid};
      6: return axi_bresp;
      7: return {1'b0, axi_arready};
      8: return {1'b0, axi_rvalid};
      9: return axi_rresp;
      default: return {1'b0, tdo};
    endcase
  endfunction

  int unknown_count [CONTROL_COUNT];
  int sample_count = 0;
  int ready_cycle = -1;
  bit checking = 1'b0;
  logic [1:0] value;

  // Sample every control output on each falling clk edge once checking starts
  always @(negedge clk) begin
    if (checking) begin
      for (int i = 0; i < CONTROL_COUNT; i++) begin
        value = control_value(i);
        if ($isunknown(value)) begin
          if (unknown_count[i] == 0) begin
            $display("xcheck: %s is %b at %0t ps, %0d clk cycles after release",
                     control_names[i], value, $time, sample_count);
          end
          unknown_count[i]++;
        end
      end
      if (be_upd_ready === 1'b1 && ready_cycle < 0) begin
        ready_cycle = sample_count;
        $display("xcheck: be_upd_ready rose %0d clk cycles after release", ready_cycle);
      end
      sample_count++;
    end
  end

  int failures = 0;

  initial begin : reset_sequence
    $display("xcheck: clocks started, test_mode 0, scan_en 0, every other input 0");
    $display("xcheck: holding rst_n, axi_aresetn and trst_n low for %0d tck cycles", RESET_TCK_CYCLES);
    repeat (RESET_TCK_CYCLES) @(posedge tck);

    // Release every reset away from the clk and cfg_clk edges
    @(negedge clk);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    trst_n = 1'b1;
    checking = 1'b1;
    $display("xcheck: resets released at %0t ps, checking %0d control outputs on every clk cycle",
             $time, CONTROL_COUNT);

    // Run through the table walk
    repeat (WALK_CLK_CYCLES) @(negedge clk);
    $display("xcheck: %0d clk cycles checked", sample_count);

    // Require a known update ready once the walk has ended
    @(negedge clk);
    $display("xcheck: be_upd_ready is %b after the walk", be_upd_ready);
    if ($isunknown(be_upd_ready)) begin
      failures++;
    end

    // Sum up by output
    for (int i = 0; i < CONTROL_COUNT; i++) begin
      if (unknown_count[i] != 0) begin
        $display("xcheck: %s unknown in %0d of %0d samples", control_names[i], unknown_count[i], sample_count);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("xcheck: PASS (%0d outputs known in all %0d samples)", CONTROL_COUNT, sample_count);
      $finish;
    end
    $display("xcheck: FAIL (%0d failed)", failures);
    $fatal(1, "xcheck: unknown control outputs after reset");
  end

endmodule
