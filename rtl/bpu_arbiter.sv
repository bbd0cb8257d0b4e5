// Bank arbiter and read crossbar

module bpu_arbiter
  import bpu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_core,
  input  logic                  flush_pulse,

  // Lookups
  input  logic [1:0]            lookup_request,
  input  logic [1:0][6:0]       lookup_age,
  input  logic [1:0][9:0]       lookup_block,
  input  logic [1:0][3:0][6:0]  lookup_rows,
  output logic [1:0]            lookup_grant,

  // Update BTB read and write
  input  logic                  update_read_request,
  input  logic [1:0]            update_read_bank,
  input  logic [7:0]            update_read_row,
  output logic                  update_read_grant,
  input  logic                  update_write_request,
  input  logic [1:0]            update_write_bank,
  input  logic [7:0]            update_write_row,
  input  logic [63:0]           update_write_data,
  output logic                  update_write_grant,

  // Macro pins
  output logic [3:0]            btb_ce,
  output logic [3:0]            btb_we,
  output logic [3:0][7:0]       btb_addr,
  output logic [3:0][63:0]      btb_wdata,
  input  logic [3:0][63:0]      btb_rdata,
  output logic [1:0]            base_ren,
  output logic [1:0][6:0]       base_raddr,
  input  logic [1:0][63:0]      base_rdata,
  output logic [3:0][1:0]       tag_ren,
  output logic [3:0][1:0][6:0]  tag_raddr,
  input  logic [3:0][1:0][63:0] tag_rdata,

  // Read data for each requester
  output logic [1:0][63:0]      lookup_btb_row,
  output logic [1:0][3:0][63:0] lookup_tag_rows,
  output logic [1:0][63:0]      lookup_base_row,
  output logic [63:0]           update_read_data
);

  logic             clear;
  logic [3:0]       read_wait;
  logic [3:0]       write_wait;
  logic             read_forced;
  logic             write_forced;
  logic [3:0]       forced_bank;
  logic [1:0][1:0]  bank;
  logic [1:0]       tag_bank;
  logic [1:0]       allowed;
  logic             second_older;
  logic             meet;
  logic [1:0][3:0]  bank_grant;
  logic [3:0]       lookup_bank_used;
  logic [1:0][1:0]  lookup_bank_q;
  logic [1:0]       update_bank_q;

  assign clear = rst_core || flush_pulse;

  // An update that has waited 8 cycles takes its bank ahead of the lookups
  assign read_forced = update_read_request && (read_wait == 4'd8);
  assign write_forced = update_write_request && (write_wait == 4'd8);

  for (genvar b = 0; b < 4; b++) begin : g_forced
    assign forced_bank[b] = (write_forced && (update_write_bank == 2'(b))) || (read_forced && (update_read_bank == 2'(b)));
  end

  for (genvar s = 0; s < 2; s++) begin : g_allowed
    assign bank[s] = lookup_block[s][1:0];
    assign tag_bank[s] = lookup_block[s][0];
    assign allowed[s] = lookup_request[s] && !forced_bank[bank[s]];
  end

  // Let the older segment go first when both lookups need the banks of one B[0]
  assign second_older = younger(lookup_age[0], lookup_age[1]);
  assign meet = tag_bank[0] == tag_bank[1];
  assign lookup_grant[0] = allowed[0] && (!second_older || !(allowed[1] && meet));
  assign lookup_grant[1] = allowed[1] && (second_older || !(allowed[0] && meet));

  always @(posedge clk) begin
    if (!clear) begin
      assert (!(lookup_grant[0] && lookup_grant[1] && meet));
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank_used
    assign bank_grant[0][b] = lookup_grant[0] && (bank[0] == 2'(b));
    assign bank_grant[1][b] = lookup_grant[1] && (bank[1] == 2'(b));
    assign lookup_bank_used[b] = bank_grant[0][b] || bank_grant[1][b];
  end

  // Updates take what the lookups leave, the write before the read
  assign update_write_grant = update_write_request && !lookup_bank_used[update_write_bank];
  assign update_read_grant = update_read_request && !lookup_bank_used[update_read_bank]
                             && !(update_write_grant && (update_write_bank == update_read_bank));

  always_ff @(posedge clk) begin
    if (clear) begin
      read_wait <= 4'd0;
      write_wait <= 4'd0;
    end else begin
      if (update_read_request && !update_read_grant) begin
        read_wait <= (read_wait == 4'd8) ? read_wait : read_wait + 4'd1;
      end else begin
        read_wait <= 4'd0;
      end
      if (update_write_request && !update_write_grant) begin
        write_wait <= (write_wait == 4'd8) ? write_wait : write_wait + 4'd1;
      end else begin
        write_wait <= 4'd0;
      end
    end
  end

  // Drive the BTB banks
  for (genvar b = 0; b < 4; b++) begin : g_btb
    assign btb_we[b] = update_write_grant && (update_write_bank == 2'(b));
    assign btb_ce[b] = lookup_bank_used[b] || btb_we[b] || (update_read_grant && (update_read_bank == 2'(b)));
    assign btb_wdata[b] = update_write_data;

    always_comb begin
      if (bank_grant[0][b]) begin
        btb_addr[b] = lookup_block[0][9:2];
      end else if (bank_grant[1][b]) begin
        btb_addr[b] = lookup_block[1][9:2];
      end else if (btb_we[b]) begin
        btb_addr[b] = update_write_row;
      end else begin
        btb_addr[b] = update_read_row;
      end
    end
  end

  // Drive the tagged banks
  for (genvar k = 0; k < 4; k++) begin : g_tagged
    for (genvar j = 0; j < 2; j++) begin : g_bank
      assign tag_ren[k][j] = (lookup_grant[0] && (tag_bank[0] == 1'(j))) || (lookup_grant[1] && (tag_bank[1] == 1'(j)));
      assign tag_raddr[k][j] = (lookup_grant[0] && (tag_bank[0] == 1'(j))) ? lookup_rows[0][k] : lookup_rows[1][k];
    end
  end

  // Each stream reads its own base copy
  for (genvar s = 0; s < 2; s++) begin : g_base
    assign base_ren[s] = lookup_grant[s];
    assign base_raddr[s] = lookup_block[s][9:3];
  end

  // Steer the read data back in the next cycle
  always_ff @(posedge clk) begin
    if (lookup_grant[0]) begin
      lookup_bank_q[0] <= bank[0];
    end
    if (lookup_grant[1]) begin
      lookup_bank_q[1] <= bank[1];
    end
    if (update_read_grant) begin
      update_bank_q <= update_read_bank;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_read
    assign lookup_btb_row[s] = btb_rdata[lookup_bank_q[s]];
    assign lookup_base_row[s] = base_rdata[s];

    for (genvar k = 0; k < 4; k++) begin : g_tagged
      assign lookup_tag_rows[s][k] = tag_rdata[k][lookup_bank_q[s][0]];
    end
  end

  assign update_read_data = btb_rdata[update_bank_q];

endmodule
