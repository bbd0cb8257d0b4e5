// Vector file reader and back-end operations

  typedef struct {
    byte         kind;
    logic [63:0] arg [9];
    int          line;
  } operation_t;

  operation_t operations [$];
  int         vector_depth = 0;
  string      vector_path = "";

  // Read the whole file: E lines fill the expected lists, every other line is an operation
  task automatic load_vectors(input string path, output bit ok);
    int          fd;
    int          line_number;
    int          fields;
    string       text;
    logic [63:0] a0, a1, a2, a3, a4, a5, a6, a7, a8;
    operation_t  op;
    int          expected_count;
    ok = 1'b0;
    expected_count = 0;
    vector_path = path;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    while (!$feof(fd)) begin
      text = "";
      if ($fgets(text, fd) == 0)
        break;
      line_number++;
      if (text.len() == 0 || text[0] == "\n" || text[0] == " ")
        continue;
      op.line = line_number;
      foreach (op.arg[i])
        op.arg[i] = '0;
      if (text[0] == "#") begin
        // A "# window" comment opens the measured window, and one that mentions "end" closes it
        if (text.len() >= 8 && text.substr(0, 7) == "# window") begin
          op.kind = "[";
          for (int i = 0; i + 3 <= text.len(); i++)
            if (text.substr(i, i + 2) == "end")
              op.kind = "]";
          operations.push_back(op);
        end
        for (int i = 0; i + 10 <= text.len(); i++)
          if (text.substr(i, i + 9) == "FTQ_DEPTH ")
            void'($sscanf(text.substr(i + 10, text.len() - 1), "%d", vector_depth));
        continue;
      end
      op.kind = text[0];
      fields = 0;
      case (text[0])
        "C": fields = $sscanf(text, "C %d", a0) - 1;
        "S": fields = $sscanf(text, "S %h %h", a0, a1) - 2;
        "R": fields = $sscanf(text, "R %h %h %h %h %h", a0, a1, a2, a3, a4) - 5;
        "U": fields = $sscanf(text, "U %h %h %h %h %h %h %h %h %h", a0, a1, a2, a3, a4, a5, a6, a7, a8) - 9;
        "F": fields = $sscanf(text, "F %h %d", a0, a1) - 2;
        "A": fields = $sscanf(text, "A %d %d", a0, a1) - 2;
        "Z": fields = $sscanf(text, "Z %d", a0) - 1;
        "W": fields = $sscanf(text, "W %h %h", a0, a1) - 2;
        "Y": fields = $sscanf(text, "Y %d", a0) - 1;
        "E": fields = $sscanf(text, "E %h %h %h %h %h %h", a0, a1, a2, a3, a4, a5) - 6;
        "Q", "X": fields = 0;
        default: fields = -1;
      endcase
      if (fields != 0) begin
        fail($sformatf("%s line %0d cannot be read: %s", path, line_number, text));
        $fclose(fd);
        return;
      end
      op.arg[0] = a0;
      op.arg[1] = a1;
      op.arg[2] = a2;
      op.arg[3] = a3;
      op.arg[4] = a4;
      op.arg[5] = a5;
      op.arg[6] = a6;
      op.arg[7] = a7;
      op.arg[8] = a8;

      // A core reset or a flush ends the lists so far; keep where each stream's list stands
      if (text[0] == "Z" || (text[0] == "W" && a1[1])) begin
        op.arg[6] = 64'(expected[0].size());
        op.arg[7] = 64'(expected[1].size());
      end
      if (text[0] == "E") begin
        expect_block(int'(a0), a1[45:0], a2[2:0], a3[0], a4[6:0], int'(a5));
        expected_count++;
      end else begin
        operations.push_back(op);
      end
    end
    $fclose(fd);
    $display("read %s: %0d operations, %0d listed blocks (stream 0 %0d, stream 1 %0d)", path,
             operations.size(), expected_count, expected[0].size(), expected[1].size());
    if (operations.size() == 0 || expected_count == 0) begin
      fail($sformatf("%s holds no operation or no expected block", path));
      return;
    end
    ok = 1'b1;
  endtask

  // Retire-only updates until each stream has retired its first n blocks
  task automatic run_auto_retire(input int target0, input int target1);
    int turn;
    int waited;
    int target [2];
    target[0] = target0;
    target[1] = target1;
    turn = 0;
    waited = 0;
    while (retired_count[0] < target[0] || retired_count[1] < target[1]) begin
      bit sent;
      sent = 1'b0;
      for (int i = 0; i < 2 && !sent; i++) begin
        int s;
        int pick;
        s = (turn + i) % 2;
        if (retired_count[s] < target[s]) begin
          pick = newest_retirable(s, target[s], 0);
          if (pick >= 0 && live[s][pick].index + 1 > retired_count[s]) begin
            drive_retire(s[0], live[s][pick].block.ftq);
            turn = 1 - s;
            sent = 1'b1;
            waited = 0;
          end
        end
      end
      if (!sent) begin
        @(negedge clk);
        waited++;
        if (waited > 8000) begin
          fail($sformatf("auto-retire to %0d and %0d stalled at %0d and %0d", target[0], target[1],
                         retired_count[0], retired_count[1]));
          report_checker_state();
          return;
        end
      end
    end
  endtask

  task automatic run_operations();
    int done;
    done = 0;
    foreach (operations[i]) begin
      operation_t op;
      int         waited;
      op = operations[i];
      waited = 0;
      case (op.kind)
        "C":
          repeat (int'(op.arg[0])) @(negedge clk);
        "S":
          drive_start(op.arg[0][0], op.arg[1][45:0]);
        "R":
          drive_redirect(op.arg[0][0], op.arg[1][4:0], op.arg[2][2:0], op.arg[3][0], op.arg[4][45:0]);
        "U":
          drive_update(op.arg[0][0], op.arg[1][4:0], op.arg[2][2:0], op.arg[3][0], op.arg[4][1:0], op.arg[5][0],
                       op.arg[6][0], op.arg[7][45:0], op.arg[8][0]);
        "F": begin
          while (expect_next[op.arg[0][0]] - count_base[op.arg[0][0]] < int'(op.arg[1])) begin
            @(negedge clk);
            waited++;
            if (waited > 8000) begin
              fail($sformatf("%s line %0d: stream %0d did not reach %0d blocks", vector_path, op.line,
                             op.arg[0][0], int'(op.arg[1])));
              report_checker_state();
              return;
            end
          end
        end
        "A":
          run_auto_retire(count_base[0] + int'(op.arg[0]), count_base[1] + int'(op.arg[1]));
        "Z": begin
          restart_boundary[0] = int'(op.arg[6]);
          restart_boundary[1] = int'(op.arg[7]);
          restart_to_boundary = 1'b1;
          core_reset(int'(op.arg[0]), 1'b0);
        end
        "W":
          vector_write(op.arg[0][11:0], op.arg[1][31:0], int'(op.arg[6]), int'(op.arg[7]));
        "Y":
          axi_reset_pulse(int'(op.arg[0]));
        "Q":
          wait_quiet(64, 8000);
        "X": begin
          if (window_open) begin
            window_open = 1'b0;
            window_end_cycle = cycle;
          end
          repeat (300) @(negedge clk);
          check_lists_consumed();
          return;
        end
        "[": begin
          if (ready_mode == READY_BURSTS)
            ready_mode = READY_ALWAYS;
          window_open = 1'b1;
          window_start_cycle = cycle;
          window_blocks = 0;
        end
        "]": begin
          window_open = 1'b0;
          window_end_cycle = cycle;
        end
        default:
          fail($sformatf("%s line %0d: unknown operation", vector_path, op.line));
      endcase
      if (error_count > 0)
        return;
      done++;
      if (done % 200 == 0)
        $display("progress: %0d of %0d operations at cycle %0d, blocks matched %0d", done, operations.size(),
                 cycle, matched_total());
    end
    fail("the vector file has no X line");
  endtask

  // Replay one of the model's vector files
  task automatic run_vectors(input string name, input bit with_figures);
    bit    ok;
    string path;
    path = {"tests/cases/", name, ".vec"};
    void'($value$plusargs("vectors=%s", path));
    load_vectors(path, ok);
    if (!ok)
      return;

    // Stall both streams now and then ahead of the window, so that both queues hold blocks together
    measure = with_figures;
    if (with_figures)
      ready_mode = READY_BURSTS;
    reset_all();
    if (vector_depth != ftq_depth) begin
      fail($sformatf("%s.vec was made for FTQ_DEPTH %0d, the design has %0d", name, vector_depth, ftq_depth));
      return;
    end
    @(negedge clk);
    run_operations();
    $display("vectors done at cycle %0d: stream 0 matched %0d, stream 1 matched %0d, dropped %0d", cycle,
             expect_next[0], expect_next[1], dropped_count[0] + dropped_count[1]);
    if (start_block_count == 0)
      fail($sformatf("%s.vec: no first block after a start was timed", name));
  endtask

  // Replay a vector file after a directed part, from a fresh core and AXI reset
  task automatic replay_after_reset(input string name, input int policy = READY_ALWAYS);
    bit ok;
    stop_retire();
    ready_mode = policy;
    core_reset(8, 1'b0);
    axi_reset_pulse(4);
    wait_walk();
    checker_restart(1'b1);
    operations.delete();
    count_base = '{0, 0};
    load_vectors({"tests/cases/", name, ".vec"}, ok);
    if (!ok)
      return;
    if (vector_depth != ftq_depth) begin
      fail($sformatf("%s.vec was made for FTQ_DEPTH %0d, the design has %0d", name, vector_depth, ftq_depth));
      return;
    end
    $display("replaying %s.vec from cycle %0d", name, cycle);
    run_operations();
    $display("%s.vec done at cycle %0d", name, cycle);
  endtask

  // AXI write from a vector file; a flush ends the expected lists so far
  task automatic vector_write(input logic [11:0] address, input logic [31:0] data, input int boundary0,
                              input int boundary1);
    if (!data[1]) begin
      reg_write(address, data);
      return;
    end
    walk_start_cycle = cycle + 1;
    walk_min_cycles = 256;
    walk_max_cycles = 320;
    walk_watch = 1'b1;
    hold_excused = 1'b1;
    reg_write(address, data);

    // Blocks fetched until the flush reaches the queues still match the old lists
    repeat (8) @(negedge clk);
    checker_skip_to(boundary0, boundary1);
    start_pending = 1'b1;
    start_seen = 1'b0;
    expect_upd_ready_low = 1'b1;
    hold_excused = 1'b0;
  endtask

  // Random fetch stalls on both streams, over the backpressure vectors or else the workload, for a number of
  // passes that each take the next seed
  task automatic run_backpressure();
    int    seed;
    int    passes;
    int    fd;
    string name;
    seed = 1;
    passes = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("passes=%d", passes));
    name = "backpressure";
    fd = $fopen("tests/cases/backpressure.vec", "r");
    if (fd == 0)
      name = "workload";
    else
      $fclose(fd);
    for (int pass = 0; pass < passes && error_count == 0; pass++) begin
      random_state = 32'h9E3779B9 ^ (32'(seed + pass) * 32'h01000193);
      if (random_state == 0)
        random_state = 32'h1;
      $display("random fetch stalls, seed %0d, vectors %s", seed + pass, name);
      if (pass == 0) begin
        ready_mode = READY_RANDOM;
        run_vectors(name, 1'b0);
      end else begin
        replay_after_reset(name, READY_RANDOM);
      end
    end
  endtask
