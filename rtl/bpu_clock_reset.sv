// Clock roots and resets

module bpu_clock_reset (
  input  logic clk,
  input  logic cfg_clk,
  input  logic tck,
  input  logic test_mode,
  input  logic rst_n,
  input  logic trst_n,
  input  logic axi_aresetn,
  input  logic flush_request,
  output logic cfg_clk_root,
  output logic tck_root,
  output logic rst_core,
  output logic rst_tap,
  output logic rst_axi,
  output logic flush_pulse
);

  logic rst_n_sync;
  logic trst_n_sync;
  logic axi_aresetn_q;
  logic flush_request_q;

  // Select clk on the slow roots in scan test
  bpu_clock_mux u_cfg_clk_mux (
    .clk_0(cfg_clk),
    .clk_1(clk),
    .select(test_mode),
    .clk_out(cfg_clk_root)
  );

  bpu_clock_mux u_tck_mux (
    .clk_0(tck),
    .clk_1(clk),
    .select(test_mode),
    .clk_out(tck_root)
  );

  // Core reset
  bpu_sync u_rst_core_sync (
    .clk(clk),
    .d(rst_n),
    .q(rst_n_sync)
  );

  assign rst_core = ~rst_n_sync;

  // TAP reset
  bpu_sync u_rst_tap_sync (
    .clk(tck_root),
    .d(trst_n),
    .q(trst_n_sync)
  );

  assign rst_tap = ~trst_n_sync;

  // AXI reset, already synchronous to cfg_clk
  // The port acts at the first edge that samples it low, and the registered copy holds the
  // reset through the next edge, so a one-cycle pulse still clears the slave.
  always_ff @(posedge cfg_clk_root) begin
    axi_aresetn_q <= axi_aresetn;
  end

  assign rst_axi = ~axi_aresetn | ~axi_aresetn_q;

  // Flush pulse
  // The request lasts one cfg_clk cycle, and clk takes its rising edge.
  // No synchronizer is needed because the two clocks are synchronous.
  always_ff @(posedge clk) begin
    flush_request_q <= flush_request;
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      flush_pulse <= 1'b0;
    end else begin
      flush_pulse <= flush_request & ~flush_request_q;
    end
  end

endmodule
