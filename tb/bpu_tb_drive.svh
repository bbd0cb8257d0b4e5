// Back-end and fetch drivers

  localparam int READY_ALWAYS = 0;
  localparam int READY_HOLD = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTS = 3;
  localparam int READY_COUNT = 4;

  int          ready_mode = READY_ALWAYS;
  bit          ready_hold [2] = '{1'b0, 1'b0};
  longint      ready_release [2] = '{-1, -1};
  int          ready_style [2] = '{0, 0};
  longint      ready_from [2] = '{0, 0};
  int          ready_limit [2] = '{0, 0};
  logic [31:0] random_state = 32'h1;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Fetch ready, set at the falling edge so that it is stable at the next rising edge
  always @(negedge clk) begin
    bit value [2];
    for (int s = 0; s < 2; s++) begin
      case (ready_mode)
        READY_HOLD:
          value[s] = ready_hold[s] || (ready_release[s] >= 0 && cycle + 1 >= ready_release[s]);
        READY_BURSTS:
          value[s] = cycle % 160 >= 24;
        READY_COUNT:
          value[s] = cycle + 1 >= ready_from[s] && delivered_count[s] < ready_limit[s];
        READY_RANDOM: begin
          // Switch now and then between free running, choppy and mostly stalled fetch
          if (next_random() % 32 == 0)
            ready_style[s] = next_random() % 3;
          case (ready_style[s])
            0: value[s] = next_random() % 8 != 0;
            1: value[s] = next_random() % 2 != 0;
            default: value[s] = next_random() % 8 == 0;
          endcase
        end
        default:
          value[s] = 1'b1;
      endcase
    end
    fe_s0_ready = value[0];
    fe_s1_ready = value[1];
  end

  // Every driver below is entered and left just after a falling edge of clk
  task automatic drive_redirect(input bit stream, input logic [4:0] ftq, input logic [2:0] slot, input bit taken,
                                input logic [47:2] target);
    be_redir_valid = 1'b1;
    be_redir_stream = stream;
    be_redir_ftq = ftq;
    be_redir_slot = slot;
    be_redir_taken = taken;
    be_redir_target = target;
    @(negedge clk);
    be_redir_valid = 1'b0;
  endtask

  // Present a start redirect until be_upd_ready has been seen high
  task automatic drive_start(input bit stream, input logic [47:2] target);
    int waited;
    waited = 0;
    be_redir_valid = 1'b1;
    be_redir_stream = stream;
    be_redir_ftq = '0;
    be_redir_slot = '0;
    be_redir_taken = 1'b0;
    be_redir_target = target;
    while (be_upd_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 4000) begin
        fail("start redirect: be_upd_ready never rose");
        break;
      end
    end
    @(negedge clk);
    be_redir_valid = 1'b0;
  endtask

  bit update_busy = 1'b0;

  task automatic drive_update(input bit stream, input logic [4:0] ftq, input logic [2:0] slot, input bit branch,
                              input logic [1:0] kind, input bit taken, input bit mispredict,
                              input logic [47:2] target, input bit last);
    int waited;
    while (update_busy)
      @(negedge clk);
    update_busy = 1'b1;
    waited = 0;
    be_upd_valid = 1'b1;
    be_upd_stream = stream;
    be_upd_ftq = ftq;
    be_upd_slot = slot;
    be_upd_branch = branch;
    be_upd_type = kind;
    be_upd_taken = taken;
    be_upd_mispredict = mispredict;
    be_upd_target = target;
    be_upd_last = last;
    while (be_upd_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 8000) begin
        fail("update: be_upd_ready stayed low");
        break;
      end
    end
    @(negedge clk);
    be_upd_valid = 1'b0;
    update_busy = 1'b0;
  endtask

  task automatic drive_retire(input bit stream, input logic [4:0] ftq);
    drive_update(stream, ftq, 3'd0, 1'b0, 2'd0, 1'b0, 1'b0, '0, 1'b1);
  endtask

  // Newest delivered block of a stream that may be retired, or -1
  function automatic int newest_retirable(input int s, input int limit, input int lag);
    int newest;
    newest = -1;
    for (int i = 0; i < live[s].size(); i++) begin
      if (live[s][i].index < 0)
        break;
      if (live[s][i].index < limit)
        newest = i;
    end
    if (newest >= 0 && newest < lag)
      return -1;
    return newest;
  endfunction

  // Retire behind fetch in the background, keeping a few blocks of each stream in the queue
  bit retire_enable = 1'b0;
  int retire_lag = 2;

  initial begin : background_retire
    int turn;
    turn = 0;
    forever begin
      @(negedge clk);
      while (retire_enable) begin
        int pick;
        bit sent;
        sent = 1'b0;
        for (int i = 0; i < 2 && !sent; i++) begin
          int s;
          s = (turn + i) % 2;
          pick = newest_retirable(s, 1 << 30, retire_lag);
          if (pick >= 0) begin
            drive_retire(s[0], live[s][pick].block.ftq);
            turn = 1 - s;
            sent = 1'b1;
          end
        end
        if (!sent)
          @(negedge clk);
      end
    end
  end

  task automatic stop_retire();
    retire_enable = 1'b0;
    @(negedge clk);
    while (update_busy)
      @(negedge clk);
  endtask

  // Expected blocks of a segment that meets no BTB hit: every block ends at slot 7, not taken
  task automatic expect_straight(input int s, input logic [47:2] start, input int count, input logic [6:0] age,
                                 input int first_ftq);
    block_t b;
    logic [47:5] block_address;
    block_address = start[47:5];
    for (int i = 0; i < count; i++) begin
      b.pc = (i == 0) ? start : {block_address + 43'(i), 3'd0};
      b.last_slot = 3'd7;
      b.taken = 1'b0;
      b.age = age;
      b.ftq = 5'((first_ftq + i) % ftq_depth);
      expected[s].push_back(b);
    end
  endtask

  task automatic expect_block(input int s, input logic [47:2] pc, input logic [2:0] last_slot, input bit taken,
                              input logic [6:0] age, input int ftq);
    block_t b;
    b.pc = pc;
    b.last_slot = last_slot;
    b.taken = taken;
    b.age = age;
    b.ftq = 5'(ftq);
    expected[s].push_back(b);
  endtask

  // Wait until a stream has matched a number of blocks
  task automatic wait_matched(input int s, input int count, input int limit);
    int waited;
    waited = 0;
    while (expect_next[s] < count) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("stream %0d matched %0d blocks, waited for %0d", s, expect_next[s], count));
        report_checker_state();
        return;
      end
    end
  endtask

  // Wait until no block has been delivered for a number of cycles
  task automatic wait_quiet(input int quiet, input int limit);
    int waited;
    waited = 0;
    while (cycle - last_delivery_cycle < quiet) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail("blocks kept coming where the queues should have stalled");
        return;
      end
    end
  endtask

  // Hold the core in reset, asynchronously at the port
  task automatic core_reset(input int hold_cycles, input bit redirect_in_reset);
    core_reset_begin();
    for (int i = 1; i <= hold_cycles; i++) begin
      @(negedge clk);

      // A redirect while the synchronized reset is surely asserted must be ignored
      if (redirect_in_reset && i == 3) begin
        be_redir_valid = 1'b1;
        be_redir_stream = 1'b1;
        be_redir_ftq = '0;
        be_redir_slot = '0;
        be_redir_taken = 1'b0;
        be_redir_target = {43'h00066600000, 3'd0};
      end
      if (i == hold_cycles - 3)
        be_redir_valid = 1'b0;
      if (i == 4)
        core_reset_settled();
    end
    core_reset_end();
  endtask

  task automatic core_reset_begin();
    stop_retire();
    #(half_ns * 0.6);
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    hold_excused = 1'b1;
    restart_at_cycle = cycle + 4;
  endtask

  // Four cycles into the reset the outputs must be quiet
  task automatic core_reset_settled();
    expect_upd_ready_low = 1'b1;
    hold_excused = 1'b0;
  endtask

  task automatic core_reset_end();
    be_redir_valid = 1'b0;
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    walk_start_cycle = cycle + 1;
    walk_min_cycles = 256;
    walk_max_cycles = 272;
    walk_watch = 1'b1;
  endtask

  // Wait for the end of the walk
  task automatic wait_walk();
    int waited;
    waited = 0;
    while (walk_watch) begin
      @(negedge clk);
      waited++;
      if (waited > 2000 + walk_max_cycles) begin
        fail("the table walk did not end");
        walk_watch = 1'b0;
      end
    end
    expect_upd_ready_low = 1'b0;
  endtask

  // Reset every domain at the start of a run
  task automatic reset_all();
    logic [31:0] value;
    logic [1:0]  resp;
    rst_n = 1'b0;
    trst_n = 1'b0;
    axi_aresetn = 1'b0;
    tms = 1'b1;
    repeat (6) @(negedge clk);
    monitor_on = 1'b1;
    start_pending = 1'b1;
    core_in_reset = 1'b1;
    expect_upd_ready_low = 1'b1;
    axi_reset_check = 1'b1;

    // Hold trst_n for more than three tck periods
    repeat (64) @(negedge clk);
    trst_n = 1'b1;
    @(posedge axi_clock);
    @(negedge clk);
    axi_aresetn = 1'b1;
    axi_reset_check = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    walk_start_cycle = cycle + 1;
    walk_watch = 1'b1;

    // Read the queue depth while the walk runs
    axi_read(12'h008, value, resp);
    ftq_depth = int'(value[7:0]);
    if (ftq_depth < 12 || ftq_depth > 24) begin
      fail($sformatf("CONFIG.FTQ_DEPTH %0d is outside 12 to 24", ftq_depth));
      ftq_depth = 16;
    end
    $display("reset done at cycle %0d, FTQ_DEPTH %0d", cycle, ftq_depth);
  endtask
