// MBIST status crossing testbench
`timescale 1ns/1ps

module status_crossing_tb;

  localparam realtime CLK_HALF = 0.533;
  localparam realtime CLK_PERIOD = 2.0 * CLK_HALF;
  localparam realtime TCK_HALF = 10.0;
  localparam realtime TCK_PERIOD = 2.0 * TCK_HALF;
  localparam realtime SKEW = 0.1;
  localparam int      PLAN_CYCLES = 120;
  localparam int      RESET_CYCLES = 8;
  localparam int      REPORT_LIMIT = 40;

  // Twenty TAPs read the one controller, each 1 ns after the last, and the whole set steps
  // through 1 ns in 50 ps, so the reads cover one tck period in 400 steps.
  localparam int      READERS = 20;
  localparam realtime READER_SPACING = TCK_PERIOD / READERS;
  localparam realtime OFFSET_STEP = 0.05;
  localparam int      OFFSET_COUNT = 20;

  // A read this far from the change must show one side only; closer, either side will do.
  // The second step of a core reset (01 to 00) comes one clk period after the first.
  localparam realtime SIDE_MARGIN = 2.0;

  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [13:0] ALL_MACROS = 14'h3FFF;
  localparam logic [13:0] FAULTY_FIRST = 14'h1A05;
  localparam logic [13:0] FAULTY_SECOND = 14'h0242;
  localparam logic [15:0] STATUS_IDLE = 16'h0000;
  localparam logic [15:0] STATUS_BUSY = 16'h0002;

  // Clock and resets
  logic clk = 1'b0;
  logic rst_core = 1'b1;
  logic rst_tap = 1'b1;

  always #(CLK_HALF) clk = !clk;

  // Start request, driven here because a status read cannot follow MBIST_START closely
  logic        start_toggle = 1'b0;
  logic [13:0] start_mask = ALL_MACROS;

  // BIST controller
  wire         tap_tlr_pulse;
  logic        walk_busy;
  logic        mbist_busy;
  logic        mbist_done;
  logic [13:0] mbist_fail;
  logic [1:0]  mbist_code;
  logic        bist_select;
  logic [13:0] bist_enable;
  logic        bist_clear;
  logic        btb_bist_ce;
  logic        btb_bist_we;
  logic [7:0]  btb_bist_addr;
  logic        btb_bist_data;
  logic        btb_bist_check;
  logic        btb_bist_expect;
  logic        dir_bist_ren;
  logic [6:0]  dir_bist_raddr;
  logic        dir_bist_wen;
  logic [6:0]  dir_bist_waddr;
  logic        dir_bist_data;
  logic        dir_bist_check;
  logic        dir_bist_expect;
  logic [13:0] bist_fail;

  bpu_mbist u_mbist (
    .clk(clk),
    .rst_core(rst_core),
    .flush_pulse(1'b0),
    .tap_start_toggle(start_toggle),
    .tap_mask(start_mask),
    .tap_tlr_pulse(tap_tlr_pulse),
    .walk_busy(walk_busy),
    .mbist_busy(mbist_busy),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .mbist_code(mbist_code),
    .bist_select(bist_select),
    .bist_enable(bist_enable),
    .bist_clear(bist_clear),
    .btb_bist_ce(btb_bist_ce),
    .btb_bist_we(btb_bist_we),
    .btb_bist_addr(btb_bist_addr),
    .btb_bist_data(btb_bist_data),
    .btb_bist_check(btb_bist_check),
    .btb_bist_expect(btb_bist_expect),
    .dir_bist_ren(dir_bist_ren),
    .dir_bist_raddr(dir_bist_raddr),
    .dir_bist_wen(dir_bist_wen),
    .dir_bist_waddr(dir_bist_waddr),
    .dir_bist_data(dir_bist_data),
    .dir_bist_check(dir_bist_check),
    .dir_bist_expect(dir_bist_expect),
    .bist_fail(bist_fail)
  );

  // Collar fail flags, cleared and compared two cycles behind the controller as in the collars
  logic [13:0] faulty = '0;
  logic        clear_q;
  logic [13:0] check_q;
  logic [13:0] check_read;

  always @(posedge clk) begin
    clear_q <= !rst_core && bist_clear;
    check_q <= {{10{dir_bist_check}}, {4{btb_bist_check}}} & bist_enable;
    check_read <= check_q;
    if (rst_core || clear_q)
      bist_fail <= '0;
    else
      bist_fail <= bist_fail | (check_read & faulty);
  end

  // Status wires towards tck, each bit with its own transport delay
  wire [1:0]  status_source = mbist_code;
  logic [1:0] status_late;
  realtime    bit_delay [2] = '{0.0, 0.0};

  always @(status_source[0])
    status_late[0] <= #(bit_delay[0]) status_source[0];

  always @(status_source[1])
    status_late[1] <= #(bit_delay[1]) status_source[1];

  // Time of the first change of the status after arming
  bit      change_armed = 1'b0;
  realtime change_time = 0.0;

  always @(status_source) begin
    if (change_armed) begin
      change_time = $realtime;
      change_armed = 1'b0;
    end
  end

  task automatic harness_error(input string message);
    $display("status_crossing: ERROR %s", message);
    $display("status_crossing: FAIL (could not run)");
    $finish;
  endtask

  // Requests to every reader at once
  event        select_request;
  event        read_request;
  int          selects_finished = 0;
  int          reads_finished = 0;
  realtime     first_sample_time;
  logic [15:0] read_value [READERS];

  for (genvar k = 0; k < READERS; k++) begin : reader
    logic tck = 1'b0;
    logic tms = 1'b1;
    logic tdi = 1'b0;
    wire  tdo;
    wire  tlr_pulse;

    bpu_tap u_tap (
      .tck(tck),
      .rst_tap(rst_tap),
      .tms(tms),
      .tdi(tdi),
      .tdo(tdo),
      .mbist_code(status_late),
      .mbist_fail(mbist_fail),
      .tap_start_toggle(),
      .tap_mask(),
      .tap_tlr_pulse(tlr_pulse)
    );

    // One tck cycle: tms and tdi change after the falling edge, tdo is sampled at the rising edge
    task automatic tck_cycle(input logic tms_value, input logic tdi_value, input realtime low_time,
                             output logic tdo_value);
      tms = tms_value;
      tdi = tdi_value;
      #(low_time);
      tdo_value = tdo;
      tck = 1'b1;
      #(TCK_HALF);
      tck = 1'b0;
    endtask

    task automatic tck_steps(input logic tms_value, input int count);
      logic unused;
      repeat (count) tck_cycle(tms_value, 1'b0, TCK_HALF, unused);
    endtask

    // Pass through Test-Logic-Reset to Run-Test/Idle and select MBIST_STATUS
    task automatic reset_and_select();
      logic unused;
      tck_steps(1'b1, 6);
      tck_steps(1'b0, 1);
      tck_steps(1'b1, 2);
      tck_steps(1'b0, 2);
      for (int i = 0; i < 4; i++)
        tck_cycle(i == 3, IR_MBIST_STATUS[i], TCK_HALF, unused);
      tck_steps(1'b1, 1);
      tck_steps(1'b0, 1);
    endtask

    // Read MBIST_STATUS from Run-Test/Idle with the status synchronizer sampling at the given time
    // The controller acts one edge behind the pins, so the captured value is the one that the
    // synchronizer samples at the rising edge where the pins enter Capture-DR. The low phase
    // before that edge is stretched to place it.
    task automatic read_status_at(input realtime sample_time, output logic [15:0] status);
      logic unused;
      logic tdo_value;
      while (sample_time - $realtime >= 2.5 * TCK_PERIOD)
        tck_steps(1'b0, 1);
      if (sample_time - $realtime < 1.5 * TCK_PERIOD)
        harness_error($sformatf("a read planned for %t came too late", sample_time));
      tck_cycle(1'b1, 1'b0, TCK_HALF, unused);
      tck_cycle(1'b0, 1'b0, sample_time - $realtime, unused);
      tck_cycle(1'b0, 1'b0, TCK_HALF, unused);
      for (int i = 0; i < 16; i++) begin
        tck_cycle(i == 15, 1'b0, TCK_HALF, tdo_value);
        status[i] = tdo_value;
      end
      tck_steps(1'b1, 1);
      tck_steps(1'b0, 1);
    endtask

    always @(select_request) begin
      reset_and_select();
      selects_finished++;
    end

    always @(read_request) begin
      logic [15:0] status;
      read_status_at(first_sample_time + k * READER_SPACING, status);
      read_value[k] = status;
      reads_finished++;
    end
  end

  // Only the first reader's Test-Logic-Reset reaches the controller
  assign tap_tlr_pulse = reader[0].tlr_pulse;

  task automatic select_all();
    selects_finished = 0;
    -> select_request;
    wait (selects_finished == READERS);
  endtask

  task automatic read_all(input realtime sample_time);
    first_sample_time = sample_time;
    reads_finished = 0;
    -> read_request;
    wait (reads_finished == READERS);
  endtask

  // Results
  localparam int START_IDLE = 0;
  localparam int END_FIRST = 1;
  localparam int START_DONE = 2;
  localparam int END_SECOND = 3;
  localparam int RESET_DONE = 4;

  string event_name [5] = '{"start from idle", "end of a run with failures", "start after a run with failures",
                            "end of a second run with failures", "core reset after a run with failures"};
  int    event_reads [5] = '{0, 0, 0, 0, 0};
  int    event_bad [5] = '{0, 0, 0, 0, 0};
  int    read_count = 0;
  int    bad_count = 0;

  function automatic logic [15:0] done_status(input logic [13:0] flags);
    return {flags, 2'b01};
  endfunction

  // Judge every reader's value against the status before and after the change
  task automatic judge(input int kind, input realtime first_offset, input logic [15:0] old_status,
                       input logic [15:0] new_status);
    realtime     offset;
    logic [15:0] seen;
    bit          bad;
    string       wanted;
    for (int k = 0; k < READERS; k++) begin
      offset = first_offset + k * READER_SPACING;
      seen = read_value[k];
      if (offset < -SIDE_MARGIN) begin
        bad = seen !== old_status;
        wanted = $sformatf("%h", old_status);
      end else if (offset > SKEW + SIDE_MARGIN) begin
        bad = seen !== new_status;
        wanted = $sformatf("%h", new_status);
      end else begin
        bad = seen !== old_status && seen !== new_status;
        wanted = $sformatf("%h or %h", old_status, new_status);
      end
      read_count++;
      event_reads[kind]++;
      if (bad) begin
        bad_count++;
        event_bad[kind]++;
        if (bad_count <= REPORT_LIMIT)
          $display("status_crossing: BAD %s, bit 0 %0.3f ns and bit 1 %0.3f ns late, sample %0.3f ns from the change: read %h, expected %s",
                   event_name[kind], bit_delay[0], bit_delay[1], offset, seen, wanted);
      end
    end
  endtask

  task automatic expect_change_at(input int kind, input realtime predicted);
    if (change_time - predicted > 0.0005 || predicted - change_time > 0.0005)
      harness_error($sformatf("%s changed the status at %t, not at the %t that the calibration predicts",
                              event_name[kind], change_time, predicted));
  endtask

  // Pick a clk falling edge PLAN_CYCLES ahead, where the clk side will act
  task automatic plan_trigger(output realtime trigger_time);
    @(negedge clk);
    trigger_time = $realtime + PLAN_CYCLES * CLK_PERIOD;
  endtask

  task automatic start_at_trigger();
    repeat (PLAN_CYCLES) @(negedge clk);
    start_toggle = !start_toggle;
  endtask

  task automatic reset_at_trigger();
    repeat (PLAN_CYCLES) @(negedge clk);
    rst_core = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_core = 1'b0;
  endtask

  // Make every TAP pass Test-Logic-Reset after a core reset, then let the walk end
  task automatic after_core_reset();
    select_all();
    while (walk_busy !== 1'b0)
      @(negedge clk);
  endtask

  // Wait without reads for the armed change
  task automatic wait_change(input string what);
    realtime limit;
    limit = $realtime + 10000.0;
    while (change_armed && $realtime < limit)
      @(negedge clk);
    if (change_armed) begin
      $display("status_crossing: no status change within 10 us %s", what);
      $display("status_crossing: FAIL");
      $finish;
    end
  endtask

  // Start a run and read around the status change
  task automatic start_event(input int kind, input realtime offset, input realtime latency,
                             input logic [13:0] fault_mask, input logic [15:0] old_status, output realtime changed);
    realtime trigger_time;
    faulty = fault_mask;
    plan_trigger(trigger_time);
    change_armed = 1'b1;
    fork
      start_at_trigger();
      read_all(trigger_time + latency + offset);
    join
    expect_change_at(kind, trigger_time + latency);
    judge(kind, offset, old_status, STATUS_BUSY);
    changed = change_time;
  endtask

  // Read around the end of the run that started at the given time
  task automatic end_event(input int kind, input realtime offset, input realtime started, input realtime length,
                           input logic [15:0] new_status);
    change_armed = 1'b1;
    read_all(started + length + offset);
    expect_change_at(kind, started + length);
    judge(kind, offset, STATUS_BUSY, new_status);
  endtask

  // Reset the core and read around the status change
  task automatic reset_event(input int kind, input realtime offset, input realtime latency,
                             input logic [15:0] old_status);
    realtime trigger_time;
    plan_trigger(trigger_time);
    change_armed = 1'b1;
    fork
      reset_at_trigger();
      read_all(trigger_time + latency + offset);
    join
    expect_change_at(kind, trigger_time + latency);
    judge(kind, offset, old_status, STATUS_IDLE);
    after_core_reset();
  endtask

  // Measure each latency once, without reads
  realtime start_latency_idle;
  realtime start_latency_done;
  realtime run_length;
  realtime reset_latency;

  task automatic calibrate();
    realtime trigger_time;
    realtime started;
    faulty = FAULTY_FIRST;
    plan_trigger(trigger_time);
    change_armed = 1'b1;
    start_at_trigger();
    wait_change("after a start from idle");
    start_latency_idle = change_time - trigger_time;
    started = change_time;
    change_armed = 1'b1;
    wait_change("in a run");
    run_length = change_time - started;

    plan_trigger(trigger_time);
    change_armed = 1'b1;
    start_at_trigger();
    wait_change("after a start from done");
    start_latency_done = change_time - trigger_time;
    change_armed = 1'b1;
    wait_change("in a run");

    plan_trigger(trigger_time);
    change_armed = 1'b1;
    fork
      reset_at_trigger();
      wait_change("after a core reset");
    join
    reset_latency = change_time - trigger_time;
    after_core_reset();
    $display("status_crossing: the status changes %0.3f ns after a start from idle, %0.3f ns after a start from done and %0.3f ns after a core reset; a run lasts %0.3f ns",
             start_latency_idle, start_latency_done, reset_latency, run_length);
  endtask

  // Step the readers over one tck period around each change
  task automatic sweep(input realtime bit0_delay, input realtime bit1_delay);
    realtime offset;
    realtime started;
    int      bad_before;
    bit_delay[0] = bit0_delay;
    bit_delay[1] = bit1_delay;
    bad_before = bad_count;
    $display("status_crossing: code bit 0 %0.3f ns late, bit 1 %0.3f ns late, samples from %0.3f to %0.3f ns around each change",
             bit0_delay, bit1_delay, -TCK_HALF, -TCK_HALF + TCK_PERIOD - OFFSET_STEP);
    for (int point = 0; point < OFFSET_COUNT; point++) begin
      offset = -TCK_HALF + point * OFFSET_STEP;
      start_event(START_IDLE, offset, start_latency_idle, FAULTY_FIRST, STATUS_IDLE, started);
      end_event(END_FIRST, offset, started, run_length, done_status(FAULTY_FIRST));
      start_event(START_DONE, offset, start_latency_done, FAULTY_SECOND, done_status(FAULTY_FIRST), started);
      end_event(END_SECOND, offset, started, run_length, done_status(FAULTY_SECOND));
      reset_event(RESET_DONE, offset, reset_latency, done_status(FAULTY_SECOND));
      if (point % 5 == 4)
        $display("status_crossing: %0d of %0d steps, %0d reads, %0d bad", point + 1, OFFSET_COUNT, read_count,
                 bad_count);
    end
    $display("status_crossing: %0d bad reads with bit 0 %0.3f ns and bit 1 %0.3f ns late", bad_count - bad_before,
             bit0_delay, bit1_delay);
  endtask

  initial begin : main
    $timeformat(-9, 3, " ns", 12);

    // Reset both sides, release the TAP reset with tck running, and let the walk end
    repeat (RESET_CYCLES) @(negedge clk);
    rst_core = 1'b0;
    fork
      after_core_reset();
      begin
        #(3 * TCK_PERIOD);
        rst_tap = 1'b0;
      end
    join

    // Check the idle status first
    read_all($realtime + 2.0 * TCK_PERIOD);
    foreach (read_value[k])
      if (read_value[k] !== STATUS_IDLE) begin
        $display("status_crossing: MBIST_STATUS reads %h after reset, not %h", read_value[k], STATUS_IDLE);
        $display("status_crossing: FAIL");
        $finish;
      end

    calibrate();
    sweep(0.0, SKEW);
    sweep(SKEW, 0.0);

    foreach (event_name[kind])
      $display("status_crossing: %s, %0d reads, %0d bad", event_name[kind], event_reads[kind], event_bad[kind]);
    $display("status_crossing: %0d reads, %0d bad", read_count, bad_count);
    if (read_count > 0 && bad_count == 0)
      $display("status_crossing: PASS");
    else
      $display("status_crossing: FAIL");
    $finish;
  end

endmodule
