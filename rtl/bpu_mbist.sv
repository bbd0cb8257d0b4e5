// Memory BIST and table walk

module bpu_mbist (
  input  logic        clk,
  input  logic        rst_core,
  input  logic        flush_pulse,

  // TAP requests, tck domain
  input  logic        tap_start_toggle,
  input  logic [13:0] tap_mask,
  input  logic        tap_tlr_pulse,

  // Status
  output logic        walk_busy,
  output logic        mbist_busy,
  output logic        mbist_done,
  output logic [13:0] mbist_fail,
  output logic [1:0]  mbist_code,

  // Collar control
  output logic        bist_select,
  output logic [13:0] bist_enable,
  output logic        bist_clear,
  output logic        btb_bist_ce,
  output logic        btb_bist_we,
  output logic [7:0]  btb_bist_addr,
  output logic        btb_bist_data,
  output logic        btb_bist_check,
  output logic        btb_bist_expect,
  output logic        dir_bist_ren,
  output logic [6:0]  dir_bist_raddr,
  output logic        dir_bist_wen,
  output logic [6:0]  dir_bist_waddr,
  output logic        dir_bist_data,
  output logic        dir_bist_check,
  output logic        dir_bist_expect,
  input  logic [13:0] bist_fail
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_WALK,
    STATE_MARCH,
    STATE_DRAIN
  } state_t;

  // March C- elements: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up
  localparam logic [2:0] FIRST_ELEMENT = 3'd0;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // Drain after the last command: collar, macro, compare, fail copy
  localparam logic [1:0] WALK_DRAIN_LAST = 2'd1;
  localparam logic [1:0] MARCH_DRAIN_LAST = 2'd3;

  state_t      state;
  logic        walking;
  logic        walk_pending;
  logic [7:0]  walk_row;
  logic        walk_write;
  logic [1:0]  drain_count;
  logic        drain_end;

  logic        start_sync;
  logic        start_last;
  logic        start_edge;
  logic        start_check;
  logic        start_accept;
  logic        start_pending;
  logic [13:0] start_mask;
  logic [13:0] run_mask;
  logic        tlr_sync;
  logic        tlr_last;
  logic        tlr_seen;

  logic [2:0]  btb_element;
  logic [7:0]  btb_address;
  logic        btb_write_phase;
  logic        btb_finished;
  logic        btb_active;
  logic        btb_paired;
  logic        btb_down;
  logic        btb_last_address;
  logic        btb_read;
  logic        btb_write;

  logic [2:0]  dir_element;
  logic [6:0]  dir_address;
  logic        dir_gap;
  logic        dir_finished;
  logic        dir_active;
  logic        dir_down;
  logic        dir_last_address;
  logic        dir_read;
  logic        dir_direct_write;
  logic        dir_write_due;
  logic [6:0]  dir_write_address;
  logic        dir_write_data;

  function automatic logic element_down(input logic [2:0] element);
    return (element == 3'd3) || (element == 3'd4);
  endfunction

  function automatic logic element_read_value(input logic [2:0] element);
    return (element == 3'd2) || (element == 3'd4);
  endfunction

  function automatic logic element_write_value(input logic [2:0] element);
    return (element == 3'd1) || (element == 3'd3);
  endfunction

  // Synchronize the TAP requests
  bpu_sync #(
    .WIDTH(2)
  ) u_tap_sync (
    .clk(clk),
    .d({tap_tlr_pulse, tap_start_toggle}),
    .q({tlr_sync, start_sync})
  );

  // Track the synchronized levels through reset
  // Neither flop is reset. A level that stands when the core reset ends is then never taken as an edge.
  always_ff @(posedge clk) begin
    start_last <= start_sync;
    tlr_last <= tlr_sync;
  end

  assign start_edge = start_sync ^ start_last;

  // Record a pass through Test-Logic-Reset
  always_ff @(posedge clk) begin
    if (rst_core) begin
      tlr_seen <= 1'b0;
    end else if (tlr_sync && !tlr_last) begin
      tlr_seen <= 1'b1;
    end
  end

  // Capture the mask behind the synchronized toggle
  always_ff @(posedge clk) begin
    if (start_edge) begin
      start_mask <= tap_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      start_check <= 1'b0;
    end else begin
      start_check <= start_edge & tlr_seen;
    end
  end

  // A TAP reset can flip the toggle too, but it also clears the mask. An empty mask is dropped here.
  assign start_accept = start_check && (start_mask != '0) && !mbist_busy;

  // Sequence the single-port BTB banks
  // A read and a write of one row take two cycles.
  assign btb_active = (state == STATE_MARCH) && !btb_finished;
  assign btb_paired = (btb_element != FIRST_ELEMENT) && (btb_element != LAST_ELEMENT);
  assign btb_down = element_down(btb_element);
  assign btb_last_address = btb_down ? (btb_address == 8'd0) : (btb_address == 8'd255);
  assign btb_read = btb_active && (btb_element != FIRST_ELEMENT) && !btb_write_phase;
  assign btb_write = btb_active && ((btb_element == FIRST_ELEMENT) || btb_write_phase);

  // Sequence the two-port banks
  // The write of a row follows its read by one cycle, which keeps both ports busy in every cycle.
  assign dir_active = (state == STATE_MARCH) && !dir_finished;
  assign dir_down = element_down(dir_element);
  assign dir_last_address = dir_down ? (dir_address == 7'd0) : (dir_address == 7'd127);
  assign dir_read = dir_active && !dir_gap && (dir_element != FIRST_ELEMENT);
  assign dir_direct_write = dir_active && (dir_element == FIRST_ELEMENT);

  assign walk_write = (state == STATE_WALK);
  assign drain_end = (state == STATE_DRAIN) && (drain_count == (walking ? WALK_DRAIN_LAST : MARCH_DRAIN_LAST));

  // Step the controller
  always_ff @(posedge clk) begin
    if (rst_core) begin
      state <= STATE_WALK;
      walking <= 1'b1;
      walk_pending <= 1'b0;
      walk_row <= '0;
      drain_count <= '0;
      start_pending <= 1'b0;
      run_mask <= '0;
      btb_element <= FIRST_ELEMENT;
      btb_address <= '0;
      btb_write_phase <= 1'b0;
      btb_finished <= 1'b1;
      dir_element <= FIRST_ELEMENT;
      dir_address <= '0;
      dir_gap <= 1'b0;
      dir_finished <= 1'b1;
      dir_write_due <= 1'b0;
    end else begin
      if (start_accept) begin
        start_pending <= 1'b1;
        run_mask <= start_mask;
      end

      case (state)
        STATE_IDLE: begin
          if (flush_pulse || walk_pending) begin
            state <= STATE_WALK;
            walking <= 1'b1;
            walk_pending <= 1'b0;
            walk_row <= '0;
          end else if (start_pending) begin
            state <= STATE_MARCH;
            walking <= 1'b0;
            start_pending <= 1'b0;
            btb_element <= FIRST_ELEMENT;
            btb_address <= '0;
            btb_write_phase <= 1'b0;
            btb_finished <= 1'b0;
            dir_element <= FIRST_ELEMENT;
            dir_address <= '0;
            dir_gap <= 1'b0;
            dir_finished <= 1'b0;
          end
        end

        STATE_WALK: begin
          if (flush_pulse) begin
            walk_row <= '0;
          end else if (walk_row == 8'd255) begin
            state <= STATE_DRAIN;
            drain_count <= '0;
          end else begin
            walk_row <= walk_row + 8'd1;
          end
        end

        STATE_MARCH: begin
          if (flush_pulse) begin
            walk_pending <= 1'b1;
          end
          if (btb_finished && dir_finished) begin
            state <= STATE_DRAIN;
            drain_count <= '0;
          end
        end

        default: begin
          drain_count <= drain_count + 2'd1;
          if (flush_pulse && walking) begin
            state <= STATE_WALK;
            walk_row <= '0;
          end else begin
            if (flush_pulse) begin
              walk_pending <= 1'b1;
            end
            if (drain_end) begin
              state <= STATE_IDLE;
            end
          end
        end
      endcase

      // Advance the BTB sequence
      if (btb_active) begin
        if (btb_paired && !btb_write_phase) begin
          btb_write_phase <= 1'b1;
        end else begin
          btb_write_phase <= 1'b0;
          if (!btb_last_address) begin
            btb_address <= btb_down ? btb_address - 8'd1 : btb_address + 8'd1;
          end else if (btb_element == LAST_ELEMENT) begin
            btb_finished <= 1'b1;
          end else begin
            btb_element <= btb_element + 3'd1;
            btb_address <= element_down(btb_element + 3'd1) ? 8'd255 : 8'd0;
          end
        end
      end

      // Advance the two-port sequence
      // An element with reads ends with a gap cycle. Its last write then never meets a read of the same row.
      if (dir_active) begin
        if (dir_gap) begin
          dir_gap <= 1'b0;
          dir_element <= dir_element + 3'd1;
          dir_address <= element_down(dir_element + 3'd1) ? 7'd127 : 7'd0;
        end else if (!dir_last_address) begin
          dir_address <= dir_down ? dir_address - 7'd1 : dir_address + 7'd1;
        end else if (dir_element == LAST_ELEMENT) begin
          dir_finished <= 1'b1;
        end else if (dir_element == FIRST_ELEMENT) begin
          dir_element <= dir_element + 3'd1;
          dir_address <= 7'd0;
        end else begin
          dir_gap <= 1'b1;
        end
      end

      // Queue the write that follows a read
      dir_write_due <= dir_read && (dir_element != LAST_ELEMENT);
    end
  end

  always_ff @(posedge clk) begin
    dir_write_address <= dir_address;
    dir_write_data <= element_write_value(dir_element);
  end

  // Status flags
  always_ff @(posedge clk) begin
    if (rst_core) begin
      walk_busy <= 1'b1;
      mbist_busy <= 1'b0;
      mbist_done <= 1'b0;
    end else begin
      if (flush_pulse) begin
        walk_busy <= 1'b1;
      end else if (drain_end && walking) begin
        walk_busy <= 1'b0;
      end

      if (start_accept) begin
        mbist_busy <= 1'b1;
        mbist_done <= 1'b0;
      end else if (drain_end && !walking) begin
        mbist_busy <= 1'b0;
        mbist_done <= 1'b1;
      end
    end
  end

  // Status code for the TAP, read on tck
  // Idle 00, busy 10, done 11: the start and the end of a run each change one bit. A core
  // reset takes done to idle through 01, which reads as done, so that every change of the
  // code is one bit and a tck sample sees the old status or the new one.
  always_ff @(posedge clk) begin
    if (rst_core) begin
      mbist_code <= {1'b0, mbist_code == 2'b11};
    end else begin
      mbist_code <= {mbist_busy | mbist_done, mbist_done};
    end
  end

  // Register the fail flags near the status readers
  always_ff @(posedge clk) begin
    if (rst_core) begin
      mbist_fail <= '0;
    end else begin
      mbist_fail <= bist_fail;
    end
  end

  // Drive the collars
  always_ff @(posedge clk) begin
    if (rst_core) begin
      bist_select <= 1'b1;
      bist_clear <= 1'b0;
      btb_bist_ce <= 1'b0;
      btb_bist_we <= 1'b0;
      btb_bist_check <= 1'b0;
      dir_bist_ren <= 1'b0;
      dir_bist_wen <= 1'b0;
      dir_bist_check <= 1'b0;
    end else begin
      bist_select <= (state == STATE_WALK) || (state == STATE_MARCH);
      bist_clear <= start_accept;
      btb_bist_ce <= walk_write || btb_read || btb_write;
      btb_bist_we <= walk_write || btb_write;
      btb_bist_check <= btb_read;
      dir_bist_ren <= dir_read;
      dir_bist_wen <= (walk_write && !walk_row[7]) || dir_direct_write || dir_write_due;
      dir_bist_check <= dir_read;
    end
  end

  always_ff @(posedge clk) begin
    bist_enable <= walk_write ? '1 : run_mask;
    btb_bist_addr <= walk_write ? walk_row : btb_address;
    btb_bist_data <= !walk_write && element_write_value(btb_element);
    btb_bist_expect <= element_read_value(btb_element);
    dir_bist_raddr <= dir_address;
    dir_bist_waddr <= walk_write ? walk_row[6:0] : (dir_write_due ? dir_write_address : dir_address);
    dir_bist_data <= !walk_write && dir_write_due && dir_write_data;
    dir_bist_expect <= element_read_value(dir_element);
  end

endmodule
