// AXI4-Lite control registers

module bpu_csr #(
  parameter int FTQ_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_axi,

  // AXI4-Lite slave
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  // Only byte 0 of CTRL holds writable bits.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  // verilator lint_on UNUSEDSIGNAL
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

  // Core
  output logic        csr_enable,
  output logic        flush_request,
  input  logic        walk_busy,
  input  logic        core_idle,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic [13:0] mbist_fail
);

  localparam logic [11:0] CTRL_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] CONFIG_ADDRESS = 12'h008;
  localparam logic [15:0] VERSION = 16'h0001;
  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  logic        awvalid_q;
  logic [11:0] awaddr_q;
  logic        wvalid_q;
  logic [1:0]  wdata_q;
  logic        wstrb_q;
  logic        arvalid_q;
  logic [11:0] araddr_q;

  logic        awready_last;
  logic        wready_last;
  logic        arready_last;

  logic        aw_take;
  logic        w_take;
  logic        b_take;
  logic        ar_take;
  logic        r_take;

  logic        aw_held;
  logic        w_held;
  logic        aw_held_next;
  logic        w_held_next;
  logic [11:0] write_address;
  logic [1:0]  write_data;
  logic        write_strobe;
  logic        write_fire;
  logic        b_pending;
  logic        r_pending;
  logic        r_pending_next;
  logic        write_mapped;
  logic        read_mapped;
  logic [31:0] read_value;

  // Register every AXI input before use
  always_ff @(posedge clk) begin
    awvalid_q <= axi_awvalid;
    awaddr_q <= axi_awaddr;
    wvalid_q <= axi_wvalid;
    wdata_q <= axi_wdata[1:0];
    wstrb_q <= axi_wstrb[0];
    arvalid_q <= axi_arvalid;
    araddr_q <= axi_araddr;
  end

  // Find the handshakes
  // Request inputs are seen one cycle late, so each ready output is high for one cycle at most,
  // then low for one while the registered handshake is examined. The response readies act in
  // their own cycle instead, because a valid must stay high until it is taken.
  assign aw_take = awvalid_q && awready_last;
  assign w_take = wvalid_q && wready_last;
  assign b_take = axi_bvalid && axi_bready;
  assign ar_take = arvalid_q && arready_last;
  assign r_take = axi_rvalid && axi_rready;

  // Write channel
  assign aw_held_next = (aw_held || aw_take) && !b_take;
  assign w_held_next = (w_held || w_take) && !b_take;
  assign write_fire = aw_held && w_held && !b_pending;
  assign write_mapped = (write_address == CTRL_ADDRESS) || (write_address == STATUS_ADDRESS) || (write_address == CONFIG_ADDRESS);

  always_ff @(posedge clk) begin
    if (aw_take) begin
      write_address <= awaddr_q;
    end
    if (w_take) begin
      write_data <= wdata_q;
      write_strobe <= wstrb_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_axi) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      b_pending <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
      awready_last <= 1'b0;
      wready_last <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      awready_last <= axi_awready;
      wready_last <= axi_wready;
      axi_awready <= !axi_awready && !aw_held_next;
      axi_wready <= !axi_wready && !w_held_next;

      if (write_fire) begin
        b_pending <= 1'b1;
        axi_bvalid <= 1'b1;
        axi_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
      end else if (b_take) begin
        b_pending <= 1'b0;
        axi_bvalid <= 1'b0;
      end
    end
  end

  // Control register
  // FLUSH is a one-cycle request and reads as 0.
  always_ff @(posedge clk) begin
    if (rst_axi) begin
      csr_enable <= 1'b1;
      flush_request <= 1'b0;
    end else begin
      flush_request <= 1'b0;
      if (write_fire && (write_address == CTRL_ADDRESS) && write_strobe) begin
        csr_enable <= write_data[0];
        flush_request <= write_data[1];
      end
    end
  end

  // Read channel
  always_comb begin
    read_mapped = 1'b1;
    case (araddr_q)
      CTRL_ADDRESS:   read_value = {31'd0, csr_enable};
      STATUS_ADDRESS: read_value = {27'd0, mbist_fail != '0, mbist_done, mbist_busy, core_idle, walk_busy};
      CONFIG_ADDRESS: read_value = {VERSION, 8'd0, 8'(FTQ_DEPTH)};
      default: begin
        read_value = '0;
        read_mapped = 1'b0;
      end
    endcase
  end

  assign r_pending_next = (r_pending || ar_take) && !r_take;

  always_ff @(posedge clk) begin
    if (rst_axi) begin
      r_pending <= 1'b0;
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rdata <= '0;
      axi_rresp <= RESP_OKAY;
      arready_last <= 1'b0;
    end else begin
      r_pending <= r_pending_next;
      arready_last <= axi_arready;
      axi_arready <= !axi_arready && !r_pending_next;
      if (ar_take) begin
        axi_rvalid <= 1'b1;
        axi_rdata <= read_value;
        axi_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
      end else if (r_take) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

endmodule
