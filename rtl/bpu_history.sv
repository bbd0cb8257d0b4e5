// Global history, handoff and restart

module bpu_history
  import bpu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_core,
  input  logic                      flush_pulse,
  input  logic                      walk_busy,
  input  logic                      mbist_busy,
  input  logic                      csr_enable,

  // Redirect port
  input  logic                      be_redir_valid,
  input  logic                      be_redir_stream,
  input  logic [4:0]                be_redir_ftq,
  input  logic [2:0]                be_redir_slot,
  input  logic                      be_redir_taken,
  input  logic [47:2]               be_redir_target,

  // Redirect to the queues and lookups
  output logic                      redirect_valid,
  output logic                      redirect_stream,
  output logic [4:0]                redirect_ftq,
  output logic [2:0]                redirect_slot,
  output logic                      redirect_taken,

  // Redirected entry, read from each queue
  input  logic [1:0][47:5]          checkpoint_pc,
  input  logic [1:0][6:0]           checkpoint_age,
  input  logic [1:0][127:0]         checkpoint_history,

  // Handoffs from the lookups
  input  logic [1:0]                early_handoff,
  input  logic [1:0][1:0]           early_footprint,
  input  logic [1:0][47:2]          early_target,
  input  logic [1:0][3:0][6:0]      early_rows,
  input  logic [1:0][3:0][6:0]      early_index_fold,
  input  logic [1:0][3:0][11:0]     early_tag_fold,
  input  logic [1:0]                late_handoff,
  input  logic [1:0][1:0]           late_footprint,
  input  logic [1:0][47:2]          late_target,

  // Segment of each stream
  output logic [1:0][6:0]           segment_age,
  output logic [1:0][127:0]         segment_history,
  output logic [1:0][3:0][6:0]      segment_index_fold,
  output logic [1:0][3:0][11:0]     segment_tag_fold,
  output logic [1:0][3:0][6:0]      shifted_index_fold,
  output logic [1:0][3:0][11:0]     shifted_tag_fold,

  // Segment start
  output logic [1:0]                load_valid,
  output logic [1:0]                load_speculative,
  output logic [1:0][47:2]          load_pc,
  output logic [1:0][3:0][6:0]      load_rows,

  output logic                      enable,
  output logic                      core_idle
);

  logic                      clear;
  logic                      redirect_seen;
  logic [47:2]               redirect_target;
  logic                      start_pending;
  logic                      start_stream;
  logic [47:2]               start_target;
  logic                      start_now;

  logic [47:5]               entry_pc;
  logic [6:0]                entry_age;
  logic [127:0]              entry_history;

  logic                      restart_valid;
  logic                      restart_stream;
  logic                      restart_taken;
  logic                      restart_start;
  logic [2:0]                restart_slot;
  logic [47:2]               restart_target;
  logic [47:5]               restart_block;
  logic [6:0]                restart_entry_age;
  logic [127:0]              restart_entry_history;
  logic [1:0]                restart_footprint;
  logic [47:2]               restart_pc;
  logic [6:0]                restart_age;
  logic [127:0]              restart_history;
  logic                      restart_apply;
  logic [3:0][6:0]           restart_index_fold;
  logic [3:0][11:0]          restart_tag_fold;
  logic [3:0][6:0]           restart_rows;

  logic [1:0][127:0]         shifted_history;
  logic [1:0][3:0][6:0]      late_index_fold;
  logic [1:0][3:0][11:0]     late_tag_fold;
  logic [1:0][3:0][6:0]      late_rows;

  logic [1:0][6:0]           load_age;
  logic [1:0][127:0]         load_history;
  logic [1:0][3:0][6:0]      load_index_fold;
  logic [1:0][3:0][11:0]     load_tag_fold;

  assign clear = rst_core || flush_pulse;

  // Register the redirect port
  // The valid flop is held clear in core reset, which drops every redirect sampled then.
  always_ff @(posedge clk) begin
    if (rst_core) begin
      redirect_seen <= 1'b0;
    end else begin
      redirect_seen <= be_redir_valid;
    end
  end

  always_ff @(posedge clk) begin
    redirect_stream <= be_redir_stream;
    redirect_ftq <= be_redir_ftq;
    redirect_slot <= be_redir_slot;
    redirect_taken <= be_redir_taken;
    redirect_target <= be_redir_target;
  end

  always_ff @(posedge clk) begin
    enable <= csr_enable;
  end

  // Hold the newest start redirect until the walk is over
  assign start_now = core_idle && start_pending && !redirect_seen && !walk_busy && !mbist_busy && !clear;

  always_ff @(posedge clk) begin
    if (clear) begin
      core_idle <= 1'b1;
      start_pending <= 1'b0;
    end else if (core_idle && redirect_seen) begin
      start_pending <= 1'b1;
    end else if (start_now) begin
      core_idle <= 1'b0;
      start_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_idle && redirect_seen) begin
      start_stream <= redirect_stream;
      start_target <= redirect_target;
    end
  end

  assign redirect_valid = redirect_seen && !core_idle;

  // Read the redirected entry
  assign entry_pc = checkpoint_pc[redirect_stream];
  assign entry_age = checkpoint_age[redirect_stream];
  assign entry_history = checkpoint_history[redirect_stream];

  // Restart after a redirect or the start redirect
  always_ff @(posedge clk) begin
    if (clear) begin
      restart_valid <= 1'b0;
    end else begin
      restart_valid <= redirect_valid || start_now;
    end
  end

  // Capture the redirected entry as read, and form the restart in the next cycle
  // The read of entry f already takes most of the redirect cycle.
  always_ff @(posedge clk) begin
    if (start_now) begin
      restart_stream <= start_stream;
      restart_taken <= 1'b0;
      restart_start <= 1'b1;
      restart_target <= start_target;
    end else if (redirect_valid) begin
      restart_stream <= redirect_taken ? !redirect_stream : redirect_stream;
      restart_taken <= redirect_taken;
      restart_start <= 1'b0;
      restart_slot <= redirect_slot;
      restart_target <= redirect_target;
      restart_block <= entry_pc;
      restart_entry_age <= entry_age;
      restart_entry_history <= entry_history;
    end
  end

  assign restart_footprint = restart_slot[1:0] ^ restart_block[6:5];

  always_comb begin
    if (restart_start) begin
      restart_pc = restart_target;
      restart_age = 7'd0;
      restart_history = '0;
    end else if (restart_taken) begin
      restart_pc = restart_target;
      restart_age = restart_entry_age + 7'd1;
      restart_history = {restart_entry_history[125:0], restart_footprint};
    end else if (restart_slot == 3'd7) begin
      restart_pc = {restart_block + 43'd1, 3'd0};
      restart_age = restart_entry_age;
      restart_history = restart_entry_history;
    end else begin
      restart_pc = {restart_block, restart_slot + 3'd1};
      restart_age = restart_entry_age;
      restart_history = restart_entry_history;
    end
  end

  // A second redirect in the next cycle replaces the restart
  assign restart_apply = restart_valid && !redirect_valid && !clear;

  for (genvar k = 0; k < 4; k++) begin : g_restart
    assign restart_index_fold[k] = index_fold(restart_history, history_bits(k));
    assign restart_tag_fold[k] = tag_fold(restart_history, history_bits(k));
    assign restart_rows[k] = row_hash(restart_pc[19:6], restart_index_fold[k]);
  end

  // Fold each stream's history as a taken branch would leave it
  // Only the footprint bits depend on the branch, so they are added to the low fold bits at the handoff.
  // The folds are registered a cycle after the segment starts, which is before its first lookup reaches L1.
  // The register also keeps synthesis from merging the fold trees with the late footprint XOR.
  for (genvar s = 0; s < 2; s++) begin : g_shift
    assign shifted_history[s] = {segment_history[s][125:0], 2'b00};

    for (genvar k = 0; k < 4; k++) begin : g_table
      always_ff @(posedge clk) begin
        shifted_index_fold[s][k] <= index_fold(shifted_history[s], history_bits(k));
        shifted_tag_fold[s][k] <= tag_fold(shifted_history[s], history_bits(k));
      end

      assign late_index_fold[s][k] = shifted_index_fold[s][k] ^ {5'd0, late_footprint[s]};
      assign late_tag_fold[s][k] = shifted_tag_fold[s][k] ^ {10'd0, late_footprint[s]} ^ {9'd0, late_footprint[s], 1'b0};
      assign late_rows[s][k] = row_hash(late_target[s][19:6], late_index_fold[s][k]);
    end
  end

  // Only one stream hands over at a time, since only one segment is open on a program path
  always @(posedge clk) begin
    if (!clear) begin
      assert (!((early_handoff[0] || late_handoff[0]) && (early_handoff[1] || late_handoff[1])));
    end
  end

  // Start a segment on stream t from a restart or from the other stream
  for (genvar t = 0; t < 2; t++) begin : g_load
    localparam int OTHER = 1 - t;

    logic from_restart;

    assign from_restart = restart_apply && (restart_stream == 1'(t));
    assign load_valid[t] = from_restart || late_handoff[OTHER] || early_handoff[OTHER];
    assign load_speculative[t] = !from_restart && !late_handoff[OTHER] && early_handoff[OTHER];

    always_comb begin
      if (from_restart) begin
        load_pc[t] = restart_pc;
        load_rows[t] = restart_rows;
        load_age[t] = restart_age;
        load_history[t] = restart_history;
        load_index_fold[t] = restart_index_fold;
        load_tag_fold[t] = restart_tag_fold;
      end else if (late_handoff[OTHER]) begin
        load_pc[t] = late_target[OTHER];
        load_rows[t] = late_rows[OTHER];
        load_age[t] = segment_age[OTHER] + 7'd1;
        load_history[t] = {segment_history[OTHER][125:0], late_footprint[OTHER]};
        load_index_fold[t] = late_index_fold[OTHER];
        load_tag_fold[t] = late_tag_fold[OTHER];
      end else begin
        load_pc[t] = early_target[OTHER];
        load_rows[t] = early_rows[OTHER];
        load_age[t] = segment_age[OTHER] + 7'd1;
        load_history[t] = {segment_history[OTHER][125:0], early_footprint[OTHER]};
        load_index_fold[t] = early_index_fold[OTHER];
        load_tag_fold[t] = early_tag_fold[OTHER];
      end
    end

    // Keep the segment state of the stream
    always_ff @(posedge clk) begin
      if (load_valid[t]) begin
        segment_age[t] <= load_age[t];
        segment_history[t] <= load_history[t];
        segment_index_fold[t] <= load_index_fold[t];
        segment_tag_fold[t] <= load_tag_fold[t];
      end
    end
  end

endmodule
