// Fetch-target queue of one stream

module bpu_ftq
  import bpu_pkg::*;
#(
  parameter int FTQ_DEPTH = bpu_pkg::FTQ_DEPTH_DEFAULT,
  parameter bit STREAM = 1'b0
) (
  input  logic             clk,
  input  logic             rst_core,
  input  logic             flush_pulse,
  input  logic             walk_busy,
  input  logic             mbist_busy,
  input  logic             scan_en,

  // Fetch port
  input  logic             fe_ready,
  output logic             fe_valid,
  output logic [47:2]      fe_pc,
  output logic [2:0]       fe_end,
  output logic             fe_taken,
  output logic [6:0]       fe_age,
  output logic [4:0]       fe_ftq,

  // Write from the lookup
  input  logic             write_valid,
  input  logic [47:2]      write_pc,
  input  logic [2:0]       write_end,
  input  logic             write_taken,
  input  logic [6:0]       write_age,
  input  logic [127:0]     write_history,
  input  prediction_meta_t write_meta,
  output logic [5:0]       count,

  // Redirect
  input  logic [4:0]       be_redir_ftq,
  input  logic             redirect_valid,
  input  logic             redirect_stream,
  input  logic [4:0]       redirect_ftq,
  input  logic [2:0]       redirect_slot,
  input  logic             redirect_taken,
  // Age of the redirected entry, read from the other queue
  input  logic [6:0]       redirect_age,
  output logic [47:5]      checkpoint_pc,
  output logic [6:0]       checkpoint_age,
  output logic [127:0]     checkpoint_history,

  // Update read
  input  logic [4:0]       update_ftq,
  output logic [17:0]      update_block,
  output prediction_meta_t update_meta,

  // Retire
  input  logic             retire_valid,
  input  logic             retire_stream,
  input  logic [4:0]       retire_ftq,
  input  logic             pending_retire,
  input  logic [4:0]       pending_ftq
);

  localparam int DEPTH = FTQ_DEPTH;
  localparam int INDEX_BITS = index_bits(FTQ_DEPTH);
  localparam logic [4:0] DEPTH_INDEX = 5'(FTQ_DEPTH);

  logic                        clear;
  logic                        tables_busy;
  entry_payload_t              write_payload;
  logic [DEPTH-1:0]            entry_write;
  logic [47:2]                 entry_pc [DEPTH];
  logic [47:5]                 entry_block [DEPTH];
  logic [17:0]                 entry_block_low [DEPTH];
  logic [6:0]                  entry_age [DEPTH];
  logic [127:0]                entry_history [DEPTH];
  prediction_meta_t            entry_meta [DEPTH];
  logic [DEPTH-1:0][2:0]       entry_end;
  logic [DEPTH-1:0]            entry_taken;
  logic [DEPTH-1:0]            live;
  logic [DEPTH-1:0]            unfetched;

  logic [4:0]                  head;
  logic [4:0]                  tail;
  logic [4:0]                  fetch_ptr;
  logic                        recount;
  logic [4:0]                  redirect_index;

  logic                        own_redirect;
  logic                        other_redirect;
  logic                        own_retire;
  logic [DEPTH-1:0][4:0]       from_head;
  logic [4:0]                  redirect_from_head;
  logic [4:0]                  retire_from_head;
  logic [4:0]                  pending_from_head;
  logic [4:0]                  head_after;
  logic [DEPTH-1:0]            removed;
  logic [DEPTH-1:0]            removed_first;
  logic                        any_removed;
  logic [4:0]                  removed_start;
  logic [4:0]                  tail_after;

  logic                        transfer;
  logic                        load;
  logic [4:0]                  fetch_next;
  logic [4:0]                  fetch_step;
  logic [4:0]                  fetch_hold;
  logic                        hold_survives;
  logic                        step_survives;
  logic [4:0]                  candidate;
  logic                        candidate_stored;
  logic                        candidate_bypass;
  logic                        candidate_valid;
  logic                        candidate_cut;
  logic [47:2]                 candidate_pc;
  logic [6:0]                  candidate_age;
  logic [2:0]                  candidate_end;
  logic                        candidate_taken;

  assign clear = rst_core || flush_pulse;
  assign tables_busy = walk_busy || mbist_busy;

  // Drop the index bits that a shallow queue does not use
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [INDEX_BITS-1:0] position(input logic [4:0] index);
    return index[INDEX_BITS-1:0];
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // Entry stores
  assign write_payload.pc = write_pc;
  assign write_payload.age = write_age;
  assign write_payload.history = write_history;
  assign write_payload.meta = write_meta;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    assign entry_write[e] = write_valid && (tail == 5'(e));

    logic           gated_clk;
    entry_payload_t stored;

    // Gate the clock of the entry instead of muxing its 300 flops
    bpu_icg u_icg (
      .clk(clk),
      .enable(entry_write[e]),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= write_payload;
    end

    assign entry_pc[e] = stored.pc;
    assign entry_block[e] = stored.pc[47:5];
    assign entry_block_low[e] = stored.pc[22:5];
    assign entry_age[e] = stored.age;
    assign entry_history[e] = stored.history;
    assign entry_meta[e] = stored.meta;
  end

  // Keep a local copy of the redirected index for the age read and the queue control
  // The shared copy drives the wide checkpoint read, and its buffer tree is too slow for the removal path.
  always_ff @(posedge clk) begin
    redirect_index <= be_redir_ftq;
  end

  // Decode the requests for this stream
  assign own_redirect = redirect_valid && (redirect_stream == STREAM);
  assign other_redirect = redirect_valid && (redirect_stream != STREAM);
  assign own_retire = retire_valid && (retire_stream == STREAM);

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      from_head[e] = index_distance(head, 5'(e), DEPTH_INDEX);
    end
  end

  assign redirect_from_head = index_distance(head, redirect_index, DEPTH_INDEX);
  assign retire_from_head = index_distance(head, retire_ftq, DEPTH_INDEX);
  assign pending_from_head = index_distance(head, pending_ftq, DEPTH_INDEX);
  assign head_after = own_retire ? index_next(retire_ftq, DEPTH_INDEX) : head;

  // Remove entries after the redirected one, or segments younger than it
  // Entries of an update still on its way to retire them count as retired already.
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      if (own_redirect) begin
        removed[e] = from_head[e] > redirect_from_head;
      end else begin
        removed[e] = other_redirect && live[e] && !(pending_retire && (from_head[e] <= pending_from_head))
                     && younger(entry_age[e], redirect_age);
      end
    end
  end

  // Find the first removed entry, which becomes the tail
  always_comb begin
    removed_start = 5'd0;
    for (int e = 0; e < DEPTH; e++) begin
      if (e == 0) begin
        removed_first[e] = removed[e] && ((head == 5'(e)) || !removed[DEPTH - 1]);
      end else begin
        removed_first[e] = removed[e] && ((head == 5'(e)) || !removed[e - 1]);
      end
      if (removed_first[e]) begin
        removed_start = removed_start | 5'(e);
      end
    end
  end

  assign any_removed = removed != '0;

  always_comb begin
    if (own_redirect) begin
      tail_after = index_next(redirect_index, DEPTH_INDEX);
    end else if (any_removed) begin
      tail_after = removed_start;
    end else begin
      tail_after = tail;
    end
  end

  // Choose the next block for the fetch port
  // The candidate comes from flops, so fe_ready only loads the port register and steps the pointer.
  assign transfer = fe_valid && fe_ready;
  assign load = !fe_valid || fe_ready;
  assign fetch_next = index_next(fetch_ptr, DEPTH_INDEX);
  assign candidate = fe_valid ? fetch_next : fetch_ptr;
  assign candidate_stored = unfetched[position(candidate)];
  assign candidate_bypass = write_valid && (tail == candidate);
  assign candidate_valid = (candidate_stored || candidate_bypass) && !removed[position(candidate)] && !tables_busy;
  assign candidate_cut = own_redirect && (candidate == redirect_index);
  assign candidate_pc = candidate_stored ? entry_pc[position(candidate)] : write_pc;
  assign candidate_age = candidate_stored ? entry_age[position(candidate)] : write_age;

  always_comb begin
    if (candidate_cut) begin
      candidate_end = redirect_slot;
      candidate_taken = redirect_taken;
    end else if (candidate_stored) begin
      candidate_end = entry_end[position(candidate)];
      candidate_taken = entry_taken[position(candidate)];
    end else begin
      candidate_end = write_end;
      candidate_taken = write_taken;
    end
  end

  // Port register
  always_ff @(posedge clk) begin
    if (clear) begin
      fe_valid <= 1'b0;
    end else if (load) begin
      fe_valid <= candidate_valid;
    end else if (removed[position(fetch_ptr)] || tables_busy) begin
      fe_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      fe_pc <= candidate_pc;
      fe_end <= candidate_end;
      fe_taken <= candidate_taken;
      fe_age <= candidate_age;
      fe_ftq <= candidate;
    end else if (own_redirect && (fetch_ptr == redirect_index)) begin
      fe_end <= redirect_slot;
      fe_taken <= redirect_taken;
    end
  end

  // Step the fetch pointer, or move it to the new tail when no unfetched entry survives
  // Both choices are made before fe_ready arrives, which then only selects one.
  assign hold_survives = unfetched[position(fetch_ptr)] && !removed[position(fetch_ptr)];
  assign step_survives = unfetched[position(fetch_next)] && !removed[position(fetch_next)];
  assign fetch_hold = (redirect_valid && !hold_survives) ? tail_after : fetch_ptr;
  assign fetch_step = (redirect_valid && !step_survives) ? tail_after : fetch_next;

  always_ff @(posedge clk) begin
    if (clear) begin
      fetch_ptr <= 5'd0;
    end else if (transfer) begin
      fetch_ptr <= fetch_step;
    end else begin
      fetch_ptr <= fetch_hold;
    end
  end

  // Entry state bits
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (clear) begin
        live[e] <= 1'b0;
        unfetched[e] <= 1'b0;
      end else if (entry_write[e]) begin
        live[e] <= 1'b1;
        unfetched[e] <= 1'b1;
      end else begin
        if (removed[e] || (own_retire && (from_head[e] <= retire_from_head))) begin
          live[e] <= 1'b0;
        end
        if (removed[e] || (transfer && (fetch_ptr == 5'(e)))) begin
          unfetched[e] <= 1'b0;
        end
      end
    end
  end

  // Write the block's end, or cut the redirected entry
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (entry_write[e]) begin
        entry_end[e] <= write_end;
        entry_taken[e] <= write_taken;
      end else if (own_redirect && (redirect_index == 5'(e))) begin
        entry_end[e] <= redirect_slot;
        entry_taken[e] <= redirect_taken;
      end
    end
  end

  // Queue pointers
  always_ff @(posedge clk) begin
    if (clear) begin
      head <= 5'd0;
      tail <= 5'd0;
    end else begin
      head <= head_after;
      if (redirect_valid) begin
        tail <= tail_after;
      end else if (write_valid) begin
        tail <= index_next(tail, DEPTH_INDEX);
      end
    end
  end

  // Count allocated entries
  // After another stream's redirect removes entries the count is taken again from the pointers in the next
  // cycle, when no lookup can write, to keep the age compare off the count's path.
  always_ff @(posedge clk) begin
    if (clear) begin
      count <= 6'd0;
      recount <= 1'b0;
    end else begin
      recount <= other_redirect && any_removed;
      if (own_redirect) begin
        count <= 6'(index_distance(head_after, redirect_index, DEPTH_INDEX)) + 6'd1;
      end else if (recount) begin
        count <= 6'(index_distance(head_after, tail, DEPTH_INDEX));
      end else if (own_retire) begin
        count <= count + 6'(write_valid) - 6'(retire_from_head) - 6'd1;
      end else begin
        count <= count + 6'(write_valid);
      end
    end
  end

  // No lookup writes in the cycle the count is taken again from the pointers
  always @(posedge clk) begin
    if (!clear && recount) begin
      assert (!write_valid);
    end
  end

  // Read ports for the redirect and the update
  assign checkpoint_pc = entry_block[position(redirect_ftq)];
  assign checkpoint_age = entry_age[position(redirect_index)];
  assign checkpoint_history = entry_history[position(redirect_ftq)];
  assign update_block = entry_block_low[position(update_ftq)];
  assign update_meta = entry_meta[position(update_ftq)];

endmodule
