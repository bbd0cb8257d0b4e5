// Prediction tables and BIST collars

module bpu_tables (
  input  logic                  clk,
  input  logic                  rst_core,

  // BTB banks
  input  logic [3:0]            btb_ce,
  input  logic [3:0]            btb_we,
  input  logic [3:0][7:0]       btb_addr,
  input  logic [3:0][63:0]      btb_wdata,
  output logic [3:0][63:0]      btb_rdata,

  // Base table copies
  input  logic [1:0]            base_ren,
  input  logic [1:0][6:0]       base_raddr,
  output logic [1:0][63:0]      base_rdata,
  input  logic                  base_wen,
  input  logic [6:0]            base_waddr,
  input  logic [63:0]           base_wdata,
  input  logic [63:0]           base_wmask,

  // Tagged tables T1 to T4, two banks each
  input  logic [3:0][1:0]       tag_ren,
  input  logic [3:0][1:0][6:0]  tag_raddr,
  output logic [3:0][1:0][63:0] tag_rdata,
  input  logic [3:0][1:0]       tag_wen,
  input  logic [3:0][6:0]       tag_waddr,
  input  logic [3:0][63:0]      tag_wdata,
  input  logic [3:0][63:0]      tag_wmask,

  // BIST side, shared by every collar
  input  logic                  bist_select,
  input  logic [13:0]           bist_enable,
  input  logic                  bist_clear,
  input  logic                  btb_bist_ce,
  input  logic                  btb_bist_we,
  input  logic [7:0]            btb_bist_addr,
  input  logic                  btb_bist_data,
  input  logic                  btb_bist_check,
  input  logic                  btb_bist_expect,
  input  logic                  dir_bist_ren,
  input  logic [6:0]            dir_bist_raddr,
  input  logic                  dir_bist_wen,
  input  logic [6:0]            dir_bist_waddr,
  input  logic                  dir_bist_data,
  input  logic                  dir_bist_check,
  input  logic                  dir_bist_expect,
  output logic [13:0]           bist_fail
);

  // BTB banks, macros 0 to 3
  bpu_btb_ram u_btb0 (
    .clk(clk),
    .rst_core(rst_core),
    .ce(btb_ce[0]),
    .we(btb_we[0]),
    .addr(btb_addr[0]),
    .wdata(btb_wdata[0]),
    .rdata(btb_rdata[0]),
    .bist_select(bist_select),
    .bist_enable(bist_enable[0]),
    .bist_clear(bist_clear),
    .bist_ce(btb_bist_ce),
    .bist_we(btb_bist_we),
    .bist_addr(btb_bist_addr),
    .bist_data(btb_bist_data),
    .bist_check(btb_bist_check),
    .bist_expect(btb_bist_expect),
    .bist_fail(bist_fail[0])
  );

  bpu_btb_ram u_btb1 (
    .clk(clk),
    .rst_core(rst_core),
    .ce(btb_ce[1]),
    .we(btb_we[1]),
    .addr(btb_addr[1]),
    .wdata(btb_wdata[1]),
    .rdata(btb_rdata[1]),
    .bist_select(bist_select),
    .bist_enable(bist_enable[1]),
    .bist_clear(bist_clear),
    .bist_ce(btb_bist_ce),
    .bist_we(btb_bist_we),
    .bist_addr(btb_bist_addr),
    .bist_data(btb_bist_data),
    .bist_check(btb_bist_check),
    .bist_expect(btb_bist_expect),
    .bist_fail(bist_fail[1])
  );

  bpu_btb_ram u_btb2 (
    .clk(clk),
    .rst_core(rst_core),
    .ce(btb_ce[2]),
    .we(btb_we[2]),
    .addr(btb_addr[2]),
    .wdata(btb_wdata[2]),
    .rdata(btb_rdata[2]),
    .bist_select(bist_select),
    .bist_enable(bist_enable[2]),
    .bist_clear(bist_clear),
    .bist_ce(btb_bist_ce),
    .bist_we(btb_bist_we),
    .bist_addr(btb_bist_addr),
    .bist_data(btb_bist_data),
    .bist_check(btb_bist_check),
    .bist_expect(btb_bist_expect),
    .bist_fail(bist_fail[2])
  );

  bpu_btb_ram u_btb3 (
    .clk(clk),
    .rst_core(rst_core),
    .ce(btb_ce[3]),
    .we(btb_we[3]),
    .addr(btb_addr[3]),
    .wdata(btb_wdata[3]),
    .rdata(btb_rdata[3]),
    .bist_select(bist_select),
    .bist_enable(bist_enable[3]),
    .bist_clear(bist_clear),
    .bist_ce(btb_bist_ce),
    .bist_we(btb_bist_we),
    .bist_addr(btb_bist_addr),
    .bist_data(btb_bist_data),
    .bist_check(btb_bist_check),
    .bist_expect(btb_bist_expect),
    .bist_fail(bist_fail[3])
  );

  // Base table copies, macros 4 and 5
  // Both copies take every write, and copy c is read by stream c.
  bpu_dir_ram u_base0 (
    .clk(clk),
    .rst_core(rst_core),
    .ren(base_ren[0]),
    .raddr(base_raddr[0]),
    .rdata(base_rdata[0]),
    .wen(base_wen),
    .waddr(base_waddr),
    .wdata(base_wdata),
    .wmask(base_wmask),
    .bist_select(bist_select),
    .bist_enable(bist_enable[4]),
    .bist_clear(bist_clear),
    .bist_ren(dir_bist_ren),
    .bist_raddr(dir_bist_raddr),
    .bist_wen(dir_bist_wen),
    .bist_waddr(dir_bist_waddr),
    .bist_data(dir_bist_data),
    .bist_check(dir_bist_check),
    .bist_expect(dir_bist_expect),
    .bist_fail(bist_fail[4])
  );

  bpu_dir_ram u_base1 (
    .clk(clk),
    .rst_core(rst_core),
    .ren(base_ren[1]),
    .raddr(base_raddr[1]),
    .rdata(base_rdata[1]),
    .wen(base_wen),
    .waddr(base_waddr),
    .wdata(base_wdata),
    .wmask(base_wmask),
    .bist_select(bist_select),
    .bist_enable(bist_enable[5]),
    .bist_clear(bist_clear),
    .bist_ren(dir_bist_ren),
    .bist_raddr(dir_bist_raddr),
    .bist_wen(dir_bist_wen),
    .bist_waddr(dir_bist_waddr),
    .bist_data(dir_bist_data),
    .bist_check(dir_bist_check),
    .bist_expect(dir_bist_expect),
    .bist_fail(bist_fail[5])
  );

  // Tagged table banks, macros 6 to 13
  bpu_dir_ram u_t1_bank0 (
    .clk(clk),
    .rst_core(rst_core),
    .ren(tag_ren[0][0]),
    .raddr(tag_raddr[0][0]),
    .rdata(tag_rdata[0][0]),
    .wen(tag_wen[0][0]),
    .waddr(tag_waddr[0]),
    .wdata(tag_wdata[0]),
    .wmask(tag_wmask[0]),
    .bist_select(bist_select),
    .bist_enable(bist_enable[6]),
    .bist_clear(bist_clear),
    .bist_ren(dir_bist_ren),
    .bist_raddr(dir_bist_raddr),
    .bist_wen(dir_bist_wen),
    .bist_waddr(dir_bist_waddr),
    .bist_data(dir_bist_data),
    .bist_check(dir_bist_check),
    .bist_expect(dir_bist_expect),
    .bist_fail(bist_fail[6])
  );

  bpu_dir_ram u_t1_bank1 (
    .clk(clk),
    .rst_core(rst_core),
    .ren(tag_ren[0][1]),
    .raddr(tag_raddr[0][1]),
    .rdata(tag_rdata[0][1]),
    .wen(tag_wen[0][1]),
    .waddr(tag_waddr[0]),
    .wdata(tag_wdata[0]),
    .wmask(tag_wmask[0]),
    .bist_select(bist_select),
    .bist_enable(bist_enable[7]),
    .bist_clear(bist_clear),
    .bist_ren(dir_bist_ren),
    .bist_raddr(dir_bist_raddr),
    .bist_wen(dir_bist_wen),
    .bist_waddr(dir_bist_waddr),
    .bist_data(dir_bist_data),
    .bist_check(dir_bist_check),
    .bist_expect(dir_bist_expect),
    .bist_fail(bist_fail[7])
  );

  bpu_dir_ram u_t2_bank0 (
    .clk(clk),
    .rst_core(rst_core),
    .ren(tag_ren[1][0]),
    .raddr(tag_raddr[1][0]),
    .rdata(tag_rdata[1][0]),
    .wen(tag_wen[1][0]),
    .waddr(tag_waddr[1]),
    .wdata(tag_wdata[1]),
    .wmask(tag_wmask[1]),
    .bist_select(bist_select),
    .bist_enable(bist_enable[8]),
    .bist_clear(bist_clear),
    .bist_ren(dir_bist_ren),
    .bist_raddr(dir_bist_raddr),
    .bist_wen(dir_bist_wen),
    .bist_waddr(dir_bist_waddr),
    .bist_data(dir_bist_data),
    .bist_check(dir_bist_check),
    .bist_expect(dir_bist_expect),
    .bist_fail(bist_fail[8])
  );

  bpu_dir_ram u_t2_bank1 (
    .clk(clk),
    .rst_core(rst_core),
    .ren(tag_ren[1][1]),
    .raddr(tag_raddr[1][1]),
    .rdata(tag_rdata[1][1]),
    .wen(tag_wen[1][1]),
    .waddr(tag_waddr[1]),
    .wdata(tag_wdata[1]),
    .wmask(tag_wmask[1]),
    .bist_select(bist_select),
    .bist_enable(bist_enable[9]),
    .bist_clear(bist_clear),
    .bist_ren(dir_bist_ren),
    .bist_raddr(dir_bist_raddr),
    .bist_wen(dir_bist_wen),
    .bist_waddr(dir_bist_waddr),
    .bist_data(dir_bist_data),
    .bist_check(dir_bist_check),
    .bist_expect(dir_bist_expect),
    .bist_fail(bist_fail[9])
  );

  bpu_dir_ram u_t3_bank0 (
    .clk(clk),
    .rst_core(rst_core),
    .ren(tag_ren[2][0]),
    .raddr(tag_raddr[2][0]),
    .rdata(tag_rdata[2][0]),
    .wen(tag_wen[2][0]),
    .waddr(tag_waddr[2]),
    .wdata(tag_wdata[2]),
    .wmask(tag_wmask[2]),
    .bist_select(bist_select),
    .bist_enable(bist_enable[10]),
    .bist_clear(bist_clear),
    .bist_ren(dir_bist_ren),
    .bist_raddr(dir_bist_raddr),
    .bist_wen(dir_bist_wen),
    .bist_waddr(dir_bist_waddr),
    .bist_data(dir_bist_data),
    .bist_check(dir_bist_check),
    .bist_expect(dir_bist_expect),
    .bist_fail(bist_fail[10])
  );

  bpu_dir_ram u_t3_bank1 (
    .clk(clk),
    .rst_core(rst_core),
    .ren(tag_ren[2][1]),
    .raddr(tag_raddr[2][1]),
    .rdata(tag_rdata[2][1]),
    .wen(tag_wen[2][1]),
    .waddr(tag_waddr[2]),
    .wdata(tag_wdata[2]),
    .wmask(tag_wmask[2]),
    .bist_select(bist_select),
    .bist_enable(bist_enable[11]),
    .bist_clear(bist_clear),
    .bist_ren(dir_bist_ren),
    .bist_raddr(dir_bist_raddr),
    .bist_wen(dir_bist_wen),
    .bist_waddr(dir_bist_waddr),
    .bist_data(dir_bist_data),
    .bist_check(dir_bist_check),
    .bist_expect(dir_bist_expect),
    .bist_fail(bist_fail[11])
  );

  bpu_dir_ram u_t4_bank0 (
    .clk(clk),
    .rst_core(rst_core),
    .ren(tag_ren[3][0]),
    .raddr(tag_raddr[3][0]),
    .rdata(tag_rdata[3][0]),
    .wen(tag_wen[3][0]),
    .waddr(tag_waddr[3]),
    .wdata(tag_wdata[3]),
    .wmask(tag_wmask[3]),
    .bist_select(bist_select),
    .bist_enable(bist_enable[12]),
    .bist_clear(bist_clear),
    .bist_ren(dir_bist_ren),
    .bist_raddr(dir_bist_raddr),
    .bist_wen(dir_bist_wen),
    .bist_waddr(dir_bist_waddr),
    .bist_data(dir_bist_data),
    .bist_check(dir_bist_check),
    .bist_expect(dir_bist_expect),
    .bist_fail(bist_fail[12])
  );

  bpu_dir_ram u_t4_bank1 (
    .clk(clk),
    .rst_core(rst_core),
    .ren(tag_ren[3][1]),
    .raddr(tag_raddr[3][1]),
    .rdata(tag_rdata[3][1]),
    .wen(tag_wen[3][1]),
    .waddr(tag_waddr[3]),
    .wdata(tag_wdata[3]),
    .wmask(tag_wmask[3]),
    .bist_select(bist_select),
    .bist_enable(bist_enable[13]),
    .bist_clear(bist_clear),
    .bist_ren(dir_bist_ren),
    .bist_raddr(dir_bist_raddr),
    .bist_wen(dir_bist_wen),
    .bist_waddr(dir_bist_waddr),
    .bist_data(dir_bist_data),
    .bist_check(dir_bist_check),
    .bist_expect(dir_bist_expect),
    .bist_fail(bist_fail[13])
  );

endmodule
