// Fetch block checker

  typedef struct packed {
    logic [47:2] pc;
    logic [2:0]  last_slot;
    logic        taken;
    logic [6:0]  age;
    logic [4:0]  ftq;
  } block_t;

  // A delivered block that is still in its queue: index is its place in the expected list, or -1
  typedef struct {
    block_t block;
    longint cycle;
    int     index;
  } delivery_t;

  typedef struct {
    longint     cycle;
    bit         stream;
    logic [4:0] ftq;
    logic [2:0] slot;
    bit         taken;
    logic [6:0] age;
    bit         seen;
  } redirect_t;

  block_t    expected [2][$];
  int        expect_next [2] = '{0, 0};
  delivery_t live [2][$];
  redirect_t redirects [$];

  int     delivered_count [2] = '{0, 0};
  int     dropped_count [2] = '{0, 0};
  int     retired_count [2] = '{0, 0};
  int     matched_base [2] = '{0, 0};
  int     count_base [2] = '{0, 0};
  int     restart_boundary [2] = '{0, 0};
  bit     restart_to_boundary = 1'b0;
  longint last_delivery_cycle = 0;
  longint last_branch_update_cycle = -1000;
  longint last_redirect_cycle = -1000;
  bit     mismatch_noted [2] = '{1'b0, 1'b0};

  // Core state seen from the ports
  bit     monitor_on = 1'b0;
  bit     start_pending = 1'b1;
  bit     start_seen = 1'b0;
  bit     core_in_reset = 1'b1;
  longint restart_at_cycle = -1;
  bit     expect_upd_ready_low = 1'b0;
  bit     mbist_window = 1'b0;
  bit     hold_excused = 1'b0;
  bit     quiet_history [64];

  // First block after a start redirect presented until be_upd_ready is seen high, counted from the last cycle
  // of the redirect as the integration notes give it
  localparam int START_BLOCK_CYCLES = 8;
  bit     start_block_armed = 1'b0;
  longint start_redirect_last = -1;
  int     start_block_count = 0;

  // Walk length watch
  bit     walk_watch = 1'b0;
  longint walk_start_cycle = 0;
  longint walk_end_cycle = -1;
  int     walk_min_cycles = 256;
  int     walk_max_cycles = 272;

  // Previous cycle, for the valid/ready protocol
  bit     previous_valid [2] = '{1'b0, 1'b0};
  bit     previous_ready [2] = '{1'b0, 1'b0};
  block_t previous_block [2];
  bit     previous_upd_ready = 1'b0;

  // Throughput figures
  bit     measure = 1'b0;
  bit     window_open = 1'b0;
  longint window_start_cycle = 0;
  longint window_end_cycle = -1;
  int     window_blocks = 0;
  int     peak_cycles = 0;
  int     peak_blocks = 0;
  int     handoff_count = 0;
  int     handoff_worst = -1;
  int     handoff_all_worst = -1;
  bit     handoff_armed [2] = '{1'b0, 1'b0};
  longint handoff_cycle [2] = '{0, 0};
  logic [6:0] handoff_age [2];
  bit     handoff_parity [2];
  bit     handoff_clean [2];

  function automatic bit younger(input logic [6:0] x, input logic [6:0] y);
    logic [6:0] distance;
    distance = x - y;
    return distance >= 7'd1 && distance <= 7'd63;
  endfunction

  function automatic string block_text(input block_t b);
    return $sformatf("pc %h end %0d taken %0d age %0h ftq %0h", b.pc, b.last_slot, b.taken, b.age, b.ftq);
  endfunction

  function automatic int matched_total();
    return matched_base[0] + matched_base[1] + expect_next[0] + expect_next[1];
  endfunction

  function automatic block_t cut_block(input block_t b, input logic [2:0] slot, input bit taken);
    block_t result;
    result = b;
    result.last_slot = slot;
    result.taken = taken;
    return result;
  endfunction

  function automatic bit has_unmatched(input int s);
    foreach (live[s][i])
      if (live[s][i].index < 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // Forget queues and expectations after a core reset or flush
  task automatic checker_restart(input bit allow_unconsumed);
    for (int s = 0; s < 2; s++) begin
      foreach (live[s][i])
        if (live[s][i].index < 0)
          fail($sformatf("stream %0d delivered a block that no list expects and no redirect removed: %s",
                         s, block_text(live[s][i].block)));
      if (!allow_unconsumed && expect_next[s] != expected[s].size())
        fail($sformatf("stream %0d lost %0d expected blocks before the reset", s,
                       expected[s].size() - expect_next[s]));
      matched_base[s] += expect_next[s];
      live[s].delete();
      expected[s].delete();
      expect_next[s] = 0;
      retired_count[s] = 0;
      count_base[s] = 0;
      handoff_armed[s] = 1'b0;
      mismatch_noted[s] = 1'b0;
    end
    redirects.delete();
  endtask

  // After a core reset or flush in a vector file, continue each list where the file resumes
  task automatic checker_skip_to(input int boundary0, input int boundary1);
    int boundary [2];
    boundary[0] = boundary0;
    boundary[1] = boundary1;
    for (int s = 0; s < 2; s++) begin
      if (expect_next[s] > boundary[s])
        fail($sformatf("stream %0d matched a block listed after the reset or flush", s));
      foreach (live[s][i])
        if (live[s][i].index < 0)
          $display("note [cycle %0d]: stream %0d pending block %s discarded by the reset or flush", cycle, s,
                   block_text(live[s][i].block));
      live[s].delete();
      matched_base[s] -= boundary[s] - expect_next[s];
      expect_next[s] = boundary[s];
      retired_count[s] = boundary[s];
      count_base[s] = boundary[s];
      handoff_armed[s] = 1'b0;
      mismatch_noted[s] = 1'b0;
    end
    redirects.delete();
  endtask

  // Drop the live blocks that a redirect removes and rewind the expected lists
  task automatic drop_blocks(input int s, input int first);
    int rewind;
    rewind = -1;
    for (int i = first; i < live[s].size(); i++) begin
      if (live[s][i].index >= 0 && (rewind < 0 || live[s][i].index < rewind))
        rewind = live[s][i].index;
      dropped_count[s]++;
      if (window_open && live[s][i].cycle >= window_start_cycle)
        window_blocks--;
    end
    while (live[s].size() > first)
      void'(live[s].pop_back());
    if (rewind >= 0)
      expect_next[s] = rewind;
  endtask

  // Compare a newly delivered block with the head of its stream's expected list
  task automatic match_block(input int s, inout delivery_t d, input int cut_mode, input redirect_t cut);
    block_t wanted;
    bit     ok;
    d.index = -1;
    if (has_unmatched(s) || expect_next[s] >= expected[s].size()) begin
      if (!mismatch_noted[s]) begin
        $display("note [cycle %0d]: stream %0d block %s is past the end of its list, held for a redirect",
                 cycle, s, block_text(d.block));
        mismatch_noted[s] = 1'b1;
      end
      return;
    end
    wanted = expected[s][expect_next[s]];
    // Check the redirected entry against its cut fields from n + 2 on, and allow either form in n + 1
    case (cut_mode)
      0: ok = (d.block === wanted);
      1: ok = (d.block === wanted) || (d.block === cut_block(wanted, cut.slot, cut.taken));
      default: ok = (d.block === cut_block(wanted, cut.slot, cut.taken));
    endcase
    if (ok) begin
      d.index = expect_next[s];
      expect_next[s]++;
      pass_check();
    end else if (!mismatch_noted[s]) begin
      $display("note [cycle %0d]: stream %0d block %s is not the next listed block %s, held for a redirect",
               cycle, s, block_text(d.block), block_text(cut_mode == 2 ? cut_block(wanted, cut.slot, cut.taken) : wanted));
      mismatch_noted[s] = 1'b1;
    end
  endtask

  // Record one transfer
  task automatic take_block(input int s, input block_t b);
    delivery_t d;
    redirect_t cut;
    int        cut_mode;
    delivered_count[s]++;
    last_delivery_cycle = cycle;
    cut_mode = 0;
    cut = '{default: '0};

    // Find a redirect that removes this block or names it
    foreach (redirects[i]) begin
      redirect_t r;
      r = redirects[i];
      if (r.cycle == cycle - 1) begin
        if (r.stream == s && r.seen) begin
          dropped_count[s]++;
          return;
        end
        if (r.stream != s && younger(b.age, r.age)) begin
          dropped_count[s]++;
          return;
        end
      end
      if (r.stream == s && !r.seen && r.cycle < cycle && b.ftq == r.ftq && b.age == r.age) begin
        redirects[i].seen = 1'b1;
        cut = r;
        cut_mode = (r.cycle == cycle - 1) ? 1 : 2;
      end
    end

    d.block = b;
    d.cycle = cycle;
    match_block(s, d, cut_mode, cut);
    live[s].push_back(d);
    if (window_open)
      window_blocks++;
  endtask

  // Apply a redirect presented in this cycle
  task automatic take_redirect(input bit s, input logic [4:0] f, input logic [2:0] slot, input bit taken);
    redirect_t r;
    int        position;
    int        other;
    bit        found;
    position = -1;
    found = 1'b0;
    r.cycle = cycle;
    r.stream = s;
    r.ftq = f;
    r.slot = slot;
    r.taken = taken;
    r.seen = 1'b0;
    r.age = '0;
    last_redirect_cycle = cycle;

    for (int i = live[s].size() - 1; i >= 0; i--)
      if (live[s][i].block.ftq == f) begin
        position = i;
        break;
      end
    if (position >= 0) begin
      r.age = live[s][position].block.age;
      r.seen = 1'b1;
      found = 1'b1;
    end else begin
      for (int i = expect_next[s]; i < expected[s].size(); i++)
        if (expected[s][i].ftq == f) begin
          r.age = expected[s][i].age;
          found = 1'b1;
          break;
        end
    end
    if (!found) begin
      fail($sformatf("redirect names stream %0d entry %0h, which was neither delivered nor expected", s, f));
      return;
    end

    // Remove the entries after f and the younger segments of the other stream
    if (position >= 0)
      drop_blocks(s, position + 1);
    other = 1 - s;
    for (int i = 0; i < live[other].size(); i++)
      if (younger(live[other][i].block.age, r.age)) begin
        for (int j = i + 1; j < live[other].size(); j++)
          if (!younger(live[other][j].block.age, r.age))
            fail($sformatf("stream %0d holds an older segment behind a younger one at the redirect", other));
        drop_blocks(other, i);
        break;
      end
    for (int t = 0; t < 2; t++)
      foreach (live[t][i])
        if (live[t][i].index >= expect_next[t])
          fail($sformatf("stream %0d: a kept block lies after a removed one in the expected order", t));
    mismatch_noted[0] = 1'b0;
    mismatch_noted[1] = 1'b0;
    handoff_armed[0] = 1'b0;
    handoff_armed[1] = 1'b0;

    redirects.push_back(r);
    for (int i = redirects.size() - 1; i >= 0; i--)
      if ((redirects[i].seen && redirects[i].cycle < cycle - 2) || redirects[i].cycle < cycle - 4096)
        redirects.delete(i);
  endtask

  // Apply an accepted update
  task automatic take_update(input bit s, input logic [4:0] f, input bit branch, input bit last);
    int position;
    position = -1;
    for (int i = live[s].size() - 1; i >= 0; i--)
      if (live[s][i].block.ftq == f) begin
        position = i;
        break;
      end
    if (position < 0) begin
      fail($sformatf("update names stream %0d entry %0h, which is not a delivered entry in the queue", s, f));
      return;
    end
    if (branch)
      last_branch_update_cycle = cycle;
    if (!last)
      return;
    for (int i = 0; i <= position; i++) begin
      if (live[s][i].index < 0)
        fail($sformatf("stream %0d retires block %s, which no list expects", s, block_text(live[s][i].block)));
      else if (live[s][i].index + 1 > retired_count[s])
        retired_count[s] = live[s][i].index + 1;
    end
    for (int i = 0; i <= position; i++)
      void'(live[s].pop_front());
  endtask

  // Check a block held by a stall against this cycle's port
  task automatic check_hold(input int s, input bit valid, input block_t now);
    block_t held;
    bit     excused;
    held = previous_block[s];
    if (valid && now === held)
      return;
    excused = 1'b0;
    foreach (redirects[i]) begin
      redirect_t r;
      r = redirects[i];
      if (r.cycle == cycle - 1 || r.cycle == cycle - 2) begin
        if (r.stream == s) begin
          if (!r.seen && held.ftq == r.ftq && held.age == r.age) begin
            if (valid && now === cut_block(held, r.slot, r.taken))
              excused = 1'b1;
          end else if (r.seen) begin
            excused = 1'b1;
          end
        end else if (younger(held.age, r.age)) begin
          excused = 1'b1;
        end
      end
    end
    if (!excused) begin
      if (!valid)
        fail($sformatf("stream %0d dropped valid without a transfer, held block %s", s, block_text(held)));
      else
        fail($sformatf("stream %0d changed a stalled block from %s to %s", s, block_text(held), block_text(now)));
    end
  endtask

  // Measure handoffs between the streams, at the cycle a block is first presented
  task automatic watch_handoff(input int s, input block_t b);
    int other;
    int distance;
    other = 1 - s;
    if (handoff_armed[other]) begin
      handoff_armed[other] = 1'b0;
      if (b.age == handoff_age[other] + 7'd1) begin
        distance = int'(cycle - handoff_cycle[other]);
        if (distance > handoff_all_worst)
          handoff_all_worst = distance;
        // No conflict is judged from the two block addresses: the handing stream's next lookups keep its
        // own B[0], so a target with the other B[0] shares no tagged bank and no BTB bank with them.
        if (handoff_clean[other] && handoff_parity[other] != b.pc[5]
            && last_redirect_cycle < handoff_cycle[other] - 8
            && last_branch_update_cycle < handoff_cycle[other] - 20) begin
          handoff_count++;
          if (distance > handoff_worst)
            handoff_worst = distance;
        end
      end
    end
    if (b.taken) begin
      handoff_armed[s] = 1'b1;
      handoff_cycle[s] = cycle;
      handoff_age[s] = b.age;
      handoff_parity[s] = b.pc[5];
      // Count the handoff only when the receiving stream shows an empty queue with room for the segment
      handoff_clean[s] = !current_valid(other) && live[other].size() < ftq_depth - 1;
    end
  endtask

  function automatic bit current_valid(input int s);
    return (s == 0) ? fe_s0_valid : fe_s1_valid;
  endfunction

  task automatic monitor_cycle();
    block_t now [2];
    bit     valid [2];
    bit     ready [2];
    cycle++;
    now[0] = {fe_s0_pc, fe_s0_end, fe_s0_taken, fe_s0_age, fe_s0_ftq};
    now[1] = {fe_s1_pc, fe_s1_end, fe_s1_taken, fe_s1_age, fe_s1_ftq};
    valid[0] = (fe_s0_valid === 1'b1);
    valid[1] = (fe_s1_valid === 1'b1);
    ready[0] = (fe_s0_ready === 1'b1);
    ready[1] = (fe_s1_ready === 1'b1);

    if (cycle == restart_at_cycle) begin
      if (restart_to_boundary)
        checker_skip_to(restart_boundary[0], restart_boundary[1]);
      else
        checker_restart(1'b1);
      restart_to_boundary = 1'b0;
      start_pending = 1'b1;
      start_seen = 1'b0;
    end

    if (monitor_on) begin
      // Outputs must be known once reset has acted
      if ($isunknown({fe_s0_valid, fe_s1_valid, be_upd_ready}))
        fail("unknown value on fe_s*_valid or be_upd_ready");
      for (int s = 0; s < 2; s++)
        if (valid[s] && $isunknown(now[s]))
          fail($sformatf("stream %0d presents a block with unknown fields", s));

      // Walk length after a reset or flush
      if (walk_watch && be_upd_ready === 1'b1 && !previous_upd_ready) begin
        walk_watch = 1'b0;
        walk_end_cycle = cycle;
        expect_upd_ready_low = 1'b0;
        if (cycle - walk_start_cycle < walk_min_cycles || cycle - walk_start_cycle > walk_max_cycles)
          fail($sformatf("be_upd_ready rose %0d cycles after the reset or flush, expected %0d to %0d",
                         cycle - walk_start_cycle, walk_min_cycles, walk_max_cycles));
        else
          pass_check();
      end

      // Quiet periods
      if ((start_pending || mbist_window) && (valid[0] || valid[1]))
        fail($sformatf("block presented while the core must be quiet: %s",
                       valid[0] ? block_text(now[0]) : block_text(now[1])));
      if ((expect_upd_ready_low || mbist_window) && be_upd_ready === 1'b1)
        fail("be_upd_ready high during reset, walk or MBIST");

      // Stall protocol
      for (int s = 0; s < 2; s++)
        if (previous_valid[s] && !previous_ready[s] && !hold_excused)
          check_hold(s, valid[s], now[s]);

      // Figures
      if (measure) begin
        if (valid[0] && valid[1] && ready[0] && ready[1]) begin
          peak_cycles++;
          peak_blocks += 2;
        end
        for (int s = 0; s < 2; s++)
          if (window_open && valid[s] && (!previous_valid[s] || previous_ready[s]))
            watch_handoff(s, now[s]);
      end

      // Transfers, then the update, then the redirect
      for (int s = 0; s < 2; s++)
        if (valid[s] && ready[s])
          take_block(s, now[s]);
      if (be_upd_valid && be_upd_ready === 1'b1)
        take_update(be_upd_stream, be_upd_ftq, be_upd_branch, be_upd_last);
      if (be_redir_valid && !core_in_reset) begin
        if (start_pending) begin
          start_seen = 1'b1;
          start_redirect_last = cycle;
        end else begin
          take_redirect(be_redir_stream, be_redir_ftq, be_redir_slot, be_redir_taken);
          start_block_armed = 1'b0;
        end
      end

      // The first block after such a start is presented a fixed number of cycles after the redirect's last
      // cycle, when no other redirect, reset, flush or MBIST run comes between. The queues are empty then, so
      // this is the block that the start's first lookup writes into its queue.
      if (start_block_armed && (valid[0] || valid[1])) begin
        start_block_armed = 1'b0;
        start_block_count++;
        if (cycle - start_redirect_last != START_BLOCK_CYCLES)
          fail($sformatf("first block after a start presented %0d cycles after the redirect's last cycle, expected %0d",
                         cycle - start_redirect_last, START_BLOCK_CYCLES));
        else
          pass_check();
      end
      if (start_pending || mbist_window)
        start_block_armed = 1'b0;

      // Prediction starts in the first cycle after the walk without a redirect. A start redirect that was
      // held until then ends in the cycle before; one that ended during the walk is held by the block and
      // is not timed.
      if (start_pending && start_seen && be_upd_ready === 1'b1 && !be_redir_valid && !walk_watch) begin
        start_pending = 1'b0;
        start_block_armed = (start_redirect_last == cycle - 1);
      end
    end

    quiet_history[cycle % 64] = !valid[0] && !valid[1] && be_upd_ready !== 1'b1;
    previous_valid = valid;
    previous_ready = ready;
    previous_block = now;
    previous_upd_ready = (be_upd_ready === 1'b1);

    if (cycle % 5000 == 0)
      $display("progress: cycle %0d, blocks matched %0d/%0d, dropped %0d, checks %0d",
               cycle, matched_total(), delivered_count[0] + delivered_count[1],
               dropped_count[0] + dropped_count[1], check_count);
  endtask

  always begin : monitor
    @(negedge clk);
    #(half_ns / 2.0);
    monitor_cycle();
  end

  // Fetch valid and be_upd_ready were low over a span of recent cycles
  task automatic check_quiet_history(input longint from, input longint to, input string what);
    for (longint k = from; k <= to; k++)
      if (k > cycle - 64 && k <= cycle && !quiet_history[k % 64]) begin
        fail($sformatf("fetch valid or be_upd_ready high at cycle %0d while %s", k, what));
        return;
      end
  endtask

  // End-of-stimulus check: every list consumed, nothing extra
  task automatic check_lists_consumed();
    for (int s = 0; s < 2; s++) begin
      if (expect_next[s] < expected[s].size())
        fail($sformatf("stream %0d lost %0d blocks, next expected %s", s,
                       expected[s].size() - expect_next[s], block_text(expected[s][expect_next[s]])));
      foreach (live[s][i])
        if (live[s][i].index < 0) begin
          fail($sformatf("stream %0d delivered an extra or duplicate block %s at cycle %0d", s,
                         block_text(live[s][i].block), live[s][i].cycle));
          break;
        end
    end
  endtask

  task automatic report_checker_state();
    for (int s = 0; s < 2; s++) begin
      $display("stream %0d: delivered %0d, matched %0d of %0d, retired %0d, live %0d", s,
               delivered_count[s], expect_next[s], expected[s].size(), retired_count[s], live[s].size());
      if (expect_next[s] < expected[s].size())
        $display("  next listed %s", block_text(expected[s][expect_next[s]]));
      foreach (live[s][i])
        if (live[s][i].index < 0) begin
          $display("  first unlisted block %s at cycle %0d", block_text(live[s][i].block), live[s][i].cycle);
          break;
        end
    end
  endtask

  function automatic void print_figures();
    if (!measure)
      return;
    if (window_end_cycle < 0)
      window_end_cycle = cycle;
    if (peak_cycles == 0)
      note_error("no cycle had both streams presenting with fetch ready, so the peak cannot be measured");
    else
      $display("FIGURE peak_blocks_per_100_cycles %0.1f", 100.0 * peak_blocks / peak_cycles);
    if (handoff_count == 0)
      note_error("no handoff without conflict was seen, so the handoff cannot be measured");
    else
      $display("FIGURE handoff_cycles %0d", handoff_worst);
    $display("handoffs measured %0d, worst over all handoffs including conflicts %0d", handoff_count,
             handoff_all_worst);
    if (window_end_cycle <= window_start_cycle)
      note_error("the measured window is empty");
    else
      $display("FIGURE sustained_blocks_per_100_cycles %0.1f",
               100.0 * window_blocks / real'(window_end_cycle - window_start_cycle));
  endfunction
