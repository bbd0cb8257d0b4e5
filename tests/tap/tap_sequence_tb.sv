// TAP listing testbench
`timescale 1ns/1fs

module tap_sequence_tb;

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

  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [13:0] ALL_MACROS = 14'h3FFF;
  localparam logic [15:0] STATUS_PASSED = 16'h0001;
  localparam int          WALK_LIMIT = 5000;

  // Core clock and cfg_clk at half its rate, rising together
  initial begin : core_clocks
    #(0.53335);
    forever begin
      clk = 1'b1;
      cfg_clk = 1'b1;
      #(0.53335);
      clk = 1'b0;
      #(0.53335);
      clk = 1'b1;
      cfg_clk = 1'b0;
      #(0.53335);
      clk = 1'b0;
      #(0.53335);
    end
  end

  // TAP clock at 50 MHz, offset so that its edges drift against clk
  initial begin : tap_clock
    #(7.31);
    forever begin
      #(10.0);
      tck = !tck;
    end
  end

  longint cycle = 0;
  always @(posedge clk)
    cycle++;

  // Watch the run inside the block
  longint busy_rise = -1;
  longint busy_fall = -1;
  longint done_rise = -1;
  always @(posedge clk) begin
    if (dut.u_mbist.mbist_busy && busy_rise < 0)
      busy_rise = cycle;
    if (!dut.u_mbist.mbist_busy && busy_rise >= 0 && busy_fall < 0)
      busy_fall = cycle;
    if (dut.u_mbist.mbist_done && done_rise < 0)
      done_rise = cycle;
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("tap_sequence: mismatch: %s", message);
  endtask

  // One tck cycle: drive on the falling edge, sample tdo at the rising edge
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic steps(input logic tms_value, input int count);
    logic unused;
    repeat (count) step(tms_value, 1'b0, unused);
  endtask

  // From Run-Test/Idle through Shift-DR and back, least significant bit first
  task automatic scan_dr(input int length, output logic [31:0] shifted_out);
    shifted_out = '0;
    steps(1'b1, 1);
    steps(1'b0, 2);
    for (int i = 0; i < length; i++)
      step(i == length - 1, 1'b0, shifted_out[i]);
    steps(1'b1, 1);
    steps(1'b0, 1);
  endtask

  task automatic load_ir(input logic [3:0] code);
    logic unused;
    steps(1'b1, 2);
    steps(1'b0, 2);
    for (int i = 0; i < 4; i++)
      step(i == 3, code[i], unused);
    steps(1'b1, 1);
    steps(1'b0, 1);
  endtask

  // Listing and its marks
  string  steps_file = "";
  int     request_tck = 0;
  int     capture_tck = 0;
  int     status_tck = 0;
  longint request_cycle = -1;
  longint capture_cycle = -1;
  logic [15:0] listing_status = '0;
  int     tck_count = 0;
  int     checked = 0;

  // Apply the listing, one line per tck cycle: number, tms, tdi and the expected tdo ("-" when free)
  task automatic run_listing();
    int    file;
    int    fields;
    int    number;
    int    tms_value;
    int    tdi_value;
    string expected;
    logic  seen;
    file = $fopen(steps_file, "r");
    if (file == 0) begin
      $display("tap_sequence: cannot open %s", steps_file);
      $finish;
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d %s\n", number, tms_value, tdi_value, expected);
      if (fields != 4)
        break;
      step(tms_value[0], tdi_value[0], seen);
      tck_count++;
      if (number == request_tck)
        request_cycle = cycle;
      if (number == capture_tck)
        capture_cycle = cycle;
      if (status_tck > 0 && number >= status_tck && number < status_tck + 16)
        listing_status[number - status_tck] = seen;
      if (expected != "-") begin
        checked++;
        if (seen !== (expected == "1"))
          fail($sformatf("TCK %0d: tdo is %b, the listing expects %s", number, seen, expected));
      end
    end
    $fclose(file);
  endtask

  logic [31:0] idcode_expected = '0;
  logic [31:0] shifted;

  initial begin
    if (!$value$plusargs("steps=%s", steps_file) || !$value$plusargs("idcode=%h", idcode_expected)) begin
      $display("tap_sequence: +steps and +idcode are required");
      $finish;
    end
    void'($value$plusargs("request_tck=%d", request_tck));
    void'($value$plusargs("capture_tck=%d", capture_tck));
    void'($value$plusargs("status_tck=%d", status_tck));

    // Hold every reset for four tck cycles with tms high
    repeat (4) @(posedge tck);
    @(negedge clk);
    trst_n = 1'b1;
    axi_aresetn = 1'b1;

    // Leave Test-Logic-Reset while the core is still in reset, an exit that must not count
    if ($test$plusargs("exit_tlr_in_reset")) begin
      steps(1'b1, 5);
      steps(1'b0, 3);
      $display("tap_sequence: left Test-Logic-Reset at clk cycle %0d, before rst_n rose", cycle);
      repeat (20) @(posedge tck);
      @(negedge clk);
    end
    rst_n = 1'b1;
    $display("tap_sequence: resets released at clk cycle %0d", cycle);

    // Wait for the table walk
    fork
      wait (be_upd_ready === 1'b1);
      repeat (WALK_LIMIT) @(posedge clk);
    join_any
    disable fork;
    if (be_upd_ready !== 1'b1) begin
      $display("tap_sequence: mismatch: be_upd_ready still low %0d clk cycles after reset", WALK_LIMIT);
      $display("tap_sequence: FAIL");
      $finish;
    end
    $display("tap_sequence: table walk ended at clk cycle %0d", cycle);

    // Apply the listing
    run_listing();
    $display("tap_sequence: %0d tck cycles applied, %0d tdo values checked", tck_count, checked);
    if (status_tck > 0)
      $display("tap_sequence: the listing's status read gave 0x%04h", listing_status);
    if (request_cycle >= 0 && busy_rise >= 0)
      $display("tap_sequence: busy from clk cycle %0d to %0d, %0d cycles", busy_rise, busy_fall,
               busy_fall - busy_rise);
    if (request_cycle >= 0 && done_rise >= 0)
      $display("tap_sequence: done %0d clk cycles after the Update-DR of TCK %0d", done_rise - request_cycle,
               request_tck);
    if (request_cycle >= 0 && capture_cycle >= 0)
      $display("tap_sequence: status captured at TCK %0d, %0d clk cycles after that Update-DR", capture_tck,
               capture_cycle - request_cycle);

    // Read IDCODE after a TAP reset
    steps(1'b1, 5);
    steps(1'b0, 1);
    scan_dr(32, shifted);
    $display("tap_sequence: IDCODE 0x%08h", shifted);
    if (shifted !== idcode_expected)
      fail($sformatf("IDCODE is 0x%08h, expected 0x%08h", shifted, idcode_expected));

    // Read the status once more, which a TAP reset keeps
    load_ir(IR_MBIST_STATUS);
    scan_dr(16, shifted);
    $display("tap_sequence: MBIST_STATUS 0x%04h after a TAP reset", shifted[15:0]);
    if (shifted[15:0] !== STATUS_PASSED)
      fail($sformatf("MBIST_STATUS is 0x%04h, expected 0x%04h", shifted[15:0], STATUS_PASSED));
    if (dut.u_mbist.run_mask !== ALL_MACROS)
      fail($sformatf("the run tested macros 0x%04h, expected 0x%04h", dut.u_mbist.run_mask, ALL_MACROS));

    if (errors == 0)
      $display("tap_sequence: PASS");
    else if (errors == 1)
      $display("tap_sequence: FAIL (1 mismatch)");
    else
      $display("tap_sequence: FAIL (%0d mismatches)", errors);
    $finish;
  end

endmodule
