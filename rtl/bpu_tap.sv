// IEEE 1149.1 TAP

module bpu_tap (
  input  logic        tck,
  input  logic        rst_tap,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // MBIST, clk domain
  input  logic [1:0]  mbist_code,
  input  logic [13:0] mbist_fail,
  output logic        tap_start_toggle,
  output logic [13:0] tap_mask,
  output logic        tap_tlr_pulse
);

  // State codes of the standard
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE = 4'hC;
  localparam logic [3:0] SELECT_DR = 4'h7;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] SELECT_IR = 4'h4;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] UPDATE_IR = 4'hD;

  localparam logic [3:0]  IDCODE = 4'b0001;
  localparam logic [3:0]  MBIST_START = 4'b1000;
  localparam logic [3:0]  MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_CAPTURE = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1B9E0001;

  logic        tms_q;
  logic        tdi_q;
  logic        reset_q;
  logic        clear;
  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [3:0]  ir_shift_next;
  logic [31:0] dr_shift;
  logic [31:0] dr_shift_next;
  logic [31:0] capture_value;
  logic [4:0]  dr_last;
  logic [1:0]  code_sync;
  logic        done_sync;
  logic        busy_sync;
  logic [13:0] fail_hold;

  // Register tms, tdi and the reset before use
  // Every TAP input then enters a flop first. The controller runs one tck edge behind the pins,
  // and tdo is taken from the next-state values to make up for it.
  always_ff @(posedge tck) begin
    tms_q <= tms;
    tdi_q <= tdi;
    reset_q <= rst_tap;
  end

  // Synchronize the MBIST status
  // The code changes one bit at a time (idle 00, busy 10, done 11 or 01), so each sample is
  // the old status or the new one.
  bpu_sync #(
    .WIDTH(2)
  ) u_status_sync (
    .clk(tck),
    .d(mbist_code),
    .q(code_sync)
  );

  assign done_sync = code_sync[0];
  assign busy_sync = code_sync[1] & ~code_sync[0];

  // Hold the fail flags while done is seen
  // They are loaded while done is low and have been stable since before done rose on clk,
  // so the load at which done is first seen takes the final flags. A new run clears the
  // flags on clk while done is still seen here, and the held copy keeps the old run's
  // status until done falls.
  always_ff @(posedge tck) begin
    if (!done_sync) begin
      fail_hold <= mbist_fail;
    end
  end

  // Follow tms
  always_comb begin
    if (reset_q) begin
      state_next = TEST_LOGIC_RESET;
    end else begin
      case (state)
        TEST_LOGIC_RESET: state_next = tms_q ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
        RUN_TEST_IDLE:    state_next = tms_q ? SELECT_DR : RUN_TEST_IDLE;
        SELECT_DR:        state_next = tms_q ? SELECT_IR : CAPTURE_DR;
        CAPTURE_DR:       state_next = tms_q ? EXIT1_DR : SHIFT_DR;
        SHIFT_DR:         state_next = tms_q ? EXIT1_DR : SHIFT_DR;
        EXIT1_DR:         state_next = tms_q ? UPDATE_DR : PAUSE_DR;
        PAUSE_DR:         state_next = tms_q ? EXIT2_DR : PAUSE_DR;
        EXIT2_DR:         state_next = tms_q ? UPDATE_DR : SHIFT_DR;
        UPDATE_DR:        state_next = tms_q ? SELECT_DR : RUN_TEST_IDLE;
        SELECT_IR:        state_next = tms_q ? TEST_LOGIC_RESET : CAPTURE_IR;
        CAPTURE_IR:       state_next = tms_q ? EXIT1_IR : SHIFT_IR;
        SHIFT_IR:         state_next = tms_q ? EXIT1_IR : SHIFT_IR;
        EXIT1_IR:         state_next = tms_q ? UPDATE_IR : PAUSE_IR;
        PAUSE_IR:         state_next = tms_q ? EXIT2_IR : PAUSE_IR;
        EXIT2_IR:         state_next = tms_q ? UPDATE_IR : SHIFT_IR;
        default:          state_next = tms_q ? SELECT_DR : RUN_TEST_IDLE;
      endcase
    end
  end

  always_ff @(posedge tck) begin
    state <= state_next;
  end

  assign clear = reset_q || (state == TEST_LOGIC_RESET);

  // Decode the data register
  always_comb begin
    case (instruction)
      IDCODE: begin
        capture_value = IDCODE_VALUE;
        dr_last = 5'd31;
      end
      MBIST_START: begin
        capture_value = {18'd0, tap_mask};
        dr_last = 5'd13;
      end
      MBIST_STATUS: begin
        capture_value = {16'd0, done_sync ? fail_hold : 14'd0, busy_sync, done_sync};
        dr_last = 5'd15;
      end
      default: begin
        capture_value = '0;
        dr_last = 5'd0;
      end
    endcase
  end

  // Instruction shift register
  always_comb begin
    if (clear) begin
      ir_shift_next = '0;
    end else if (state == CAPTURE_IR) begin
      ir_shift_next = IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift_next = {tdi_q, ir_shift[3:1]};
    end else begin
      ir_shift_next = ir_shift;
    end
  end

  // Data shift register, least significant bit first
  always_comb begin
    if (clear) begin
      dr_shift_next = '0;
    end else if (state == CAPTURE_DR) begin
      dr_shift_next = capture_value;
    end else if (state == SHIFT_DR) begin
      for (int i = 0; i < 32; i++) begin
        if (i == int'(dr_last)) begin
          dr_shift_next[i] = tdi_q;
        end else if (i == 31) begin
          dr_shift_next[i] = 1'b0;
        end else begin
          dr_shift_next[i] = dr_shift[i + 1];
        end
      end
    end else begin
      dr_shift_next = dr_shift;
    end
  end

  always_ff @(posedge tck) begin
    ir_shift <= ir_shift_next;
    dr_shift <= dr_shift_next;
  end

  // Update the instruction and the MBIST request
  // A zero mask is stored but starts nothing.
  always_ff @(posedge tck) begin
    if (clear) begin
      instruction <= IDCODE;
      tap_mask <= '0;
      tap_start_toggle <= 1'b0;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end else if ((state == UPDATE_DR) && (instruction == MBIST_START)) begin
      tap_mask <= dr_shift[13:0];
      tap_start_toggle <= tap_start_toggle ^ (dr_shift[13:0] != '0);
    end
  end

  // Mark each exit from Test-Logic-Reset
  always_ff @(posedge tck) begin
    if (reset_q) begin
      tap_tlr_pulse <= 1'b0;
    end else begin
      tap_tlr_pulse <= (state == TEST_LOGIC_RESET) && !tms_q;
    end
  end

  // Drive tdo on the falling edge
  always_ff @(negedge tck) begin
    if (reset_q) begin
      tdo <= 1'b0;
    end else if (state_next == SHIFT_DR) begin
      tdo <= dr_shift_next[0];
    end else if (state_next == SHIFT_IR) begin
      tdo <= ir_shift_next[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
