// BTB bank with BIST collar

module bpu_btb_ram (
  input  logic        clk,
  input  logic        rst_core,

  // Functional port
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  // BIST port
  input  logic        bist_select,
  input  logic        bist_enable,
  input  logic        bist_clear,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic        bist_fail
);

  logic        select_q;
  logic        clear_q;
  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic        data_q;
  logic        check_q;
  logic        expect_q;
  logic        check_read;
  logic        expect_read;
  logic        mismatch;
  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;

  // Register the BIST side at the collar
  // Each collar gets a whole cycle for the wire from the controller at the west end of the row.
  // The keep attribute stops flat synthesis from merging the equal registers of all collars into one.
  (* keep *) always_ff @(posedge clk) begin
    if (rst_core) begin
      select_q <= 1'b1;
      clear_q <= 1'b0;
      ce_q <= 1'b0;
      we_q <= 1'b0;
      check_q <= 1'b0;
      check_read <= 1'b0;
    end else begin
      select_q <= bist_select;
      clear_q <= bist_clear;
      ce_q <= bist_ce & bist_enable;
      we_q <= bist_we & bist_enable;
      check_q <= bist_check & bist_enable;
      check_read <= check_q;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    addr_q <= bist_addr;
    data_q <= bist_data;
    expect_q <= bist_expect;
    expect_read <= expect_q;
  end

  // Select one side for the macro pins
  assign macro_ce = select_q ? ce_q : ce;
  assign macro_we = select_q ? we_q : we;
  assign macro_addr = select_q ? addr_q : addr;
  assign macro_wdata = select_q ? {64{data_q}} : wdata;

  fakeram_256x64 u_macro (
    .rd_out(rdata),
    .addr_in(macro_addr),
    .we_in(macro_we),
    .wd_in(macro_wdata),
    .clk(clk),
    .ce_in(macro_ce)
  );

  // Compare read data in the cycle after the macro read
  assign mismatch = |(rdata ^ {64{expect_read}});

  always_ff @(posedge clk) begin
    if (rst_core || clear_q) begin
      bist_fail <= 1'b0;
    end else if (check_read && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
