// MBIST testbench for the gate-level netlist

`timescale 1ns/10fs

module mbist_gate_tb;

  parameter real CLK_PERIOD = 1.0667;
  parameter real TCK_PERIOD = 20.0;
  parameter real TCK_OFFSET = 3.17;
  parameter int  POLLS = 30;

  localparam logic [3:0]  IR_MBIST_START = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1B9E0001;
  localparam logic [13:0] ALL_MACROS = 14'h3FFF;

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

  // AXI4-Lite, idle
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

  // TAP, and scan held off
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  bpu dut (.*);

  // Read a stuck bit for one macro from +stuck_<macro>=<bit>:<value>
  task automatic plant_request(input int macro, output bit requested, output int bit_index, output int value);
    string text;
    requested = 1'b0;
    if ($value$plusargs($sformatf("stuck_%0d=%%s", macro), text)) begin
      if ($sscanf(text, "%d:%d", bit_index, value) != 2 || bit_index < 0 || bit_index > 63 || value < 0 || value > 1)
        $display("mbist_gate: cannot parse +stuck_%0d=%s", macro, text);
      else
        requested = 1'b1;
    end
  endtask

  // Macro names and fault arming, written for this netlist
  string macro_names [14];
  `include "mbist_gate_macros.svh"

  // Core clock, with cfg_clk rising on every other rising edge of clk
  initial begin : core_clocks
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = 1'b1;
      cfg_clk = !cfg_clk;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
    end
  end

  // TAP clock, slower and offset so that its edges drift against clk
  initial begin : tap_clock
    #(TCK_OFFSET);
    forever begin
      #(TCK_PERIOD / 2.0);
      tck = !tck;
    end
  end

  // Count core cycles
  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Watch be_upd_ready, which is low while the macros belong to the BIST
  bit      watch_ready = 1'b0;
  longint  busy_first = -1;
  longint  busy_last = -1;
  realtime busy_first_time;
  realtime busy_last_time;
  bit      ready_unknown = 1'b0;

  always @(negedge clk) begin
    if (watch_ready) begin
      if ($isunknown(be_upd_ready)) begin
        ready_unknown = 1'b1;
      end else if (!be_upd_ready) begin
        if (busy_first < 0) begin
          busy_first = cycle;
          busy_first_time = $realtime;
        end
        busy_last = cycle;
        busy_last_time = $realtime;
      end
    end
  end

  // One tck cycle: drive on the falling edge, sample tdo on the rising edge
  bit tdo_unknown = 1'b0;

  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    if ($isunknown(tdo))
      tdo_unknown = 1'b1;
  endtask

  task automatic tap_steps(input logic tms_value, input int count);
    logic unused;
    repeat (count) tap_step(tms_value, 1'b0, unused);
  endtask

  // From Run-Test/Idle through Shift-IR and back to Run-Test/Idle
  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    logic bit_out;
    tap_steps(1'b1, 2);
    tap_steps(1'b0, 2);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], bit_out);
      captured[i] = bit_out;
    end
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 1);
  endtask

  // From Run-Test/Idle through Shift-DR and back, least significant bit first
  // Each bit goes through bit_out, because Icarus 13 crashes on a task output bound to a variable bit-select.
  realtime capture_time;
  longint  capture_cycle;
  realtime update_time;
  longint  update_cycle;

  task automatic tap_dr(input logic [31:0] data, input int length, output logic [31:0] captured);
    logic bit_out;
    captured = '0;
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 2);
    capture_time = $realtime;
    capture_cycle = cycle;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data[i], bit_out);
      captured[i] = bit_out;
    end
    tap_steps(1'b1, 1);
    update_time = $realtime;
    update_cycle = cycle;
    tap_steps(1'b0, 1);
  endtask

  // Bench timeout on simulated time
  initial begin : timeout
    #(POLLS * 60.0 * TCK_PERIOD + 20000.0);
    $display("mbist_gate: TIMEOUT at %0.3f ns", $realtime);
    $finish;
  end

  logic [3:0]  ir_captured;
  logic [31:0] idcode;
  logic [31:0] status;
  logic [31:0] status_again;
  logic [31:0] unused;
  longint      reset_cycle;
  realtime     start_time;
  longint      start_cycle;
  realtime     end_time;
  longint      end_cycle;
  int          polls;
  logic        flag;

  initial begin : run
    $display("mbist_gate: clk %0.4f ns, cfg_clk %0.4f ns, tck %0.3f ns", CLK_PERIOD, 2.0 * CLK_PERIOD, TCK_PERIOD);

    // Hold every reset, then release the core, AXI and TAP resets in that order
    // trst_n reaches the TAP through a tck synchronizer, so the core reset is held for five tck cycles.
    // Otherwise the core leaves reset while the TAP's start and Test-Logic-Reset flags are still unknown.
    repeat (5) @(posedge tck);
    @(negedge clk);
    rst_n = 1'b1;
    reset_cycle = cycle;
    @(posedge cfg_clk);
    @(negedge clk);
    axi_aresetn = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    $display("mbist_gate: rst_n released at cycle %0d, axi_aresetn then trst_n at %0.3f ns", reset_cycle,
             $realtime);

    // Pass through Test-Logic-Reset after the core reset, then wait in Run-Test/Idle
    tap_steps(1'b1, 6);
    tap_steps(1'b0, 1);

    // Read IDCODE and the status before any run
    tap_dr('0, 32, idcode);
    $display("mbist_gate: IDCODE %h", idcode);
    tap_ir(IR_MBIST_STATUS, ir_captured);
    tap_dr('0, 16, status);
    $display("mbist_gate: IR capture %b, status before the run %h", ir_captured, status[15:0]);

    // Let the 256-cycle table walk end
    while (cycle < reset_cycle + 320)
      @(negedge tck);

    // Start March C- on every macro
    tap_ir(IR_MBIST_START, ir_captured);
    watch_ready = 1'b1;
    tap_dr({18'd0, ALL_MACROS}, 14, unused);
    start_time = update_time;
    start_cycle = update_cycle;
    $display("mbist_gate: start at %0.3f ns (Update-DR, mask %h), cycle %0d", start_time, ALL_MACROS,
             start_cycle);

    // Poll the status until done
    tap_ir(IR_MBIST_STATUS, ir_captured);
    polls = 0;
    status = '0;
    while (polls < POLLS && status[0] !== 1'b1 && !$isunknown(status[1:0])) begin
      tap_dr('0, 16, status);
      polls++;
      if (polls == 1)
        $display("mbist_gate: status %h at the first poll", status[15:0]);
    end
    end_time = capture_time;
    end_cycle = capture_cycle;
    watch_ready = 1'b0;
    if (status[0] !== 1'b1) begin
      $display("mbist_gate: done not seen after %0d polls, status %b", polls, status[15:0]);
    end else begin
      $display("mbist_gate: done at %0.3f ns (Capture-DR of poll %0d), cycle %0d", end_time, polls, end_cycle);
    end

    // Read the result once more, which must not change
    tap_dr('0, 16, status_again);
    $display("mbist_gate: status %h, read again %h", status[15:0], status_again[15:0]);
    $display("mbist_gate: start to done %0.3f ns", end_time - start_time);
    if (busy_first >= 0)
      $display("mbist_gate: busy %0d core cycles at be_upd_ready, cycles %0d to %0d, %0.3f to %0.3f ns",
               busy_last - busy_first + 1, busy_first, busy_last, busy_first_time, busy_last_time);
    else
      $display("mbist_gate: be_upd_ready never fell after the start");
    if (ready_unknown)
      $display("mbist_gate: be_upd_ready was unknown during the run");
    if (tdo_unknown)
      $display("mbist_gate: tdo was unknown at a sampling edge");

    // Report each macro's flag
    for (int i = 0; i < 14; i++) begin
      flag = status_again[i + 2];
      if (flag === 1'b0)
        $display("mbist_gate: macro %0d %0s PASS", i, macro_names[i]);
      else if (flag === 1'b1)
        $display("mbist_gate: macro %0d %0s FAIL", i, macro_names[i]);
      else
        $display("mbist_gate: macro %0d %0s UNKNOWN", i, macro_names[i]);
    end
    $display("mbist_gate: simulation done at %0.3f ns", $realtime);
    $finish;
  end

endmodule
