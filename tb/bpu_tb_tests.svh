// Directed runs

  // Block addresses; the trained jump and its target share one 1 MiB region
  localparam logic [47:5] BLOCK_JUMP = {28'h0000123, 15'h0440};
  localparam logic [47:5] BLOCK_TARGET = {28'h0000123, 15'h1A03};
  localparam logic [47:2] PC_JUMP = {BLOCK_JUMP, 3'd0};
  localparam logic [47:2] PC_TARGET = {BLOCK_TARGET, 3'd0};
  localparam logic [47:2] PC_A = {43'h00045678A00, 3'd2};
  localparam logic [47:2] PC_B = {43'h00012345601, 3'd0};
  localparam logic [47:2] PC_C = {43'h000777001F3, 3'd5};
  localparam logic [47:2] PC_D = {43'h00031337C00, 3'd1};
  localparam logic [47:2] PC_E = {43'h0000BEEF003, 3'd7};

  localparam logic [31:0] STATUS_WALK = 32'h01;
  localparam logic [31:0] STATUS_IDLE = 32'h02;
  localparam logic [31:0] STATUS_BUSY = 32'h04;
  localparam logic [31:0] STATUS_DONE = 32'h08;
  localparam logic [31:0] STATUS_FAIL = 32'h10;
  localparam logic [31:0] STATUS_MBIST = 32'h1C;

  // MBIST observation through AXI, kept by the watcher below
  bit     watch_mbist = 1'b0;
  bit     watch_stop = 1'b0;
  longint first_busy_cycle = -1;
  longint last_busy_cycle = -1;
  longint done_cycle = -1;
  real    done_time = 0.0;
  bit     fail_seen_while_busy = 1'b0;
  real    mbist_start_ns = 0.0;
  real    mbist_end_ns = 0.0;

  task automatic mbist_watch();
    logic [31:0] status;
    logic [1:0]  resp;
    longint      checked_until;
    first_busy_cycle = -1;
    last_busy_cycle = -1;
    done_cycle = -1;
    fail_seen_while_busy = 1'b0;
    watch_mbist = 1'b1;
    while (!watch_stop && done_cycle < 0) begin
      axi_read(ADDR_STATUS, status, resp);
      if (status[2] && status[3])
        fail("STATUS shows MBIST busy and done together");
      // Judge the core ports only well inside the span that the reads show busy, because each read lags
      if (status[2]) begin
        if (first_busy_cycle < 0) begin
          first_busy_cycle = cycle;
          checked_until = cycle + 8;
        end else if (cycle - 8 > checked_until) begin
          check_quiet_history(checked_until + 1, cycle - 8, "MBIST runs");
          checked_until = cycle - 8;
        end
        last_busy_cycle = cycle;
        if (status[4])
          fail_seen_while_busy = 1'b1;
      end else if (first_busy_cycle >= 0) begin
        if (!status[3])
          fail("MBIST busy fell without done");
        done_cycle = cycle;
        done_time = $realtime;
      end
    end
    watch_mbist = 1'b0;
  endtask

  // Macros whose path contains the substring that the macro models match against their own %m
  function automatic logic [13:0] macro_mask(input string part);
    string names [14];
    string path;
    logic [13:0] mask;
    names = '{"u_btb0", "u_btb1", "u_btb2", "u_btb3", "u_base0", "u_base1", "u_t1_bank0", "u_t1_bank1",
              "u_t2_bank0", "u_t2_bank1", "u_t3_bank0", "u_t3_bank1", "u_t4_bank0", "u_t4_bank1"};
    mask = '0;
    foreach (names[i]) begin
      path = {"bpu_tb.dut.u_tables.", names[i], ".u_macro"};
      for (int j = 0; j + part.len() <= path.len(); j++)
        if (path.substr(j, j + part.len() - 1) == part)
          mask[i] = 1'b1;
    end
    return mask;
  endfunction

  // One MBIST run through the TAP, watched through AXI
  task automatic mbist_run(input logic [13:0] mask, input logic [13:0] fail_wanted, input bit figures);
    logic [63:0] unused;
    logic [15:0] status;
    int          polls;
    $display("MBIST run, mask %h, cycle %0d", mask, cycle);
    tap_ir_checked(IR_MBIST_START);
    watch_stop = 1'b0;
    fork
      mbist_watch();
    join_none
    tap_dr({50'd0, mask}, 14, unused);
    mbist_start_ns = update_dr_time;

    // Status through the TAP while the run goes on
    tap_ir_checked(IR_MBIST_STATUS);
    tap_read_status(status);
    expect_equal("TAP MBIST_STATUS while running", status, 16'h0002);

    polls = 0;
    while (!status[0]) begin
      tap_read_status(status);
      polls++;
      if (polls > 200) begin
        fail("MBIST never reported done through the TAP");
        break;
      end
    end
    expect_equal("TAP MBIST_STATUS at the end", status, {fail_wanted, 2'b01});
    polls = 0;
    while (watch_mbist) begin
      @(negedge clk);
      polls++;
      if (polls == 6000)
        watch_stop = 1'b1;
    end
    mbist_end_ns = done_time;
    if (first_busy_cycle < 0 || done_cycle < 0) begin
      fail("AXI STATUS never showed the run");
      return;
    end

    // March C- makes 10 passes over each BTB bank's 256 rows through a single port
    if (last_busy_cycle - first_busy_cycle < 2540)
      fail($sformatf("MBIST busy for only %0d cycles", last_busy_cycle - first_busy_cycle));
    else
      pass_check();
    $display("MBIST busy from cycle %0d to %0d, done seen at cycle %0d", first_busy_cycle, last_busy_cycle,
             done_cycle);
    reg_expect(ADDR_STATUS, STATUS_MBIST, STATUS_DONE | (fail_wanted != 0 ? STATUS_FAIL : 0));
    if (fail_wanted != 0 && !fail_seen_while_busy)
      fail("AXI STATUS did not show MBIST_FAIL while the faulty run was busy");
    if (figures) begin
      $display("FIGURE mbist_start_ns %0.1f", mbist_start_ns);
      $display("FIGURE mbist_end_ns %0.1f", mbist_end_ns);
    end
  endtask

  task automatic run_mbist(input bit with_fault);
    string       stuck;
    logic [13:0] fail_mask;
    logic [13:0] masks [$];
    fail_mask = '0;
    if (with_fault) begin
      if (!$value$plusargs("stuck_macro=%s", stuck) || stuck.len() == 0) begin
        fail("mbist_fail needs +stuck_macro");
        return;
      end
      fail_mask = macro_mask(stuck);
      if (fail_mask == 0) begin
        fail($sformatf("+stuck_macro=%s names no macro", stuck));
        return;
      end
      $display("fault injected in macros matching %s, fail mask %h", stuck, fail_mask);
    end
    reset_all();
    wait_walk();
    reg_expect(ADDR_STATUS, STATUS_MBIST | STATUS_IDLE | STATUS_WALK, STATUS_IDLE);

    // Test-Logic-Reset since the core reset, then the run
    tap_logic_reset();
    tap_steps(1'b0, 1);
    mbist_run(14'h3FFF, fail_mask, 1'b1);

    if (with_fault) begin
      // Each run clears every flag, and a macro left out of the mask is neither tested nor flagged.
      // Alternate halves leave out every macro once, after a run that flagged it.
      masks = '{14'h1555, 14'h2AAA, 14'h000F, 14'h0030, 14'h3FC0};
      masks.push_back(~fail_mask);
      foreach (masks[i])
        if (masks[i] != 14'h0)
          mbist_run(masks[i], masks[i] & fail_mask, 1'b0);
    end else begin
      // Prediction can start after the run without a walk
      expect_straight(0, PC_A, ftq_depth, 7'd0, 0);
      drive_start(1'b0, PC_A);
      wait_matched(0, ftq_depth, 3000);
      wait_quiet(40, 2000);
    end
    check_lists_consumed();
  endtask

  // Idle the core with a flush, then flush again while an MBIST run goes on: the walk must still come
  task automatic flush_during_mbist();
    stop_retire();
    ready_mode = READY_ALWAYS;
    wait_quiet(40, 2000);
    checker_restart(1'b1);
    flush_core(320);
    wait_walk();
    tap_logic_reset();
    tap_steps(1'b0, 1);
    mbist_start_accepted("on an idle core");
    flush_core(4000);
    wait_walk();
    expect_straight(1, PC_E, ftq_depth, 7'd0, 0);
    drive_start(1'b1, PC_E);
    wait_matched(1, ftq_depth, 3000);
    wait_quiet(40, 2000);
    check_lists_consumed();
    $display("resets: flush during an MBIST run followed by a walk at cycle %0d", cycle);
  endtask

  // Write FLUSH on a core whose fetch has taken every block, and expect the walk to end within a bound
  task automatic flush_core(input int walk_max);
    walk_start_cycle = cycle + 1;
    walk_min_cycles = 256;
    walk_max_cycles = walk_max;
    walk_watch = 1'b1;
    hold_excused = 1'b1;
    reg_write(ADDR_CTRL, 32'h3);
    repeat (8) @(negedge clk);
    checker_restart(1'b0);
    start_pending = 1'b1;
    start_seen = 1'b0;
    expect_upd_ready_low = 1'b1;
    hold_excused = 1'b0;
  endtask

  // AXI read and write presented in one cycle; returns the read data
  task automatic axi_read_write_together(input logic [11:0] address, input logic [31:0] data,
                                         output logic [31:0] read_data);
    bit have_read;
    bit have_write;
    int steps;
    logic [31:0] unused;
    logic [1:0]  resp;
    bit          aligned;

    // The slave may offer each ready on alternate cycles with its own phase, so shift the phases with
    // harmless transfers until the three readies are high together
    aligned = 1'b0;
    for (int attempt = 0; attempt < 8 && !aligned; attempt++) begin
      axi_claim();
      for (steps = 0; steps < 8; steps++) begin
        cfg_step();
        if (axi_awready === 1'b1 && axi_wready === 1'b1 && axi_arready === 1'b1) begin
          aligned = 1'b1;
          break;
        end
      end
      if (aligned)
        break;
      axi_busy = 1'b0;
      if (attempt % 2 == 0)
        axi_read(ADDR_STATUS, unused, resp);
      else
        axi_write_split(ADDR_CTRL, 32'h0, 4'h0, 0, 0, resp);
    end
    if (!aligned) begin
      fail("AXI slave never offered ready on all of AW, W and AR together");
      axi_claim();
    end
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    cfg_step();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    have_read = 1'b0;
    have_write = 1'b0;
    read_data = 'x;
    steps = 0;
    while (!(have_read && have_write) && steps < 50) begin
      if (axi_rvalid === 1'b1 && !have_read) begin
        read_data = axi_rdata;
        have_read = 1'b1;
        expect_equal("read response of the paired access", axi_rresp, RESP_OKAY);
      end
      if (axi_bvalid === 1'b1 && !have_write) begin
        have_write = 1'b1;
        expect_equal("write response of the paired access", axi_bresp, RESP_OKAY);
      end
      cfg_step();
      steps++;
    end
    if (!(have_read && have_write))
      fail("paired AXI read and write did not both complete");
    axi_busy = 1'b0;
  endtask

  // Write CTRL to 0 and hold its response, present the data of a second write of 1 meanwhile, then take the
  // response and give the second write's address. The slave handles one write at a time, so it may hold the
  // early data off, but both writes must land.
  task automatic axi_write_data_early();
    bit address_done;
    bit data_done;
    bit response_done;
    int steps;
    axi_claim();
    cfg_step();
    axi_awaddr = ADDR_CTRL;
    axi_wdata = 32'h0;
    axi_wstrb = 4'hf;
    axi_bready = 1'b0;
    address_done = 1'b0;
    data_done = 1'b0;
    steps = 0;
    while (!(address_done && data_done && axi_bvalid === 1'b1) && steps < 50) begin
      bit address_fire;
      bit data_fire;
      axi_awvalid = !address_done;
      axi_wvalid = !data_done;
      address_fire = axi_awvalid && axi_awready === 1'b1;
      data_fire = axi_wvalid && axi_wready === 1'b1;
      cfg_step();
      address_done |= address_fire;
      data_done |= data_fire;
      steps++;
    end
    axi_awvalid = 1'b0;
    expect_equal("first write response held", axi_bvalid, 1'b1);

    // Second write's data, with the first response still waiting for a few cycles
    axi_wdata = 32'h1;
    data_done = 1'b0;
    response_done = 1'b0;
    steps = 0;
    while (!(data_done && response_done) && steps < 50) begin
      bit data_fire;
      bit response_fire;
      axi_wvalid = !data_done;
      axi_bready = steps >= 4 && !response_done;
      data_fire = axi_wvalid && axi_wready === 1'b1;
      response_fire = axi_bready && axi_bvalid === 1'b1;
      if (response_fire)
        expect_equal("first write response", axi_bresp, RESP_OKAY);
      cfg_step();
      data_done |= data_fire;
      response_done |= response_fire;
      steps++;
    end
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;

    // Second write's address, then its response
    address_done = 1'b0;
    response_done = 1'b0;
    steps = 0;
    while (!response_done && steps < 50) begin
      bit address_fire;
      axi_awvalid = !address_done;
      axi_bready = 1'b1;
      address_fire = axi_awvalid && axi_awready === 1'b1;
      if (axi_bvalid === 1'b1 && address_done) begin
        expect_equal("second write response", axi_bresp, RESP_OKAY);
        response_done = 1'b1;
      end
      cfg_step();
      address_done |= address_fire;
      steps++;
    end
    axi_awvalid = 1'b0;
    axi_bready = 1'b0;
    if (!response_done)
      fail("the write whose data came early got no response");
    else
      pass_check();
    axi_busy = 1'b0;
  endtask

  task automatic run_csr();
    logic [31:0] data;
    logic [1:0]  resp;
    logic [11:0] unmapped [4];
    logic [11:0] mapped [3];
    int          depth;
    mapped = '{ADDR_CTRL, ADDR_STATUS, ADDR_CONFIG};
    reset_all();
    depth = ftq_depth;

    // A flush during the reset walk runs the whole walk again
    reg_expect(ADDR_STATUS, STATUS_WALK, STATUS_WALK);
    repeat (60) @(negedge clk);
    walk_start_cycle = cycle + 1;
    walk_min_cycles = 256;
    walk_max_cycles = 320;
    reg_write(ADDR_CTRL, 32'h3);
    reg_expect(ADDR_STATUS, STATUS_WALK, STATUS_WALK);
    wait_walk();
    reg_expect(ADDR_STATUS, 32'h1F, STATUS_IDLE);

    // Reset values and build parameters
    reg_expect(ADDR_CTRL, 32'hFFFFFFFF, 32'h1);
    reg_expect(ADDR_CONFIG, 32'hFFFFFF00, 32'h00010000);
    $display("csr: reset values and CONFIG checked");

    // Unmapped addresses
    unmapped = '{12'h00C, 12'h010, 12'h400, 12'hFFC};
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], data, resp);
      expect_equal($sformatf("read data of unmapped %h", unmapped[i]), data, 32'h0);
      expect_equal($sformatf("read response of unmapped %h", unmapped[i]), resp, RESP_SLVERR);
      axi_write(unmapped[i], 32'hFFFFFFFF, resp);
      expect_equal($sformatf("write response of unmapped %h", unmapped[i]), resp, RESP_SLVERR);
    end
    reg_expect(ADDR_CTRL, 32'hFFFFFFFF, 32'h1);

    // Addresses one bit away from a register are unmapped, and a write of 0 there leaves ENABLE set
    foreach (mapped[m])
      for (int b = 2; b < 12; b++) begin
        logic [11:0] address;
        address = mapped[m] ^ (12'h1 << b);
        if (address == ADDR_CTRL || address == ADDR_STATUS || address == ADDR_CONFIG)
          continue;
        axi_read(address, data, resp);
        expect_equal($sformatf("read data of unmapped %h", address), data, 32'h0);
        expect_equal($sformatf("read response of unmapped %h", address), resp, RESP_SLVERR);
        axi_write(address, 32'h0, resp);
        expect_equal($sformatf("write response of unmapped %h", address), resp, RESP_SLVERR);
        reg_expect(ADDR_CTRL, 32'hFFFFFFFF, 32'h1);
      end
    $display("csr: unmapped addresses checked at cycle %0d", cycle);

    // Write data presented for the next write while the last response waits
    axi_write_data_early();
    reg_expect(ADDR_CTRL, 32'hFFFFFFFF, 32'h1);

    // Write strobes
    axi_write_split(ADDR_CTRL, 32'h0, 4'h0, 0, 0, resp);
    expect_equal("write response with no strobe", resp, RESP_OKAY);
    reg_expect(ADDR_CTRL, 32'hFFFFFFFF, 32'h1);
    axi_write_split(ADDR_CTRL, 32'h0, 4'hE, 0, 0, resp);
    reg_expect(ADDR_CTRL, 32'hFFFFFFFF, 32'h1);

    // Address and data in either order
    axi_write_split(ADDR_CTRL, 32'h0, 4'h1, 3, 0, resp);
    expect_equal("write response, data first", resp, RESP_OKAY);
    reg_expect(ADDR_CTRL, 32'hFFFFFFFF, 32'h0);
    axi_write_split(ADDR_CTRL, 32'h1, 4'h1, 0, 3, resp);
    expect_equal("write response, address first", resp, RESP_OKAY);
    reg_expect(ADDR_CTRL, 32'hFFFFFFFF, 32'h1);

    // Read-only registers ignore writes
    reg_write(ADDR_STATUS, 32'hFFFFFFFF);
    reg_expect(ADDR_STATUS, 32'h1F, STATUS_IDLE);
    reg_write(ADDR_CONFIG, 32'h0);
    reg_expect(ADDR_CONFIG, 32'hFFFFFFFF, 32'h00010000 | 32'(depth));

    // Read and write of CTRL in one cycle: the read sees the old value
    axi_read_write_together(ADDR_CTRL, 32'h0, data);
    expect_equal("CTRL read together with a write of 0", data, 32'h1);
    reg_expect(ADDR_CTRL, 32'hFFFFFFFF, 32'h0);
    axi_read_write_together(ADDR_CTRL, 32'h1, data);
    expect_equal("CTRL read together with a write of 1", data, 32'h0);
    reg_expect(ADDR_CTRL, 32'hFFFFFFFF, 32'h1);
    $display("csr: register access checked at cycle %0d", cycle);

    // Fill stream 0 from an empty table: every block ends at slot 7
    ready_mode = READY_ALWAYS;
    expect_straight(0, PC_JUMP, depth, 7'd0, 0);
    drive_start(1'b0, PC_JUMP);
    wait_matched(0, depth, 3000);
    wait_quiet(40, 2000);
    reg_expect(ADDR_STATUS, 32'h1F, 32'h0);

    // Train a jump at slot 5 of the first block, then restart there on stream 1
    drive_update(1'b0, 5'd0, 3'd5, 1'b1, 2'd1, 1'b1, 1'b1, PC_TARGET, 1'b0);
    repeat (40) @(negedge clk);
    expect_block(1, PC_JUMP, 3'd5, 1'b1, 7'd1, 0);
    drive_redirect(1'b0, 5'(depth - 1), 3'd7, 1'b1, PC_JUMP);
    wait_matched(1, 1, 500);

    // The jump's target segment follows on stream 0 once it has room
    expect_straight(0, PC_TARGET, depth, 7'd2, 0);
    drive_retire(1'b0, 5'(depth - 1));
    wait_matched(0, 2 * depth, 3000);
    wait_quiet(40, 2000);
    $display("csr: trained jump taken with ENABLE high at cycle %0d", cycle);

    // With ENABLE low the same block ends at slot 7, not taken
    reg_write(ADDR_CTRL, 32'h0);
    expect_straight(1, PC_JUMP, depth - 1, 7'd3, 1);
    drive_redirect(1'b0, 5'(depth - 1), 3'd7, 1'b1, PC_JUMP);
    wait_matched(1, depth, 3000);
    wait_quiet(40, 2000);
    $display("csr: jump ignored with ENABLE low at cycle %0d", cycle);

    // ENABLE high again
    reg_write(ADDR_CTRL, 32'h1);
    drive_retire(1'b0, 5'(depth - 1));
    wait_quiet(40, 2000);
    expect_block(0, PC_JUMP, 3'd5, 1'b1, 7'd4, 0);
    drive_redirect(1'b1, 5'(depth - 1), 3'd7, 1'b1, PC_JUMP);
    wait_matched(0, 2 * depth + 1, 500);
    wait_quiet(40, 2000);

    // Let the target segment fill stream 1 without fetching it, then flush
    ready_mode = READY_HOLD;
    ready_hold = '{1'b0, 1'b0};
    drive_retire(1'b1, 5'(depth - 1));
    repeat (60) @(negedge clk);
    if (fe_s1_valid !== 1'b1 || fe_s1_pc !== PC_TARGET || fe_s1_age !== 7'd5 || fe_s1_ftq !== 5'd0)
      fail("stream 1 does not hold the target segment before the flush");
    else
      pass_check();
    walk_start_cycle = cycle + 1;
    walk_min_cycles = 256;
    walk_max_cycles = 320;
    walk_watch = 1'b1;
    hold_excused = 1'b1;
    reg_write(ADDR_CTRL, 32'h3);
    reg_expect(ADDR_STATUS, STATUS_WALK, STATUS_WALK);
    reg_expect(ADDR_CTRL, 32'hFFFFFFFF, 32'h1);
    checker_restart(1'b0);
    start_pending = 1'b1;
    start_seen = 1'b0;
    expect_upd_ready_low = 1'b1;

    // Queues are empty: nothing is presented through the walk and the idle wait
    ready_hold = '{1'b1, 1'b1};
    wait_walk();
    hold_excused = 1'b0;
    reg_expect(ADDR_STATUS, 32'h1F, STATUS_IDLE);
    repeat (100) @(negedge clk);
    reg_expect(ADDR_STATUS, 32'h1F, STATUS_IDLE);
    $display("csr: flush emptied the queues, walk done at cycle %0d", cycle);

    // The walk cleared the tables, so the trained jump is gone
    expect_straight(1, PC_JUMP, depth, 7'd0, 0);
    drive_start(1'b1, PC_JUMP);
    wait_matched(1, depth, 3000);
    wait_quiet(40, 2000);
    reg_expect(ADDR_STATUS, 32'h1F, 32'h0);
    check_lists_consumed();

    // A flush at any point around the end of a walk runs a whole walk of its own
    flush_sweep();

    // ENABLE and FLUSH over trained tables, from the model's vectors
    replay_after_reset("csr");
  endtask

  // Flushes written so that they land in the last cycles of a reset walk, in its drain or just after it
  task automatic flush_sweep();
    int     walk_length;
    longint target;
    longint write_cycle;
    longint response_cycle;
    stop_retire();
    ready_mode = READY_ALWAYS;
    core_reset(8, 1'b0);
    wait_walk();
    walk_length = int'(walk_end_cycle - walk_start_cycle);
    $display("flush sweep from cycle %0d, reset walk of %0d cycles", cycle, walk_length);

    // Release the core reset on each phase of the AXI slave's ready cycle, two cfg_clk cycles long, then
    // write the flush ahead of the walk's end
    for (int phase = 0; phase < 4; phase++)
      for (int lead = 6; lead < 18; lead++) begin
        core_reset(8 + phase, 1'b0);
        target = walk_start_cycle + walk_length - lead;
        while (cycle < target)
          @(negedge clk);

        // The reset walk may end before the flush lands, so be_upd_ready is judged only from 8 cycles after
        // the write response
        walk_watch = 1'b0;
        expect_upd_ready_low = 1'b0;
        write_cycle = cycle;
        reg_write(ADDR_CTRL, 32'h3);
        response_cycle = cycle;
        while (cycle < response_cycle + 8)
          @(negedge clk);
        if (be_upd_ready !== 1'b0)
          fail($sformatf("be_upd_ready high 8 cycles after a flush written %0d cycles before the walk's end", lead));
        walk_start_cycle = write_cycle;
        walk_min_cycles = 256;
        walk_max_cycles = 320;
        walk_watch = 1'b1;
        expect_upd_ready_low = 1'b1;
        wait_walk();
        if (error_count > 0)
          return;
      end
    $display("flush sweep done at cycle %0d", cycle);
  endtask

  task automatic run_tap();
    logic [63:0] unused;
    logic [15:0] status;
    logic [31:0] data;
    logic [1:0]  resp;
    int          waited;
    reset_all();
    wait_walk();

    // IDCODE after reset, then each instruction
    tap_steps(1'b0, 1);
    tap_expect_idcode("after trst_n");
    tap_ir_checked(IR_IDCODE);
    tap_expect_idcode("loaded");
    tap_ir_checked(IR_BYPASS);
    tap_expect_bypass("1111");
    for (int code = 0; code < 16; code++) begin
      if (code == IR_IDCODE || code == IR_MBIST_START || code == IR_MBIST_STATUS || code == IR_BYPASS)
        continue;
      tap_ir_checked(4'(code));
      tap_expect_bypass($sformatf("unknown code %b", 4'(code)));
    end
    tap_ir_checked(IR_MBIST_STATUS);
    tap_read_status(status);
    expect_equal("MBIST_STATUS before any run", status, 16'h0000);

    // Pause states keep the shifted contents
    tap_ir_checked(IR_IDCODE);
    tap_expect_idcode_paused();
    tap_ir_paused(IR_BYPASS);
    tap_expect_bypass("loaded through Pause-IR");
    $display("tap: instructions checked at cycle %0d", cycle);

    // A core reset leaves the TAP alone but forgets the Test-Logic-Reset
    tap_ir_checked(IR_BYPASS);
    core_reset(8, 1'b0);
    wait_walk();
    tap_expect_bypass("after a core reset");

    // A start without Test-Logic-Reset since the core reset is refused
    tap_ir_checked(IR_MBIST_START);
    tap_dr({50'd0, 14'h3FFF}, 14, unused);
    repeat (300) begin
      @(negedge clk);
      if (be_upd_ready !== 1'b1) begin
        fail("be_upd_ready fell after a refused MBIST start");
        break;
      end
    end
    reg_expect(ADDR_STATUS, STATUS_MBIST, 32'h0);
    tap_ir_checked(IR_MBIST_STATUS);
    tap_read_status(status);
    expect_equal("MBIST_STATUS after a refused start", status, 16'h0000);
    $display("tap: start refused without Test-Logic-Reset at cycle %0d", cycle);

    // After Test-Logic-Reset the same start is accepted
    tap_logic_reset();
    tap_steps(1'b0, 1);
    tap_expect_idcode("after Test-Logic-Reset");
    tap_ir_checked(IR_MBIST_START);
    tap_dr({50'd0, 14'h3FFF}, 14, unused);
    waited = 0;
    do begin
      axi_read(ADDR_STATUS, data, resp);
      waited++;
    end while (!data[2] && waited < 40);
    expect_equal("STATUS.MBIST_BUSY after an accepted start", data[2], 1'b1);
    mbist_window = 1'b1;
    tap_ir_checked(IR_MBIST_STATUS);
    tap_read_status(status);
    expect_equal("MBIST_STATUS while running", status, 16'h0002);

    // A core reset stops the run
    mbist_window = 1'b0;
    core_reset(8, 1'b0);
    reg_expect(ADDR_STATUS, STATUS_MBIST, 32'h0);
    wait_walk();
    tap_read_status(status);
    expect_equal("MBIST_STATUS after a core reset", status, 16'h0000);
    reg_expect(ADDR_STATUS, STATUS_MBIST, 32'h0);
    $display("tap: start accepted after Test-Logic-Reset and stopped by the core reset");

    // Leaving Test-Logic-Reset 1.5 tck periods before rst_n rises is a pass during the reset, which clears it
    tap_logic_reset();
    core_reset_begin();
    repeat (4) @(negedge clk);
    core_reset_settled();
    repeat (20) @(negedge clk);
    tap_steps(1'b0, 1);
    #(30.0);
    @(negedge clk);
    core_reset_end();
    wait_walk();
    mbist_start_refused("after leaving Test-Logic-Reset during the core reset");

    // A TAP that sits in Test-Logic-Reset through the core reset and leaves it afterwards has passed it
    tap_logic_reset();
    core_reset(8, 1'b0);
    wait_walk();
    tap_steps(1'b0, 1);
    mbist_start_accepted("after leaving Test-Logic-Reset held through the core reset");
    core_reset(8, 1'b0);
    wait_walk();

    // Without a new pass the start is refused again
    mbist_start_refused("after a second core reset");
    $display("tap: Test-Logic-Reset record checked around core resets at cycle %0d", cycle);
  endtask

  // Present MBIST_START with every macro and see the core ignore it
  task automatic mbist_start_refused(input string when);
    logic [63:0] unused;
    logic [15:0] status;
    tap_ir_checked(IR_MBIST_START);
    tap_dr({50'd0, 14'h3FFF}, 14, unused);
    repeat (300) begin
      @(negedge clk);
      if (be_upd_ready !== 1'b1) begin
        fail($sformatf("be_upd_ready fell after a start that must be refused %s", when));
        break;
      end
    end
    reg_expect(ADDR_STATUS, STATUS_MBIST, 32'h0);
    tap_ir_checked(IR_MBIST_STATUS);
    tap_read_status(status);
    expect_equal($sformatf("MBIST_STATUS after a refused start %s", when), status, 16'h0000);
  endtask

  // Present MBIST_START with every macro and see the run begin
  task automatic mbist_start_accepted(input string when);
    logic [63:0] unused;
    logic [31:0] data;
    logic [1:0]  resp;
    int          waited;
    tap_ir_checked(IR_MBIST_START);
    tap_dr({50'd0, 14'h3FFF}, 14, unused);
    waited = 0;
    do begin
      axi_read(ADDR_STATUS, data, resp);
      waited++;
    end while (!data[2] && waited < 40);
    expect_equal($sformatf("STATUS.MBIST_BUSY after a start %s", when), data[2], 1'b1);
  endtask

  // Pulse trst_n, asynchronously, for four tck periods
  task automatic tap_trst_pulse();
    #(3.1);
    trst_n = 1'b0;
    repeat (4) @(posedge tap_master_clock);
    #(2.3);
    trst_n = 1'b1;
  endtask

  // Pulse axi_aresetn for a number of cfg_clk cycles
  task automatic axi_reset_pulse(input int length);
    axi_claim();
    cfg_step();
    axi_aresetn = 1'b0;
    repeat (2) cfg_step();
    axi_reset_check = 1'b1;
    repeat (length - 2) cfg_step();
    axi_reset_check = 1'b0;
    axi_aresetn = 1'b1;
    axi_busy = 1'b0;
  endtask

  // Reset the AXI slave with a write response and read data both waiting, then access it at once
  task automatic axi_reset_mid_transaction(input bit first_access_is_write);
    bit address_done;
    bit data_done;
    bit read_done;
    int steps;
    axi_claim();
    cfg_step();
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    axi_awaddr = ADDR_CTRL;
    axi_wdata = 32'h0;
    axi_wstrb = 4'hf;
    axi_araddr = ADDR_STATUS;
    address_done = 1'b0;
    data_done = 1'b0;
    read_done = 1'b0;
    steps = 0;
    while (!(address_done && data_done && read_done) && steps < 50) begin
      bit address_fire;
      bit data_fire;
      bit read_fire;
      axi_awvalid = !address_done;
      axi_wvalid = !data_done;
      axi_arvalid = !read_done;
      address_fire = axi_awready === 1'b1 && axi_awvalid;
      data_fire = axi_wready === 1'b1 && axi_wvalid;
      read_fire = axi_arready === 1'b1 && axi_arvalid;
      cfg_step();
      address_done |= address_fire;
      data_done |= data_fire;
      read_done |= read_fire;
      steps++;
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    steps = 0;
    while (!(axi_bvalid === 1'b1 && axi_rvalid === 1'b1) && steps < 50) begin
      cfg_step();
      steps++;
    end
    if (steps >= 50)
      fail("AXI responses did not arrive before the reset");

    // Reset with both responses pending; the master drops its side too
    axi_aresetn = 1'b0;
    repeat (2) cfg_step();
    axi_reset_check = 1'b1;
    repeat (4) cfg_step();
    axi_reset_check = 1'b0;

    // The first cycle after the reset carries a new request
    axi_aresetn = 1'b1;
    steps = 0;
    if (first_access_is_write) begin
      address_done = 1'b0;
      data_done = 1'b0;
      axi_awaddr = ADDR_CTRL;
      axi_wdata = 32'h0;
      axi_wstrb = 4'hf;
      axi_bready = 1'b1;
      while (!(axi_bvalid === 1'b1) && steps < 50) begin
        bit address_fire;
        bit data_fire;
        axi_awvalid = !address_done;
        axi_wvalid = !data_done;
        address_fire = axi_awready === 1'b1 && axi_awvalid;
        data_fire = axi_wready === 1'b1 && axi_wvalid;
        cfg_step();
        address_done |= address_fire;
        data_done |= data_fire;
        steps++;
      end
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      expect_equal("write response in the first cycle after axi_aresetn", axi_bresp, RESP_OKAY);
      cfg_step();
    end else begin
      read_done = 1'b0;
      axi_araddr = ADDR_CTRL;
      axi_rready = 1'b1;
      while (!(axi_rvalid === 1'b1) && steps < 50) begin
        bit read_fire;
        axi_arvalid = !read_done;
        read_fire = axi_arready === 1'b1 && axi_arvalid;
        cfg_step();
        read_done |= read_fire;
        steps++;
      end
      axi_arvalid = 1'b0;
      expect_equal("CTRL read in the first cycle after axi_aresetn", axi_rdata, 32'h1);
      expect_equal("read response in the first cycle after axi_aresetn", axi_rresp, RESP_OKAY);
      cfg_step();
    end
    if (steps >= 50)
      fail("request in the first cycle after axi_aresetn did not complete");
    axi_busy = 1'b0;
  endtask

  // Names of the AXI valid and ready outputs that are not low
  function automatic string axi_handshakes_high();
    string names;
    names = "";
    if (axi_awready !== 1'b0)
      names = {names, " awready"};
    if (axi_wready !== 1'b0)
      names = {names, " wready"};
    if (axi_bvalid !== 1'b0)
      names = {names, " bvalid"};
    if (axi_arready !== 1'b0)
      names = {names, " arready"};
    if (axi_rvalid !== 1'b0)
      names = {names, " rvalid"};
    return names;
  endfunction

  // Reset the AXI slave for a number of cfg_clk cycles, with responses held or with the readies of an idle slave in
  // a chosen phase, and keep both response readies high from the cycle after the first low sample
  task automatic axi_reset_held(input bit hold_read, input bit hold_write, input bit ready_phase, input int length);
    bit    address_done;
    bit    data_done;
    bit    read_done;
    int    steps;
    int    read_transfers;
    int    write_transfers;
    string what;
    string high;
    what = $sformatf("%0d-cycle axi_aresetn", length);
    if (hold_read)
      what = {what, " with a read response held"};
    if (hold_write)
      what = {what, hold_read ? " and" : " with", " a write response held"};
    if (!hold_read && !hold_write)
      what = {what, $sformatf(" on an idle slave, awready %b before it", ready_phase)};
    axi_claim();
    cfg_step();
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    axi_awaddr = ADDR_STATUS;
    axi_wdata = 32'h0;
    axi_wstrb = 4'hf;
    axi_araddr = ADDR_CONFIG;

    // Present the requests and wait for their responses
    address_done = !hold_write;
    data_done = !hold_write;
    read_done = !hold_read;
    steps = 0;
    while (!(address_done && data_done && read_done) && steps < 50) begin
      bit address_fire;
      bit data_fire;
      bit read_fire;
      axi_awvalid = !address_done;
      axi_wvalid = !data_done;
      axi_arvalid = !read_done;
      address_fire = axi_awready === 1'b1 && axi_awvalid;
      data_fire = axi_wready === 1'b1 && axi_wvalid;
      read_fire = axi_arready === 1'b1 && axi_arvalid;
      cfg_step();
      address_done |= address_fire;
      data_done |= data_fire;
      read_done |= read_fire;
      steps++;
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    steps = 0;
    while (!((axi_bvalid === 1'b1 || !hold_write) && (axi_rvalid === 1'b1 || !hold_read)) && steps < 50) begin
      cfg_step();
      steps++;
    end
    if (steps >= 50)
      fail($sformatf("%s: the responses did not arrive before the reset", what));
    repeat (2) cfg_step();

    // Line up the alternating readies of an idle slave
    steps = 0;
    while (!hold_read && !hold_write && axi_awready !== ready_phase && steps < 4) begin
      cfg_step();
      steps++;
    end

    // Drive the reset, then raise both response readies after its first low sample
    axi_aresetn = 1'b0;
    read_transfers = 0;
    write_transfers = 0;
    for (int edge_index = 1; edge_index <= length + 1; edge_index++) begin
      cfg_step();
      if (edge_index == length)
        axi_aresetn = 1'b1;
      axi_rready = 1'b1;
      axi_bready = 1'b1;
      axi_reset_check = 1'b1;
      high = axi_handshakes_high();
      if (high != "")
        fail($sformatf("%s:%s high in cycle %0d after axi_aresetn was first sampled low", what, high, edge_index));
      else
        pass_check();
      read_transfers += axi_rvalid === 1'b1;
      write_transfers += axi_bvalid === 1'b1;
    end
    axi_reset_check = 1'b0;

    // Without a new request no response may follow
    repeat (8) begin
      cfg_step();
      read_transfers += axi_rvalid === 1'b1;
      write_transfers += axi_bvalid === 1'b1;
    end
    expect_equal($sformatf("%s: read transfers after axi_aresetn was sampled low", what), read_transfers, 0);
    expect_equal($sformatf("%s: write transfers after axi_aresetn was sampled low", what), write_transfers, 0);
    axi_rready = 1'b0;
    axi_bready = 1'b0;
    axi_busy = 1'b0;
    reg_expect(ADDR_CONFIG, 32'hFFFFFF00, 32'h00010000);
  endtask

  // Present a redirect for a number of cycles
  task automatic hold_redirect(input bit stream, input logic [47:2] target, input int count);
    be_redir_valid = 1'b1;
    be_redir_stream = stream;
    be_redir_ftq = '0;
    be_redir_slot = '0;
    be_redir_taken = 1'b0;
    be_redir_target = target;
    repeat (count) @(negedge clk);
    be_redir_valid = 1'b0;
  endtask

  task automatic run_resets();
    logic [63:0] unused;
    logic [31:0] data;
    logic [1:0]  resp;
    int          waited;
    int          base;
    reset_all();
    wait_walk();

    // MBIST goes on through a TAP reset, a Test-Logic-Reset and an AXI reset
    tap_logic_reset();
    tap_steps(1'b0, 1);
    tap_ir_checked(IR_MBIST_START);
    tap_dr({50'd0, 14'h3FFF}, 14, unused);
    repeat (40) @(negedge clk);
    reg_expect(ADDR_STATUS, STATUS_MBIST, STATUS_BUSY);
    mbist_window = 1'b1;
    tap_ir_checked(IR_BYPASS);
    tap_dr_partial(5);
    tap_trst_pulse();
    tap_steps(1'b0, 3);
    tap_expect_idcode("right after trst_n");
    reg_expect(ADDR_STATUS, STATUS_MBIST, STATUS_BUSY);
    axi_reset_pulse(6);
    reg_expect(ADDR_STATUS, STATUS_MBIST, STATUS_BUSY);
    mbist_window = 1'b0;
    tap_ir_checked(IR_BYPASS);
    tap_dr_partial(5);
    tap_logic_reset();
    tap_steps(1'b0, 1);
    tap_expect_idcode("right after Test-Logic-Reset");
    waited = 0;
    do begin
      axi_read(ADDR_STATUS, data, resp);
      waited++;
    end while (data[2] && waited < 2000);
    expect_equal("STATUS after the run", data & STATUS_MBIST, STATUS_DONE);
    $display("resets: MBIST completed through TAP and AXI resets at cycle %0d", cycle);

    // A core reset stops a running MBIST and clears its flags
    tap_ir_checked(IR_MBIST_START);
    tap_dr({50'd0, 14'h3FFF}, 14, unused);
    repeat (40) @(negedge clk);
    reg_expect(ADDR_STATUS, STATUS_MBIST, STATUS_BUSY);
    core_reset(8, 1'b0);
    reg_expect(ADDR_STATUS, STATUS_MBIST, 32'h0);
    wait_walk();
    reg_expect(ADDR_STATUS, STATUS_MBIST, 32'h0);
    tap_ir_checked(IR_MBIST_STATUS);
    tap_read_status(unused[15:0]);
    expect_equal("MBIST_STATUS after a core reset stopped the run", unused[15:0], 16'h0000);

    // The core reset also cleared the record of Test-Logic-Reset
    tap_ir_checked(IR_MBIST_START);
    tap_dr({50'd0, 14'h3FFF}, 14, unused);
    repeat (100) @(negedge clk);
    reg_expect(ADDR_STATUS, STATUS_MBIST, 32'h0);
    $display("resets: core reset stopped MBIST at cycle %0d", cycle);

    // Traffic on stream 0 with random fetch stalls
    ready_mode = READY_RANDOM;
    random_state = 32'h2545F491;
    expect_straight(0, PC_A, 4000, 7'd0, 0);
    drive_start(1'b0, PC_A);
    retire_enable = 1'b1;
    wait_matched(0, 60, 5000);

    // AXI reset during a transaction, with the first access after it a read and then a write
    reg_write(ADDR_CTRL, 32'h0);
    axi_reset_mid_transaction(1'b0);
    axi_reset_mid_transaction(1'b1);
    reg_expect(ADDR_CTRL, 32'hFFFFFFFF, 32'h0);
    reg_write(ADDR_CTRL, 32'h1);
    base = expect_next[0];
    wait_matched(0, base + 30, 5000);
    $display("resets: AXI reset in mid-transaction at cycle %0d", cycle);

    // AXI reset from its first low sample, over held responses and idle readies
    axi_reset_held(1'b1, 1'b0, 1'b0, 1);
    axi_reset_held(1'b0, 1'b1, 1'b0, 1);
    axi_reset_held(1'b1, 1'b1, 1'b0, 4);
    axi_reset_held(1'b0, 1'b0, 1'b0, 1);
    axi_reset_held(1'b0, 1'b0, 1'b1, 1);
    axi_reset_held(1'b0, 1'b0, 1'b0, 3);
    $display("resets: AXI reset over held responses at cycle %0d", cycle);

    // TAP reset by trst_n and by Test-Logic-Reset, each during a shift
    tap_ir_checked(IR_BYPASS);
    tap_dr_partial(5);
    tap_trst_pulse();
    tap_steps(1'b0, 3);
    tap_expect_idcode("right after trst_n in traffic");
    tap_ir_checked(IR_BYPASS);
    tap_dr_partial(5);
    tap_logic_reset();
    tap_steps(1'b0, 1);
    tap_expect_idcode("right after Test-Logic-Reset in traffic");
    base = expect_next[0];
    wait_matched(0, base + 30, 5000);
    $display("resets: TAP resets in traffic at cycle %0d", cycle);

    // Core reset in traffic, with a TAP shift across it and a redirect that the reset ignores
    reg_write(ADDR_CTRL, 32'h0);
    tap_ir_checked(IR_BYPASS);
    fork
      tap_expect_bypass("across a core reset");
      begin
        repeat (40) @(negedge clk);
        core_reset(10, 1'b1);
      end
    join
    reg_expect(ADDR_CTRL, 32'hFFFFFFFF, 32'h0);
    reg_write(ADDR_CTRL, 32'h1);
    axi_reset_pulse(6);
    wait_walk();
    repeat (200) @(negedge clk);
    reg_expect(ADDR_STATUS, 32'h1F, STATUS_IDLE);
    $display("resets: core reset ignored the redirect presented in reset, cycle %0d", cycle);

    // A start redirect in the first cycles after the reset is held through the walk
    expect_straight(1, PC_B, 4000, 7'd0, 0);
    drive_start(1'b1, PC_B);
    retire_enable = 1'b1;
    wait_matched(1, 40, 5000);
    core_reset(8, 1'b0);
    expect_straight(0, PC_C, 4000, 7'd0, 0);
    hold_redirect(1'b0, PC_C, 4);
    wait_walk();
    retire_enable = 1'b1;
    wait_matched(0, 40, 5000);
    $display("resets: start redirect from the first cycle after reset used, cycle %0d", cycle);

    // The newest redirect of the walk wins and is held past its end
    core_reset(8, 1'b0);
    hold_redirect(1'b1, PC_D, 4);
    repeat (150) @(negedge clk);
    expect_straight(0, PC_E, 4000, 7'd0, 0);
    drive_start(1'b0, PC_E);
    wait_walk();
    retire_enable = 1'b1;
    wait_matched(0, 40, 5000);
    stop_retire();
    wait_quiet(64, 5000);
    for (int s = 0; s < 2; s++)
      foreach (live[s][i])
        if (live[s][i].index < 0) begin
          fail($sformatf("stream %0d delivered an unexpected block %s", s, block_text(live[s][i].block)));
          break;
        end
    $display("resets: newest start redirect used, cycle %0d", cycle);
    flush_during_mbist();

    // Core resets over trained tables, from the model's vectors
    replay_after_reset("resets");
  endtask

  // Redirects on entries that fetch has not taken yet, on empty tables
  task automatic run_redirect_unfetched();
    int          depth;
    logic [47:5] block;
    logic [47:5] last_block;
    stop_retire();
    ready_mode = READY_HOLD;
    ready_hold = '{1'b0, 1'b0};
    core_reset(8, 1'b0);
    wait_walk();
    checker_restart(1'b1);
    depth = ftq_depth;
    block = PC_B[47:5];
    $display("redirects on unfetched entries from cycle %0d", cycle);

    // Fill stream 0 while fetch stalls, then cut entry 3 at slot 4, not taken
    expect_straight(0, PC_B, 4, 7'd0, 0);
    expect_straight(0, {block + 43'd3, 3'd5}, depth - 4, 7'd0, 4);
    drive_start(1'b0, PC_B);
    repeat (60) @(negedge clk);
    drive_redirect(1'b0, 5'd3, 3'd4, 1'b0, '0);
    repeat (20) @(negedge clk);
    ready_hold = '{1'b1, 1'b0};
    wait_matched(0, depth, 2000);
    wait_quiet(40, 2000);

    // Refill, then cut the presented entry with a taken branch while it is stalled
    ready_hold = '{1'b0, 1'b0};
    drive_retire(1'b0, 5'(depth - 1));
    last_block = block + 43'(depth - 1);
    expect_block(0, {last_block, 3'd0}, 3'd7, 1'b0, 7'd0, 0);
    repeat (60) @(negedge clk);
    drive_redirect(1'b0, 5'd0, 3'd2, 1'b1, PC_D);
    repeat (60) @(negedge clk);
    if (fe_s0_valid !== 1'b1 || fe_s0_end !== 3'd2 || fe_s0_taken !== 1'b1)
      fail("stream 0 does not present the cut entry while stalled");
    else
      pass_check();
    ready_hold = '{1'b1, 1'b0};
    wait_matched(0, depth + 1, 2000);

    // A not-taken redirect on the same entry removes the stalled segment of stream 1, never fetched
    expect_straight(0, {last_block, 3'd3}, depth - 1, 7'd0, 1);
    drive_redirect(1'b0, 5'd0, 3'd2, 1'b0, '0);
    repeat (20) @(negedge clk);
    ready_hold = '{1'b1, 1'b1};
    wait_matched(0, 2 * depth, 2000);
    wait_quiet(64, 2000);

    // Redirect the entry behind the stalled one, and fetch from the next cycle on, so that the port
    // takes entry f in the cycle after the redirect and must present it cut
    ready_hold = '{1'b0, 1'b0};
    drive_retire(1'b0, 5'(depth - 1));
    last_block = last_block + 43'(depth - 1);
    expect_straight(0, {last_block, 3'd0}, 2, 7'd0, 0);
    expect_straight(0, {last_block + 43'd1, 3'd7}, depth - 2, 7'd0, 2);
    repeat (60) @(negedge clk);
    ready_release[0] = cycle + 2;
    drive_redirect(1'b0, 5'd1, 3'd6, 1'b0, '0);
    wait_matched(0, 3 * depth, 2000);
    ready_release[0] = -1;
    ready_hold = '{1'b1, 1'b1};
    wait_quiet(64, 2000);
    check_lists_consumed();
    $display("redirects on unfetched entries done at cycle %0d", cycle);
  endtask

  // Wait until a stream has transferred a number of blocks in all, counting removed ones
  task automatic wait_delivered(input int s, input int count, input int limit);
    int waited;
    waited = 0;
    while (delivered_count[s] < count) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("stream %0d transferred %0d blocks, waited for %0d", s, delivered_count[s], count));
        return;
      end
    end
  endtask

  // Redirects on unfetched entries at every queue position of both streams, on empty tables
  task automatic run_redirect_sweep();
    int          depth;
    logic [47:2] queue_pc [$];
    int          queue_ftq [$];
    int          unfetched;
    logic [47:2] next_pc;
    int          next_ftq;
    bit          cut_seen [3][32];
    stop_retire();
    depth = ftq_depth;
    for (int s = 0; s < 2; s++) begin
      ready_mode = READY_COUNT;
      ready_limit = delivered_count;
      core_reset(8, 1'b0);
      wait_walk();
      checker_restart(1'b1);
      ready_limit = delivered_count;
      foreach (cut_seen[v, f])
        cut_seen[v][f] = 1'b0;
      $display("redirect sweep on stream %0d from cycle %0d", s, cycle);

      // Fill the queue while fetch stalls
      queue_pc.delete();
      queue_ftq.delete();
      next_pc = {43'h00051510000 + 43'(s) * 43'h100, 3'd0};
      next_ftq = 0;
      while (queue_pc.size() < depth) begin
        queue_pc.push_back(next_pc);
        queue_ftq.push_back(next_ftq);
        next_pc = {next_pc[47:5] + 43'd1, 3'd0};
        next_ftq = (next_ftq + 1) % depth;
      end
      unfetched = 0;
      drive_start(s[0], queue_pc[0]);
      repeat (40) @(negedge clk);

      // Cut every entry once on each path into the port
      for (int i = 0; i < 3 * depth; i++) begin
        int          variant;
        int          distance;
        int          keep;
        int          skip;
        int          f;
        int          start_slot;
        logic [2:0]  slot;
        variant = i / depth;
        distance = 1 + i % 3;
        keep = (i / 3) % 2;

        // Fetch and retire blocks until the entry ahead of the target stands at the port
        skip = ((i % depth) - distance - queue_ftq[unfetched] + 2 * depth) % depth;
        if (skip > 0) begin
          for (int k = unfetched; k < unfetched + skip; k++)
            expect_block(s, queue_pc[k], 3'd7, 1'b0, 7'd0, queue_ftq[k]);
          ready_from[s] = 0;
          ready_limit[s] = delivered_count[s] + skip;
          wait_delivered(s, ready_limit[s], 500);
          drive_retire(s[0], 5'(queue_ftq[unfetched + skip - 1]));
          for (int k = 0; k < unfetched + skip; k++) begin
            void'(queue_pc.pop_front());
            void'(queue_ftq.pop_front());
          end
          unfetched = 0;
          while (queue_pc.size() < depth) begin
            queue_pc.push_back(next_pc);
            queue_ftq.push_back(next_ftq);
            next_pc = {next_pc[47:5] + 43'd1, 3'd0};
            next_ftq = (next_ftq + 1) % depth;
          end
          repeat (30) @(negedge clk);
        end
        f = unfetched + distance;
        start_slot = int'(queue_pc[f][4:2]);
        slot = 3'(start_slot + (i * 5) % (8 - start_slot));

        // The blocks up to f are fetched, f with its cut fields
        for (int k = unfetched; k <= f; k++)
          expect_block(s, queue_pc[k], 3'd7, 1'b0, 7'd0, queue_ftq[k]);

        // Fetch up to the entry ahead of f, which then stalls at the port
        if (distance > 1) begin
          ready_from[s] = 0;
          ready_limit[s] = delivered_count[s] + distance - 1;
          wait_delivered(s, ready_limit[s], 500);
          repeat (4) @(negedge clk);
        end

        // Resume fetch in the redirect's cycle, the cycle after or the one after that
        ready_from[s] = cycle + 1 + variant;
        ready_limit[s] = delivered_count[s] + (variant == 0 ? 1 : 2);
        drive_redirect(s[0], 5'(queue_ftq[f]), slot, 1'b0, '0);
        if (variant == 0) begin
          repeat (2) @(negedge clk);
          ready_from[s] = cycle + 1;
          ready_limit[s] = ready_limit[s] + 1;
        end
        wait_delivered(s, ready_limit[s], 500);
        cut_seen[variant][queue_ftq[f]] = 1'b1;

        // The stream goes on after the cut, behind f
        next_pc = (slot == 3'd7) ? {queue_pc[f][47:5] + 43'd1, 3'd0} : {queue_pc[f][47:5], slot + 3'd1};
        next_ftq = (queue_ftq[f] + 1) % depth;
        while (queue_pc.size() > f + 1) begin
          void'(queue_pc.pop_back());
          void'(queue_ftq.pop_back());
        end
        unfetched = f + 1;

        // Retire up to f, or up to the entry ahead of it, so that the head walks round the queue
        drive_retire(s[0], 5'(queue_ftq[f - keep]));
        for (int k = 0; k <= f - keep; k++) begin
          void'(queue_pc.pop_front());
          void'(queue_ftq.pop_front());
        end
        unfetched -= f - keep + 1;
        while (queue_pc.size() < depth) begin
          queue_pc.push_back(next_pc);
          queue_ftq.push_back(next_ftq);
          next_pc = {next_pc[47:5] + 43'd1, 3'd0};
          next_ftq = (next_ftq + 1) % depth;
        end
        repeat (30) @(negedge clk);
        if (error_count > 0)
          return;
      end
      wait_matched(s, expected[s].size(), 500);
      check_lists_consumed();

      for (int v = 0; v < 3; v++)
        for (int f = 0; f < depth; f++)
          if (!cut_seen[v][f])
            fail($sformatf("redirect sweep never cut entry %0d of stream %0d with fetch resuming %0d cycles late",
                           f, s, v));
    end
    ready_mode = READY_ALWAYS;
    $display("redirect sweep done at cycle %0d", cycle);
  endtask

  // Scan capture clocking: clk drives the cfg_clk and tck trees while scan_en stays low
  task automatic run_test_mode();
    reset_all();
    wait_walk();

    // Registers at the clk rate
    reg_expect(ADDR_CTRL, 32'hFFFFFFFF, 32'h1);
    reg_expect(ADDR_STATUS, 32'h1F, STATUS_IDLE);
    reg_write(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_CTRL, 32'hFFFFFFFF, 32'h0);
    reg_write(ADDR_CTRL, 32'h1);
    reg_expect(ADDR_CTRL, 32'hFFFFFFFF, 32'h1);
    $display("test mode: registers checked at cycle %0d", cycle);

    // TAP instructions at the clk rate
    tap_steps(1'b0, 1);
    tap_expect_idcode("with clk on the tck tree");
    tap_ir_checked(IR_BYPASS);
    tap_expect_bypass("with clk on the tck tree");

    // MBIST through the TAP, watched through AXI, then a start without a walk
    tap_logic_reset();
    tap_steps(1'b0, 1);
    mbist_run(14'h3FFF, '0, 1'b0);
    expect_straight(0, PC_C, ftq_depth, 7'd0, 0);
    drive_start(1'b0, PC_C);
    wait_matched(0, ftq_depth, 3000);
    wait_quiet(40, 2000);
    check_lists_consumed();
    $display("test mode: MBIST and prediction checked at cycle %0d", cycle);
  endtask
