// Direction table bank with BIST collar

module bpu_dir_ram (
  input  logic        clk,
  input  logic        rst_core,

  // Functional port
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,

  // BIST port
  input  logic        bist_select,
  input  logic        bist_enable,
  input  logic        bist_clear,
  input  logic        bist_ren,
  input  logic [6:0]  bist_raddr,
  input  logic        bist_wen,
  input  logic [6:0]  bist_waddr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic        bist_fail
);

  logic        select_q;
  logic        clear_q;
  logic        ren_q;
  logic [6:0]  raddr_q;
  logic        wen_q;
  logic [6:0]  waddr_q;
  logic        data_q;
  logic        check_q;
  logic        expect_q;
  logic        check_read;
  logic        expect_read;
  logic        mismatch;
  logic        macro_ren;
  logic [6:0]  macro_raddr;
  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;

  // Register the BIST side at the collar
  // Each collar gets a whole cycle for the wire from the controller at the west end of the row.
  // The keep attribute stops flat synthesis from merging the equal registers of all collars into one.
  (* keep *) always_ff @(posedge clk) begin
    if (rst_core) begin
      select_q <= 1'b1;
      clear_q <= 1'b0;
      ren_q <= 1'b0;
      wen_q <= 1'b0;
      check_q <= 1'b0;
      check_read <= 1'b0;
    end else begin
      select_q <= bist_select;
      clear_q <= bist_clear;
      ren_q <= bist_ren & bist_enable;
      wen_q <= bist_wen & bist_enable;
      check_q <= bist_check & bist_enable;
      check_read <= check_q;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    raddr_q <= bist_raddr;
    waddr_q <= bist_waddr;
    data_q <= bist_data;
    expect_q <= bist_expect;
    expect_read <= expect_q;
  end

  // Select one side for the macro pins
  assign macro_ren = select_q ? ren_q : ren;
  assign macro_raddr = select_q ? raddr_q : raddr;
  assign macro_wen = select_q ? wen_q : wen;
  assign macro_waddr = select_q ? waddr_q : waddr;
  assign macro_wdata = select_q ? {64{data_q}} : wdata;
  assign macro_wmask = select_q ? {64{1'b1}} : wmask;

  fakeregfile_128x64 u_macro (
    .rdata_out(rdata),
    .raddr_in(macro_raddr),
    .waddr_in(macro_waddr),
    .wdata_in(macro_wdata),
    .wmask_in(macro_wmask),
    .wen_in(macro_wen),
    .ren_in(macro_ren),
    .wclk(clk),
    .rclk(clk)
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
