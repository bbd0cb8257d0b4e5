// AXI4-Lite master

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_CONFIG = 12'h008;

  bit axi_busy = 1'b0;
  bit axi_reset_check = 1'b0;
  int axi_timeout = 400;

  // Step to the next falling edge of clk after a rising edge of the AXI clock, where the master drives and samples
  task automatic cfg_step();
    @(posedge axi_clock);
    @(negedge clk);
  endtask

  task automatic axi_claim();
    while (axi_busy)
      @(negedge clk);
    axi_busy = 1'b1;
  endtask

  // Write with the address and data channels delayed independently
  task automatic axi_write_split(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 input int address_delay, input int data_delay, output logic [1:0] resp);
    bit address_done;
    bit data_done;
    bit response_done;
    int steps;
    axi_claim();
    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    resp = 2'bxx;
    steps = 0;
    cfg_step();
    while (!response_done) begin
      bit address_fire;
      bit data_fire;
      axi_awvalid = !address_done && steps >= address_delay;
      axi_awaddr = address;
      axi_wvalid = !data_done && steps >= data_delay;
      axi_wdata = data;
      axi_wstrb = strobe;
      axi_bready = 1'b1;
      address_fire = axi_awvalid && axi_awready === 1'b1;
      data_fire = axi_wvalid && axi_wready === 1'b1;
      if (axi_bvalid === 1'b1) begin
        if (!(address_done && data_done))
          fail($sformatf("write response to %h before its address and data were taken", address));
        resp = axi_bresp;
        response_done = 1'b1;
      end
      cfg_step();
      address_done |= address_fire;
      data_done |= data_fire;
      steps++;
      if (steps > axi_timeout) begin
        fail($sformatf("AXI write to %h got no response", address));
        break;
      end
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_busy = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] resp);
    axi_write_split(address, data, 4'hf, 0, 0, resp);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp);
    bit address_done;
    int steps;
    axi_claim();
    address_done = 1'b0;
    data = 'x;
    resp = 2'bxx;
    steps = 0;
    cfg_step();
    forever begin
      bit address_fire;
      axi_arvalid = !address_done;
      axi_araddr = address;
      axi_rready = 1'b1;
      address_fire = axi_arvalid && axi_arready === 1'b1;
      if (axi_rvalid === 1'b1) begin
        if (!address_done)
          fail($sformatf("read data for %h before its address was taken", address));
        data = axi_rdata;
        resp = axi_rresp;
        cfg_step();
        break;
      end
      cfg_step();
      address_done |= address_fire;
      steps++;
      if (steps > axi_timeout) begin
        fail($sformatf("AXI read of %h got no data", address));
        break;
      end
    end
    axi_arvalid = 1'b0;
    axi_busy = 1'b0;
  endtask

  // Register access with the response checked
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(address, data, resp);
    expect_equal($sformatf("write response for %h", address), resp, RESP_OKAY);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(address, data, resp);
    expect_equal($sformatf("read response for %h", address), resp, RESP_OKAY);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] wanted);
    logic [31:0] data;
    reg_read(address, data);
    expect_equal($sformatf("register %h under mask %h", address, mask), data & mask, wanted & mask);
  endtask

  // Slave outputs while in reset, and response stability
  logic [1:0]  held_bresp;
  logic [31:0] held_rdata;
  logic [1:0]  held_rresp;
  bit          bvalid_waiting = 1'b0;
  bit          rvalid_waiting = 1'b0;

  // Sample after the master has driven, before the next rising edge of clk
  always @(posedge axi_clock) begin
    #(half_ns * 1.5);
    if (axi_reset_check) begin
      if ({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid} !== 5'b0)
        fail("AXI ready or valid output is not low during axi_aresetn");
      else
        pass_check();
      bvalid_waiting = 1'b0;
      rvalid_waiting = 1'b0;
    end else if (monitor_on && axi_aresetn) begin
      if (bvalid_waiting && (axi_bvalid !== 1'b1 || axi_bresp !== held_bresp))
        fail($sformatf("write response changed before it was taken: valid %b resp %b, held %b", axi_bvalid,
                       axi_bresp, held_bresp));
      if (rvalid_waiting && (axi_rvalid !== 1'b1 || axi_rdata !== held_rdata || axi_rresp !== held_rresp))
        fail($sformatf("read data changed before it was taken: valid %b data %h resp %b, held %h %b", axi_rvalid,
                       axi_rdata, axi_rresp, held_rdata, held_rresp));
      bvalid_waiting = axi_bvalid === 1'b1 && !axi_bready;
      rvalid_waiting = axi_rvalid === 1'b1 && !axi_rready;
      held_bresp = axi_bresp;
      held_rdata = axi_rdata;
      held_rresp = axi_rresp;
    end
  end

  // Every AXI output leaves a flop of the cfg_clk tree, so it changes only at a rising edge of that tree's clock
  realtime axi_edge_time = -1.0;

  always @(posedge axi_clock)
    axi_edge_time = $realtime;

  always @(axi_awready or axi_wready or axi_bvalid or axi_bresp or axi_arready or axi_rvalid or axi_rdata or axi_rresp)
    if (monitor_on && $realtime != axi_edge_time)
      fail("an AXI output changed away from a rising edge of its clock");
