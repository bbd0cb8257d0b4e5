// Spoonsful-BPU testbench
`timescale 1ns/1ps

module bpu_tb;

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

  // Redirect
  logic        be_redir_valid = 1'b0;
  logic        be_redir_stream = 1'b0;
  logic [4:0]  be_redir_ftq = '0;
  logic [2:0]  be_redir_slot = '0;
  logic        be_redir_taken = 1'b0;
  logic [47:2] be_redir_target = '0;

  // Update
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
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  bpu dut (.*);

  // Core clock and the divided configuration clock
  real period_ns = 1.0667;
  real half_ns = 0.53335;
  bit  scan_capture = 1'b0;

  // With test_mode high the cfg_clk and tck trees take clk, so the bench holds both ports low
  initial begin : core_clocks
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ns = period_ns / 2.0;
    #(half_ns);
    forever begin
      clk = 1'b1;
      cfg_clk = !scan_capture;
      #(half_ns);
      clk = 1'b0;
      #(half_ns);
      clk = 1'b1;
      cfg_clk = 1'b0;
      #(half_ns);
      clk = 1'b0;
      #(half_ns);
    end
  end

  // TAP clock, offset so that its edges drift against clk
  initial begin : tap_clock
    #(7.31);
    forever begin
      #(10.0);
      tck = !tck && !scan_capture;
    end
  end

  // Clocks that the AXI and TAP masters follow
  wire axi_clock = scan_capture ? clk : cfg_clk;
  wire tap_master_clock = scan_capture ? clk : tck;

  // Run bookkeeping
  string  test_name = "";
  int     error_count = 0;
  int     check_count = 0;
  longint cycle = 0;
  longint max_cycles = 100000;
  bit     run_finished = 1'b0;
  bit     finishing = 1'b0;
  int     ftq_depth = 16;

  // Count an error without ending the run, for use while the run ends
  function automatic void note_error(input string message);
    error_count++;
    $display("ERROR [cycle %0d, %0t]: %s", cycle, $realtime, message);
  endfunction

  function automatic void fail(input string message);
    if (run_finished)
      return;
    note_error(message);
    if (error_count >= 20 && !finishing) begin
      $display("too many errors, stopping");
      measure = 1'b0;
      finish_run();
    end
  endfunction

  function automatic void pass_check();
    check_count++;
  endfunction

  task automatic expect_equal(input string what, input logic [63:0] seen, input logic [63:0] wanted);
    if (seen !== wanted)
      fail($sformatf("%s: read %0h, expected %0h", what, seen, wanted));
    else
      pass_check();
  endtask

  `include "bpu_tb_check.svh"
  `include "bpu_tb_axi.svh"
  `include "bpu_tb_tap.svh"
  `include "bpu_tb_drive.svh"
  `include "bpu_tb_vectors.svh"
  `include "bpu_tb_tests.svh"

  function automatic void finish_run();
    if (run_finished || finishing)
      return;
    finishing = 1'b1;
    print_figures();
    if (check_count == 0)
      note_error("no check was made in this run");
    run_finished = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    $display("first blocks after a start timed: %0d", start_block_count);
    $display("summary: test %s, %0d checks, %0d blocks matched, %0d dropped, %0d ERROR lines",
             test_name, check_count, matched_total(), dropped_count[0] + dropped_count[1], error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // Run watchdog
  initial begin : watchdog
    void'($value$plusargs("max_cycles=%d", max_cycles));
    wait (cycle >= max_cycles);
    fail($sformatf("watchdog: run did not end within %0d cycles", max_cycles));
    report_checker_state();
    finish_run();
  end

  // Run selection
  initial begin : main
    $timeformat(-9, 1, " ns", 10);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    // Scan capture clocking: every tree on clk and scan_en low
    if (test_name == "test_mode") begin
      scan_capture = 1'b1;
      test_mode = 1'b1;
    end
    $display("run: test %s, clk period %0.4f ns", test_name, period_ns);
    case (test_name)
      "workload":     run_vectors("workload", 1'b1);
      "conflict":     run_vectors("conflict", 1'b0);
      "redirect": begin
        run_vectors("redirect", 1'b0);
        if (error_count == 0)
          run_redirect_unfetched();
        if (error_count == 0)
          run_redirect_sweep();
      end
      "update": begin
        run_vectors("update", 1'b0);
        if (error_count == 0)
          replay_after_reset("straight");
        if (error_count == 0)
          replay_after_reset("base_rows");
      end
      "tagged":       run_vectors("tagged", 1'b0);
      "backpressure": run_backpressure();
      "mbist":        run_mbist(1'b0);
      "mbist_fail":   run_mbist(1'b1);
      "resets":       run_resets();
      "csr":          run_csr();
      "tap":          run_tap();
      "test_mode":    run_test_mode();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
