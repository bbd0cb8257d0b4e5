// TAP master

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h1B9E0001;

  real update_dr_time = 0.0;

  // One tck cycle: drive on the falling edge, sample tdo at the rising edge
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tap_master_clock);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tap_master_clock);
    tdo_value = tdo;
  endtask

  task automatic tap_steps(input logic tms_value, input int count);
    logic unused;
    repeat (count) tap_step(tms_value, 1'b0, unused);
  endtask

  // Five or more cycles with tms high reach Test-Logic-Reset from any state
  task automatic tap_logic_reset();
    tap_steps(1'b1, 6);
  endtask

  // From Run-Test/Idle through Shift-IR and back, returning the captured bits
  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    logic unused;
    tap_steps(1'b1, 2);
    tap_steps(1'b0, 2);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, code[i], captured[i]);
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 1);
  endtask

  task automatic tap_ir_checked(input logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    expect_equal($sformatf("IR capture while loading %b", code), captured, 4'b0001);
  endtask

  // From Run-Test/Idle through Shift-DR and back, least significant bit first
  task automatic tap_dr(input logic [63:0] data, input int length, output logic [63:0] shifted_out);
    logic unused;
    shifted_out = '0;
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 2);
    for (int i = 0; i < length; i++)
      tap_step(i == length - 1, data[i], shifted_out[i]);
    @(negedge tap_master_clock);
    tms = 1'b1;
    @(posedge tap_master_clock);
    update_dr_time = $realtime;
    tap_steps(1'b0, 1);
  endtask

  // Enter Shift-DR and shift a few bits, leaving the TAP in Shift-DR
  task automatic tap_dr_partial(input int length);
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 2 + length);
  endtask

  // Read IDCODE with a stay in Pause-DR halfway, returning through Exit2-DR to Shift-DR
  task automatic tap_expect_idcode_paused();
    logic [31:0] shifted;
    logic        unused;
    shifted = '0;
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 2);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31 || i == 11, 1'b0, shifted[i]);
      if (i == 11) begin
        tap_steps(1'b0, 3);
        tap_steps(1'b1, 1);
        tap_steps(1'b0, 1);
      end
    end
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 1);
    expect_equal("IDCODE read through Pause-DR", shifted, IDCODE_VALUE);
  endtask

  // Load an instruction through Pause-IR, leaving by Exit2-IR to Update-IR
  task automatic tap_ir_paused(input logic [3:0] code);
    logic [3:0] captured;
    tap_steps(1'b1, 2);
    tap_steps(1'b0, 2);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, code[i], captured[i]);
    tap_steps(1'b0, 2);
    tap_steps(1'b1, 2);
    tap_steps(1'b0, 1);
    expect_equal("IR capture through Pause-IR", captured, 4'b0001);
  endtask

  task automatic tap_expect_idcode(input string when);
    logic [63:0] shifted;
    tap_dr('0, 32, shifted);
    expect_equal($sformatf("IDCODE %s", when), shifted[31:0], IDCODE_VALUE);
  endtask

  // A one-bit register that captures 0 delays tdi by one cycle
  task automatic tap_expect_bypass(input string when);
    logic [63:0] shifted;
    logic [8:0]  pattern;
    pattern = 9'h0A5;
    tap_dr({55'd0, pattern}, 9, shifted);
    expect_equal($sformatf("bypass %s", when), shifted[8:0], {pattern[7:0], 1'b0});
  endtask

  task automatic tap_read_status(output logic [15:0] status);
    logic [63:0] shifted;
    tap_dr('0, 16, shifted);
    status = shifted[15:0];
  endtask

  // tdo may change only on the falling edge of the tck tree's clock
  realtime tap_fall_time = -1.0;

  always @(negedge tap_master_clock)
    tap_fall_time = $realtime;

  always @(tdo) begin
    if (monitor_on && $realtime != tap_fall_time)
      fail("tdo changed away from a falling edge of its clock");
  end
