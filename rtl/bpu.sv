// Spoonsful-BPU top

module bpu
  import bpu_pkg::*;
#(
  parameter int FTQ_DEPTH = bpu_pkg::FTQ_DEPTH_DEFAULT
) (
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        trst_n,

  // Fetch target stream 0
  output logic        fe_s0_valid,
  input  logic        fe_s0_ready,
  output logic [47:2] fe_s0_pc,
  output logic [2:0]  fe_s0_end,
  output logic        fe_s0_taken,
  output logic [6:0]  fe_s0_age,
  output logic [4:0]  fe_s0_ftq,

  // Fetch target stream 1
  output logic        fe_s1_valid,
  input  logic        fe_s1_ready,
  output logic [47:2] fe_s1_pc,
  output logic [2:0]  fe_s1_end,
  output logic        fe_s1_taken,
  output logic [6:0]  fe_s1_age,
  output logic [4:0]  fe_s1_ftq,

  // Redirect
  input  logic        be_redir_valid,
  input  logic        be_redir_stream,
  input  logic [4:0]  be_redir_ftq,
  input  logic [2:0]  be_redir_slot,
  input  logic        be_redir_taken,
  input  logic [47:2] be_redir_target,

  // Update
  input  logic        be_upd_valid,
  output logic        be_upd_ready,
  input  logic        be_upd_stream,
  input  logic [4:0]  be_upd_ftq,
  input  logic [2:0]  be_upd_slot,
  input  logic        be_upd_branch,
  input  logic [1:0]  be_upd_type,
  input  logic        be_upd_taken,
  input  logic        be_upd_mispredict,
  input  logic [47:2] be_upd_target,
  input  logic        be_upd_last,

  // AXI4-Lite
  input  logic        axi_aresetn,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // TAP
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // Scan and test
  // The chains are stitched after placement, so scan_in has no load in the RTL.
  input  logic        scan_en,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [11:0] scan_out
);

  // Clocks and resets
  logic                      cfg_clk_root;
  logic                      tck_root;
  logic                      rst_core;
  logic                      rst_tap;
  logic                      rst_axi;
  logic                      flush_pulse;
  logic                      flush_request;

  // Control and status
  logic                      csr_enable;
  logic                      enable;
  logic                      core_idle;
  logic                      walk_busy;
  logic                      mbist_busy;
  logic                      mbist_done;
  logic [1:0]                mbist_code;
  logic [13:0]               mbist_fail;
  logic                      tap_start_toggle;
  logic [13:0]               tap_mask;
  logic                      tap_tlr_pulse;

  // Redirect
  logic                      redirect_valid;
  logic                      redirect_stream;
  logic [4:0]                redirect_ftq;
  logic [2:0]                redirect_slot;
  logic                      redirect_taken;
  logic [1:0][47:5]          checkpoint_pc;
  logic [1:0][6:0]           checkpoint_age;
  logic [1:0][127:0]         checkpoint_history;

  // Segments and handoff
  logic [1:0][6:0]           segment_age;
  logic [1:0][127:0]         segment_history;
  logic [1:0][3:0][6:0]      segment_index_fold;
  logic [1:0][3:0][11:0]     segment_tag_fold;
  logic [1:0]                load_valid;
  logic [1:0]                load_speculative;
  logic [1:0][47:2]          load_pc;
  logic [1:0][3:0][6:0]      load_rows;
  logic [1:0]                early_handoff;
  logic [1:0][1:0]           early_footprint;
  logic [1:0][3:0][6:0]      early_rows;
  logic [1:0][3:0][6:0]      early_index_fold;
  logic [1:0][3:0][11:0]     early_tag_fold;
  logic [1:0][3:0][6:0]      shifted_index_fold;
  logic [1:0][3:0][11:0]     shifted_tag_fold;
  logic [1:0][47:2]          early_target;
  logic [1:0]                late_handoff;
  logic [1:0][1:0]           late_footprint;
  logic [1:0][47:2]          late_target;
  logic [1:0]                keep_handoff;

  // Lookup requests and read data
  logic [1:0]                lookup_request;
  logic [1:0][9:0]           lookup_block;
  logic [1:0][3:0][6:0]      lookup_rows;
  logic [1:0]                lookup_grant;
  logic [1:0][63:0]          lookup_btb_row;
  logic [1:0][3:0][63:0]     lookup_tag_rows;
  logic [1:0][63:0]          lookup_base_row;

  // Queue writes
  logic [1:0]                write_valid;
  logic [1:0][47:2]          write_pc;
  logic [1:0][2:0]           write_end;
  logic [1:0]                write_taken;
  prediction_meta_t          write_meta_0;
  prediction_meta_t          write_meta_1;
  logic [1:0][5:0]           queue_count;

  // Update
  logic [4:0]                entry_ftq;
  logic [1:0][17:0]          entry_block;
  prediction_meta_t          entry_meta_0;
  prediction_meta_t          entry_meta_1;
  logic                      retire_valid;
  logic                      retire_stream;
  logic [4:0]                retire_ftq;
  logic [1:0]                pending_retire;
  logic [1:0][4:0]           pending_ftq;
  logic                      update_read_request;
  logic [1:0]                update_read_bank;
  logic [7:0]                update_read_row;
  logic                      update_read_grant;
  logic [63:0]               update_read_data;
  logic                      update_write_request;
  logic [1:0]                update_write_bank;
  logic [7:0]                update_write_row;
  logic [63:0]               update_write_data;
  logic                      update_write_grant;

  // Table pins
  logic [3:0]                btb_ce;
  logic [3:0]                btb_we;
  logic [3:0][7:0]           btb_addr;
  logic [3:0][63:0]          btb_wdata;
  logic [3:0][63:0]          btb_rdata;
  logic [1:0]                base_ren;
  logic [1:0][6:0]           base_raddr;
  logic [1:0][63:0]          base_rdata;
  logic                      base_wen;
  logic [6:0]                base_waddr;
  logic [63:0]               base_wdata;
  logic [63:0]               base_wmask;
  logic [3:0][1:0]           tag_ren;
  logic [3:0][1:0][6:0]      tag_raddr;
  logic [3:0][1:0][63:0]     tag_rdata;
  logic [3:0][1:0]           tag_wen;
  logic [3:0][6:0]           tag_waddr;
  logic [3:0][63:0]          tag_wdata;
  logic [3:0][63:0]          tag_wmask;

  // BIST side
  logic                      bist_select;
  logic [13:0]               bist_enable;
  logic                      bist_clear;
  logic                      btb_bist_ce;
  logic                      btb_bist_we;
  logic [7:0]                btb_bist_addr;
  logic                      btb_bist_data;
  logic                      btb_bist_check;
  logic                      btb_bist_expect;
  logic                      dir_bist_ren;
  logic [6:0]                dir_bist_raddr;
  logic                      dir_bist_wen;
  logic [6:0]                dir_bist_waddr;
  logic                      dir_bist_data;
  logic                      dir_bist_check;
  logic                      dir_bist_expect;
  logic [13:0]               bist_fail;

  assign scan_out = '0;

  bpu_clock_reset u_clock_reset (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .tck(tck),
    .test_mode(test_mode),
    .rst_n(rst_n),
    .trst_n(trst_n),
    .axi_aresetn(axi_aresetn),
    .flush_request(flush_request),
    .cfg_clk_root(cfg_clk_root),
    .tck_root(tck_root),
    .rst_core(rst_core),
    .rst_tap(rst_tap),
    .rst_axi(rst_axi),
    .flush_pulse(flush_pulse)
  );

  bpu_csr #(
    .FTQ_DEPTH(FTQ_DEPTH)
  ) u_csr (
    .clk(cfg_clk_root),
    .rst_axi(rst_axi),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .csr_enable(csr_enable),
    .flush_request(flush_request),
    .walk_busy(walk_busy),
    .core_idle(core_idle),
    .mbist_busy(mbist_busy),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  bpu_tap u_tap (
    .tck(tck_root),
    .rst_tap(rst_tap),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .mbist_code(mbist_code),
    .mbist_fail(mbist_fail),
    .tap_start_toggle(tap_start_toggle),
    .tap_mask(tap_mask),
    .tap_tlr_pulse(tap_tlr_pulse)
  );

  bpu_mbist u_mbist (
    .clk(clk),
    .rst_core(rst_core),
    .flush_pulse(flush_pulse),
    .tap_start_toggle(tap_start_toggle),
    .tap_mask(tap_mask),
    .tap_tlr_pulse(tap_tlr_pulse),
    .walk_busy(walk_busy),
    .mbist_busy(mbist_busy),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .mbist_code(mbist_code),
    .bist_select(bist_select),
    .bist_enable(bist_enable),
    .bist_clear(bist_clear),
    .btb_bist_ce(btb_bist_ce),
    .btb_bist_we(btb_bist_we),
    .btb_bist_addr(btb_bist_addr),
    .btb_bist_data(btb_bist_data),
    .btb_bist_check(btb_bist_check),
    .btb_bist_expect(btb_bist_expect),
    .dir_bist_ren(dir_bist_ren),
    .dir_bist_raddr(dir_bist_raddr),
    .dir_bist_wen(dir_bist_wen),
    .dir_bist_waddr(dir_bist_waddr),
    .dir_bist_data(dir_bist_data),
    .dir_bist_check(dir_bist_check),
    .dir_bist_expect(dir_bist_expect),
    .bist_fail(bist_fail)
  );

  bpu_tables u_tables (
    .clk(clk),
    .rst_core(rst_core),
    .btb_ce(btb_ce),
    .btb_we(btb_we),
    .btb_addr(btb_addr),
    .btb_wdata(btb_wdata),
    .btb_rdata(btb_rdata),
    .base_ren(base_ren),
    .base_raddr(base_raddr),
    .base_rdata(base_rdata),
    .base_wen(base_wen),
    .base_waddr(base_waddr),
    .base_wdata(base_wdata),
    .base_wmask(base_wmask),
    .tag_ren(tag_ren),
    .tag_raddr(tag_raddr),
    .tag_rdata(tag_rdata),
    .tag_wen(tag_wen),
    .tag_waddr(tag_waddr),
    .tag_wdata(tag_wdata),
    .tag_wmask(tag_wmask),
    .bist_select(bist_select),
    .bist_enable(bist_enable),
    .bist_clear(bist_clear),
    .btb_bist_ce(btb_bist_ce),
    .btb_bist_we(btb_bist_we),
    .btb_bist_addr(btb_bist_addr),
    .btb_bist_data(btb_bist_data),
    .btb_bist_check(btb_bist_check),
    .btb_bist_expect(btb_bist_expect),
    .dir_bist_ren(dir_bist_ren),
    .dir_bist_raddr(dir_bist_raddr),
    .dir_bist_wen(dir_bist_wen),
    .dir_bist_waddr(dir_bist_waddr),
    .dir_bist_data(dir_bist_data),
    .dir_bist_check(dir_bist_check),
    .dir_bist_expect(dir_bist_expect),
    .bist_fail(bist_fail)
  );

  bpu_history u_history (
    .clk(clk),
    .rst_core(rst_core),
    .flush_pulse(flush_pulse),
    .walk_busy(walk_busy),
    .mbist_busy(mbist_busy),
    .csr_enable(csr_enable),
    .be_redir_valid(be_redir_valid),
    .be_redir_stream(be_redir_stream),
    .be_redir_ftq(be_redir_ftq),
    .be_redir_slot(be_redir_slot),
    .be_redir_taken(be_redir_taken),
    .be_redir_target(be_redir_target),
    .redirect_valid(redirect_valid),
    .redirect_stream(redirect_stream),
    .redirect_ftq(redirect_ftq),
    .redirect_slot(redirect_slot),
    .redirect_taken(redirect_taken),
    .checkpoint_pc(checkpoint_pc),
    .checkpoint_age(checkpoint_age),
    .checkpoint_history(checkpoint_history),
    .early_handoff(early_handoff),
    .early_footprint(early_footprint),
    .early_target(early_target),
    .early_rows(early_rows),
    .early_index_fold(early_index_fold),
    .early_tag_fold(early_tag_fold),
    .late_handoff(late_handoff),
    .late_footprint(late_footprint),
    .late_target(late_target),
    .segment_age(segment_age),
    .segment_history(segment_history),
    .segment_index_fold(segment_index_fold),
    .segment_tag_fold(segment_tag_fold),
    .shifted_index_fold(shifted_index_fold),
    .shifted_tag_fold(shifted_tag_fold),
    .load_valid(load_valid),
    .load_speculative(load_speculative),
    .load_pc(load_pc),
    .load_rows(load_rows),
    .enable(enable),
    .core_idle(core_idle)
  );

  bpu_lookup #(
    .FTQ_DEPTH(FTQ_DEPTH)
  ) u_lookup0 (
    .clk(clk),
    .rst_core(rst_core),
    .flush_pulse(flush_pulse),
    .walk_busy(walk_busy),
    .mbist_busy(mbist_busy),
    .cancel(redirect_valid),
    .enable(enable),
    .segment_index_fold(segment_index_fold[0]),
    .segment_tag_fold(segment_tag_fold[0]),
    .shifted_index_fold(shifted_index_fold[0]),
    .shifted_tag_fold(shifted_tag_fold[0]),
    .load_valid(load_valid[0]),
    .load_speculative(load_speculative[0]),
    .load_pc(load_pc[0]),
    .load_rows(load_rows[0]),
    .other_keep(keep_handoff[1]),
    .queue_count(queue_count[0]),
    .request(lookup_request[0]),
    .request_block(lookup_block[0]),
    .request_rows(lookup_rows[0]),
    .grant(lookup_grant[0]),
    .btb_row(lookup_btb_row[0]),
    .tag_rows(lookup_tag_rows[0]),
    .base_row(lookup_base_row[0]),
    .early_handoff(early_handoff[0]),
    .early_footprint(early_footprint[0]),
    .early_target(early_target[0]),
    .early_rows(early_rows[0]),
    .early_index_fold(early_index_fold[0]),
    .early_tag_fold(early_tag_fold[0]),
    .late_handoff(late_handoff[0]),
    .late_footprint(late_footprint[0]),
    .late_target(late_target[0]),
    .keep_handoff(keep_handoff[0]),
    .write_valid(write_valid[0]),
    .write_pc(write_pc[0]),
    .write_end(write_end[0]),
    .write_taken(write_taken[0]),
    .write_meta(write_meta_0)
  );

  bpu_lookup #(
    .FTQ_DEPTH(FTQ_DEPTH)
  ) u_lookup1 (
    .clk(clk),
    .rst_core(rst_core),
    .flush_pulse(flush_pulse),
    .walk_busy(walk_busy),
    .mbist_busy(mbist_busy),
    .cancel(redirect_valid),
    .enable(enable),
    .segment_index_fold(segment_index_fold[1]),
    .segment_tag_fold(segment_tag_fold[1]),
    .shifted_index_fold(shifted_index_fold[1]),
    .shifted_tag_fold(shifted_tag_fold[1]),
    .load_valid(load_valid[1]),
    .load_speculative(load_speculative[1]),
    .load_pc(load_pc[1]),
    .load_rows(load_rows[1]),
    .other_keep(keep_handoff[0]),
    .queue_count(queue_count[1]),
    .request(lookup_request[1]),
    .request_block(lookup_block[1]),
    .request_rows(lookup_rows[1]),
    .grant(lookup_grant[1]),
    .btb_row(lookup_btb_row[1]),
    .tag_rows(lookup_tag_rows[1]),
    .base_row(lookup_base_row[1]),
    .early_handoff(early_handoff[1]),
    .early_footprint(early_footprint[1]),
    .early_target(early_target[1]),
    .early_rows(early_rows[1]),
    .early_index_fold(early_index_fold[1]),
    .early_tag_fold(early_tag_fold[1]),
    .late_handoff(late_handoff[1]),
    .late_footprint(late_footprint[1]),
    .late_target(late_target[1]),
    .keep_handoff(keep_handoff[1]),
    .write_valid(write_valid[1]),
    .write_pc(write_pc[1]),
    .write_end(write_end[1]),
    .write_taken(write_taken[1]),
    .write_meta(write_meta_1)
  );

  bpu_arbiter u_arbiter (
    .clk(clk),
    .rst_core(rst_core),
    .flush_pulse(flush_pulse),
    .lookup_request(lookup_request),
    .lookup_age(segment_age),
    .lookup_block(lookup_block),
    .lookup_rows(lookup_rows),
    .lookup_grant(lookup_grant),
    .update_read_request(update_read_request),
    .update_read_bank(update_read_bank),
    .update_read_row(update_read_row),
    .update_read_grant(update_read_grant),
    .update_write_request(update_write_request),
    .update_write_bank(update_write_bank),
    .update_write_row(update_write_row),
    .update_write_data(update_write_data),
    .update_write_grant(update_write_grant),
    .btb_ce(btb_ce),
    .btb_we(btb_we),
    .btb_addr(btb_addr),
    .btb_wdata(btb_wdata),
    .btb_rdata(btb_rdata),
    .base_ren(base_ren),
    .base_raddr(base_raddr),
    .base_rdata(base_rdata),
    .tag_ren(tag_ren),
    .tag_raddr(tag_raddr),
    .tag_rdata(tag_rdata),
    .lookup_btb_row(lookup_btb_row),
    .lookup_tag_rows(lookup_tag_rows),
    .lookup_base_row(lookup_base_row),
    .update_read_data(update_read_data)
  );

  bpu_ftq #(
    .FTQ_DEPTH(FTQ_DEPTH),
    .STREAM(1'b0)
  ) u_ftq0 (
    .clk(clk),
    .rst_core(rst_core),
    .flush_pulse(flush_pulse),
    .walk_busy(walk_busy),
    .mbist_busy(mbist_busy),
    .scan_en(scan_en),
    .fe_ready(fe_s0_ready),
    .fe_valid(fe_s0_valid),
    .fe_pc(fe_s0_pc),
    .fe_end(fe_s0_end),
    .fe_taken(fe_s0_taken),
    .fe_age(fe_s0_age),
    .fe_ftq(fe_s0_ftq),
    .write_valid(write_valid[0]),
    .write_pc(write_pc[0]),
    .write_end(write_end[0]),
    .write_taken(write_taken[0]),
    .write_age(segment_age[0]),
    .write_history(segment_history[0]),
    .write_meta(write_meta_0),
    .count(queue_count[0]),
    .be_redir_ftq(be_redir_ftq),
    .redirect_valid(redirect_valid),
    .redirect_stream(redirect_stream),
    .redirect_ftq(redirect_ftq),
    .redirect_slot(redirect_slot),
    .redirect_taken(redirect_taken),
    .redirect_age(checkpoint_age[1]),
    .checkpoint_pc(checkpoint_pc[0]),
    .checkpoint_age(checkpoint_age[0]),
    .checkpoint_history(checkpoint_history[0]),
    .update_ftq(entry_ftq),
    .update_block(entry_block[0]),
    .update_meta(entry_meta_0),
    .retire_valid(retire_valid),
    .retire_stream(retire_stream),
    .retire_ftq(retire_ftq),
    .pending_retire(pending_retire[0]),
    .pending_ftq(pending_ftq[0])
  );

  bpu_ftq #(
    .FTQ_DEPTH(FTQ_DEPTH),
    .STREAM(1'b1)
  ) u_ftq1 (
    .clk(clk),
    .rst_core(rst_core),
    .flush_pulse(flush_pulse),
    .walk_busy(walk_busy),
    .mbist_busy(mbist_busy),
    .scan_en(scan_en),
    .fe_ready(fe_s1_ready),
    .fe_valid(fe_s1_valid),
    .fe_pc(fe_s1_pc),
    .fe_end(fe_s1_end),
    .fe_taken(fe_s1_taken),
    .fe_age(fe_s1_age),
    .fe_ftq(fe_s1_ftq),
    .write_valid(write_valid[1]),
    .write_pc(write_pc[1]),
    .write_end(write_end[1]),
    .write_taken(write_taken[1]),
    .write_age(segment_age[1]),
    .write_history(segment_history[1]),
    .write_meta(write_meta_1),
    .count(queue_count[1]),
    .be_redir_ftq(be_redir_ftq),
    .redirect_valid(redirect_valid),
    .redirect_stream(redirect_stream),
    .redirect_ftq(redirect_ftq),
    .redirect_slot(redirect_slot),
    .redirect_taken(redirect_taken),
    .redirect_age(checkpoint_age[0]),
    .checkpoint_pc(checkpoint_pc[1]),
    .checkpoint_age(checkpoint_age[1]),
    .checkpoint_history(checkpoint_history[1]),
    .update_ftq(entry_ftq),
    .update_block(entry_block[1]),
    .update_meta(entry_meta_1),
    .retire_valid(retire_valid),
    .retire_stream(retire_stream),
    .retire_ftq(retire_ftq),
    .pending_retire(pending_retire[1]),
    .pending_ftq(pending_ftq[1])
  );

  bpu_update u_update (
    .clk(clk),
    .rst_core(rst_core),
    .flush_pulse(flush_pulse),
    .walk_busy(walk_busy),
    .mbist_busy(mbist_busy),
    .be_upd_valid(be_upd_valid),
    .be_upd_ready(be_upd_ready),
    .be_upd_stream(be_upd_stream),
    .be_upd_ftq(be_upd_ftq),
    .be_upd_slot(be_upd_slot),
    .be_upd_branch(be_upd_branch),
    .be_upd_type(be_upd_type),
    .be_upd_taken(be_upd_taken),
    .be_upd_mispredict(be_upd_mispredict),
    .be_upd_target(be_upd_target),
    .be_upd_last(be_upd_last),
    .entry_ftq(entry_ftq),
    .entry_block(entry_block),
    .entry_meta_0(entry_meta_0),
    .entry_meta_1(entry_meta_1),
    .btb_read_request(update_read_request),
    .btb_read_bank(update_read_bank),
    .btb_read_row(update_read_row),
    .btb_read_grant(update_read_grant),
    .btb_read_data(update_read_data),
    .btb_write_request(update_write_request),
    .btb_write_bank(update_write_bank),
    .btb_write_row(update_write_row),
    .btb_write_data(update_write_data),
    .btb_write_grant(update_write_grant),
    .base_wen(base_wen),
    .base_waddr(base_waddr),
    .base_wdata(base_wdata),
    .base_wmask(base_wmask),
    .tag_wen(tag_wen),
    .tag_waddr(tag_waddr),
    .tag_wdata(tag_wdata),
    .tag_wmask(tag_wmask),
    .retire_valid(retire_valid),
    .retire_stream(retire_stream),
    .retire_ftq(retire_ftq),
    .pending_retire(pending_retire),
    .pending_ftq(pending_ftq)
  );

endmodule
