// Update unit

module bpu_update
  import bpu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_core,
  input  logic                  flush_pulse,
  input  logic                  walk_busy,
  input  logic                  mbist_busy,

  // Update port
  input  logic                  be_upd_valid,
  output logic                  be_upd_ready,
  input  logic                  be_upd_stream,
  input  logic [4:0]            be_upd_ftq,
  input  logic [2:0]            be_upd_slot,
  input  logic                  be_upd_branch,
  input  logic [1:0]            be_upd_type,
  input  logic                  be_upd_taken,
  input  logic                  be_upd_mispredict,
  // Only the target offset is kept in the BTB.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [47:2]           be_upd_target,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                  be_upd_last,

  // Entry read from the queues
  output logic [4:0]            entry_ftq,
  input  logic [1:0][17:0]      entry_block,
  input  prediction_meta_t      entry_meta_0,
  input  prediction_meta_t      entry_meta_1,

  // BTB row read and write through the arbiter
  output logic                  btb_read_request,
  output logic [1:0]            btb_read_bank,
  output logic [7:0]            btb_read_row,
  input  logic                  btb_read_grant,
  input  logic [63:0]           btb_read_data,
  output logic                  btb_write_request,
  output logic [1:0]            btb_write_bank,
  output logic [7:0]            btb_write_row,
  output logic [63:0]           btb_write_data,
  input  logic                  btb_write_grant,

  // Direction table writes
  output logic                  base_wen,
  output logic [6:0]            base_waddr,
  output logic [63:0]           base_wdata,
  output logic [63:0]           base_wmask,
  output logic [3:0][1:0]       tag_wen,
  output logic [3:0][6:0]       tag_waddr,
  output logic [3:0][63:0]      tag_wdata,
  output logic [3:0][63:0]      tag_wmask,

  // Retirement
  output logic                  retire_valid,
  output logic                  retire_stream,
  output logic [4:0]            retire_ftq,
  output logic [1:0]            pending_retire,
  output logic [1:0][4:0]       pending_ftq
);

  // Update as taken at the port
  typedef struct packed {
    logic             stream;
    logic [4:0]       ftq;
    logic [2:0]       slot;
    logic             branch;
    logic [1:0]       kind;
    logic             taken;
    logic             mispredict;
    logic [17:0]      offset;
    logic             last;
  } port_t;

  // Update with its entry's prediction data
  typedef struct packed {
    port_t            port;
    logic [17:0]      block;
    prediction_meta_t meta;
  } request_t;

  // Writes decided from the prediction data
  typedef struct packed {
    logic             stream;
    logic [4:0]       ftq;
    logic             last;
    logic [17:0]      block;
    logic             way;
    logic             btb;
    logic             base;
    logic [2:0]       base_value;
    logic [3:0]       tag_write;
    logic [3:0][6:0]  tag_row;
    logic [3:0][15:0] tag_data;
    logic [3:0][15:0] tag_mask;
  } writes_t;

  // Writes and the new BTB entry
  typedef struct packed {
    writes_t          writes;
    logic [2:0]       slot;
    logic [1:0]       kind;
    logic [17:0]      offset;
  } decision_t;

  logic                  clear;
  logic                  tables_busy;

  // Port registers
  logic                  port_valid;
  logic                  ready_sampled;
  port_t                 port_request;
  logic                  arrived;
  request_t              arrived_request;

  // Skid buffer
  request_t              buffer [2];
  logic                  buffer_read;
  logic                  buffer_write;
  logic [1:0]            buffer_count;
  logic [1:0]            buffer_count_next;
  logic                  push;
  logic                  pop;
  logic                  bypass;

  // Stages
  logic                  decode_valid;
  request_t              decode_request;
  decision_t             decision;
  logic                  read_valid;
  decision_t             read_stage;
  logic                  merge_valid;
  logic                  merge_fresh;
  decision_t             merge_stage;
  logic [63:0]           merge_row;
  logic                  write_valid;
  writes_t               write_stage;
  logic [63:0]           write_row;
  logic                  write_base_reset;
  logic                  write_chosen;

  logic                  decode_free;
  logic                  read_go;
  logic                  read_free;
  logic                  merge_go;
  logic                  merge_free;
  logic                  write_go;
  logic                  write_free;

  // Retirements taken but not yet applied
  logic [1:0][3:0]       pending_count;
  logic [1:0][4:0]       latest_ftq;
  logic [1:0]            take_last;
  logic [1:0]            applied;

  // Last BTB row written
  logic                  last_valid;
  logic [1:0]            last_bank;
  logic [7:0]            last_row;
  logic [63:0]           last_data;

  // Decode terms
  port_t                 decode_port;
  prediction_meta_t      decode_meta;
  logic [1:0]            match;
  logic                  way;
  logic                  branch_hit;
  logic                  train;
  logic [3:0]            hit;
  logic [3:0][2:0]       counter;
  logic [3:0]            useful;
  logic [3:0]            provider;
  logic [3:0]            above;
  logic [2:0]            provider_counter;
  logic                  wrong;
  logic                  allocate;
  logic [3:0]            allocate_table;
  logic                  allocate_none;
  logic [3:0]            tag_write;
  logic [3:0][15:0]      tag_data;
  logic [3:0][15:0]      tag_mask;

  // Merge terms
  logic [63:0]           merge_source;
  logic [63:0]           merged;
  logic [1:0][31:0]      merged_way;
  logic [1:0]            own_way;
  logic                  chosen;
  logic [31:0]           new_entry;

  assign clear = rst_core || flush_pulse;
  assign tables_busy = walk_busy || mbist_busy;

  // Register the port
  always_ff @(posedge clk) begin
    if (clear) begin
      port_valid <= 1'b0;
      ready_sampled <= 1'b0;
    end else begin
      port_valid <= be_upd_valid;
      ready_sampled <= be_upd_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_request.stream <= be_upd_stream;
    port_request.ftq <= be_upd_ftq;
    port_request.slot <= be_upd_slot;
    port_request.branch <= be_upd_branch;
    port_request.kind <= be_upd_type;
    port_request.taken <= be_upd_taken;
    port_request.mispredict <= be_upd_mispredict;
    port_request.offset <= be_upd_target[19:2];
    port_request.last <= be_upd_last;
  end

  // Read the entry's prediction data as soon as the update arrives
  // A later redirect can free the entry and a lookup can then overwrite it, so the data is kept with the update.
  assign arrived = port_valid && ready_sampled;
  assign entry_ftq = port_request.ftq;

  assign arrived_request.port = port_request;
  assign arrived_request.block = entry_block[port_request.stream];
  assign arrived_request.meta = port_request.stream ? entry_meta_1 : entry_meta_0;

  // Skid buffer behind the port
  assign bypass = arrived && (buffer_count == 2'd0) && decode_free;
  assign push = arrived && !bypass;
  assign pop = (buffer_count != 2'd0) && decode_free;
  assign buffer_count_next = buffer_count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (clear) begin
      buffer_count <= 2'd0;
      buffer_read <= 1'b0;
      buffer_write <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      if (push) begin
        buffer_write <= !buffer_write;
      end
      if (pop) begin
        buffer_read <= !buffer_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      buffer[buffer_write] <= arrived_request;
    end
  end

  always @(posedge clk) begin
    if (!clear) begin
      assert (buffer_count_next <= 2'd2);
    end
  end

  // Ready leaves a flop, so it allows for the update that may arrive in the next cycle
  always_ff @(posedge clk) begin
    if (clear) begin
      be_upd_ready <= 1'b0;
    end else begin
      be_upd_ready <= !tables_busy && ((3'(buffer_count_next) + 3'(be_upd_ready)) <= 3'd1);
    end
  end

  // Decode stage
  always_ff @(posedge clk) begin
    if (clear) begin
      decode_valid <= 1'b0;
    end else if (decode_free) begin
      decode_valid <= pop || bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      decode_request <= buffer[buffer_read];
    end else if (bypass) begin
      decode_request <= arrived_request;
    end
  end

  // Find the way that hit with the branch's slot
  assign decode_port = decode_request.port;
  assign decode_meta = decode_request.meta;
  assign match[0] = decode_meta.btb_hit[0] && (decode_meta.btb_slot[0] == decode_port.slot);
  assign match[1] = decode_meta.btb_hit[1] && (decode_meta.btb_slot[1] == decode_port.slot);
  assign way = !match[0];
  assign branch_hit = match != 2'b00;
  assign train = decode_port.branch && (decode_port.kind == 2'd0) && branch_hit;

  // Take that way's entry of each tagged table
  for (genvar k = 0; k < 4; k++) begin : g_entry
    assign hit[k] = way ? decode_meta.hit[k][1] : decode_meta.hit[k][0];
    assign counter[k] = way ? decode_meta.counter[k][1] : decode_meta.counter[k][0];
    assign useful[k] = way ? decode_meta.useful[k][1] : decode_meta.useful[k][0];
  end

  // Find the provider and the tables above it
  assign above[3] = !hit[3];
  assign above[2] = above[3] && !hit[2];
  assign above[1] = above[2] && !hit[1];
  assign above[0] = above[1] && !hit[0];
  assign provider[3] = hit[3];
  assign provider[2] = hit[2] && above[3];
  assign provider[1] = hit[1] && above[2];
  assign provider[0] = hit[0] && above[1];

  always_comb begin
    if (hit[3]) begin
      provider_counter = counter[3];
    end else if (hit[2]) begin
      provider_counter = counter[2];
    end else if (hit[1]) begin
      provider_counter = counter[1];
    end else if (hit[0]) begin
      provider_counter = counter[0];
    end else begin
      provider_counter = way ? decode_meta.base_counter[1] : decode_meta.base_counter[0];
    end
  end

  assign wrong = provider_counter[2] != decode_port.taken;
  assign allocate = train && wrong && decode_port.mispredict;

  // Allocate in the lowest table above the provider whose useful bit is clear
  assign allocate_table[0] = above[0] && !useful[0];
  assign allocate_table[1] = above[1] && !useful[1] && !allocate_table[0];
  assign allocate_table[2] = above[2] && !useful[2] && (allocate_table[1:0] == 2'b00);
  assign allocate_table[3] = above[3] && !useful[3] && (allocate_table[2:0] == 3'b000);
  assign allocate_none = allocate_table == 4'd0;

  // Build each table's write from the entry's counters and useful bits
  for (genvar k = 0; k < 4; k++) begin : g_tag_write
    always_comb begin
      tag_write[k] = 1'b1;
      if (train && provider[k]) begin
        tag_data[k] = {12'd0, counter_step(counter[k], decode_port.taken), !wrong};
        tag_mask[k] = 16'h000f;
      end else if (train && wrong && hit[k]) begin
        tag_data[k] = {12'd0, counter_step(counter[k], decode_port.taken), 1'b0};
        tag_mask[k] = 16'h000e;
      end else if (allocate && allocate_table[k]) begin
        tag_data[k] = {decode_meta.tag[k], decode_port.taken ? 3'd4 : 3'd3, 1'b0};
        tag_mask[k] = 16'hffff;
      end else if (allocate && allocate_none && above[k]) begin
        tag_data[k] = 16'd0;
        tag_mask[k] = 16'h0001;
      end else begin
        tag_write[k] = 1'b0;
        tag_data[k] = 16'd0;
        tag_mask[k] = 16'd0;
      end
    end
  end

  always_comb begin
    decision.writes.stream = decode_port.stream;
    decision.writes.ftq = decode_port.ftq;
    decision.writes.last = decode_port.last;
    decision.writes.block = decode_request.block;
    decision.writes.way = way;
    decision.writes.btb = decode_port.branch && decode_port.taken && (!branch_hit || decode_port.mispredict);
    decision.writes.base = train && (provider == 4'd0);
    decision.writes.base_value = counter_step(provider_counter, decode_port.taken);
    decision.writes.tag_write = tag_write;
    decision.writes.tag_row = decode_meta.row;
    decision.writes.tag_data = tag_data;
    decision.writes.tag_mask = tag_mask;
    decision.slot = decode_port.slot;
    decision.kind = decode_port.kind;
    decision.offset = decode_port.offset;
  end

  // Pipeline control, in order from the write end
  // A stage that waits for a BTB grant is refilled one cycle after the grant. The stage enables then do not
  // depend on the arbiter, whose grant comes late and would have to reach several hundred flops.
  assign write_go = write_valid && !tables_busy && (!write_stage.btb || btb_write_grant);
  assign write_free = !write_valid || (!write_stage.btb && !tables_busy);
  assign merge_go = merge_valid && write_free;
  assign merge_free = !merge_valid || merge_go;
  assign read_go = read_valid && !tables_busy && (read_stage.writes.btb ? btb_read_grant : merge_free);
  assign read_free = !read_valid || (!read_stage.writes.btb && !tables_busy && merge_free);
  assign decode_free = !decode_valid || read_free;

  // Read stage: read the BTB row
  // The read waits until the merge stage is sure to move, so its data is taken in the next cycle.
  assign btb_read_request = read_valid && read_stage.writes.btb && !tables_busy && (!merge_valid || !write_valid);
  assign btb_read_bank = read_stage.writes.block[1:0];
  assign btb_read_row = read_stage.writes.block[9:2];

  always_ff @(posedge clk) begin
    if (clear) begin
      read_valid <= 1'b0;
    end else if (read_free) begin
      read_valid <= decode_valid;
    end else if (read_go) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_free && decode_valid) begin
      read_stage <= decision;
    end
  end

  // Merge stage: replay the rows written since the read
  // Only the row in the write stage and the last row written can be missing from the read data.
  assign merge_source = merge_fresh ? btb_read_data : merge_row;

  always_comb begin
    if (write_valid && write_stage.btb && (write_stage.block[9:0] == merge_stage.writes.block[9:0])) begin
      merged = write_row;
    end else if (last_valid && (last_bank == merge_stage.writes.block[1:0]) && (last_row == merge_stage.writes.block[9:2])) begin
      merged = last_data;
    end else begin
      merged = merge_source;
    end
  end

  // Choose the branch's own way, else the first invalid way, else way 1
  for (genvar w = 0; w < 2; w++) begin : g_merged_way
    assign merged_way[w] = merged[32 * w +: 32];
    assign own_way[w] = merged_way[w][31] && (merged_way[w][25:18] == merge_stage.writes.block[17:10]) && (merged_way[w][28:26] == merge_stage.slot);
  end

  assign chosen = !own_way[0] && (own_way[1] || merged_way[0][31]);

  assign new_entry = {1'b1, merge_stage.kind, merge_stage.slot, merge_stage.writes.block[17:10], merge_stage.offset};

  always_ff @(posedge clk) begin
    if (clear) begin
      merge_valid <= 1'b0;
      merge_fresh <= 1'b0;
    end else begin
      if (merge_free) begin
        merge_valid <= read_go;
      end
      merge_fresh <= read_go && read_stage.writes.btb;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_free) begin
      merge_stage <= read_stage;
    end
    merge_row <= merged;
  end

  // Write stage: issue every table write of the update in one cycle
  always_ff @(posedge clk) begin
    if (clear) begin
      write_valid <= 1'b0;
    end else if (write_free) begin
      write_valid <= merge_go;
    end else if (write_go) begin
      write_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_go) begin
      write_stage <= merge_stage.writes;
      write_row <= chosen ? {new_entry, merged_way[0]} : {merged_way[1], new_entry};
      write_base_reset <= merge_stage.writes.btb && !(own_way[0] || own_way[1]);
      write_chosen <= chosen;
    end
  end

  assign btb_write_request = write_valid && write_stage.btb && !tables_busy;
  assign btb_write_bank = write_stage.block[1:0];
  assign btb_write_row = write_stage.block[9:2];
  assign btb_write_data = write_row;

  // Keep the last row written for later updates of the same row
  // MBIST leaves every macro at zero, so the kept row is dropped then.
  always_ff @(posedge clk) begin
    if (clear || mbist_busy) begin
      last_valid <= 1'b0;
    end else if (write_go && write_stage.btb) begin
      last_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_go && write_stage.btb) begin
      last_bank <= write_stage.block[1:0];
      last_row <= write_stage.block[9:2];
      last_data <= write_row;
    end
  end

  // Base copies: the trained counter, then the reset of a newly allocated position to 4
  assign base_wen = write_go && (write_stage.base || write_base_reset);
  assign base_waddr = write_stage.block[9:3];
  assign base_wdata[63:48] = 16'd0;
  assign base_wmask[63:48] = 16'd0;

  for (genvar c = 0; c < 16; c++) begin : g_base_counter
    logic reset_here;
    logic train_here;

    assign reset_here = write_base_reset && ({write_stage.block[2:0], write_chosen} == 4'(c));
    assign train_here = write_stage.base && ({write_stage.block[2:0], write_stage.way} == 4'(c));
    assign base_wdata[3 * c +: 3] = reset_here ? 3'd4 : write_stage.base_value;
    assign base_wmask[3 * c +: 3] = {3{reset_here || train_here}};
  end

  // Tagged tables: one entry of the row, in bank B[0]
  for (genvar k = 0; k < 4; k++) begin : g_tag_table
    assign tag_wen[k][0] = write_go && write_stage.tag_write[k] && !write_stage.block[0];
    assign tag_wen[k][1] = write_go && write_stage.tag_write[k] && write_stage.block[0];
    assign tag_waddr[k] = write_stage.tag_row[k];

    for (genvar e = 0; e < 4; e++) begin : g_entry
      logic here;

      assign here = {write_stage.block[15], write_stage.way} == 2'(e);
      assign tag_wdata[k][16 * e +: 16] = write_stage.tag_data[k];
      assign tag_wmask[k][16 * e +: 16] = here ? write_stage.tag_mask[k] : 16'd0;
    end
  end

  // Retire once the update's writes have been issued
  always_ff @(posedge clk) begin
    if (clear) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= write_go && write_stage.last;
    end
  end

  always_ff @(posedge clk) begin
    retire_stream <= write_stage.stream;
    retire_ftq <= write_stage.ftq;
  end

  // Track retirements from the port to the queue
  // An update acts before a later redirect, so the entries it retires must not be removed by that redirect
  // while its table writes are still on the way.
  for (genvar s = 0; s < 2; s++) begin : g_pending
    assign take_last[s] = arrived && port_request.last && (port_request.stream == 1'(s));
    assign applied[s] = retire_valid && (retire_stream == 1'(s));
    assign pending_retire[s] = (pending_count[s] != 4'd0) || take_last[s];
    assign pending_ftq[s] = take_last[s] ? port_request.ftq : latest_ftq[s];

    always_ff @(posedge clk) begin
      if (clear) begin
        pending_count[s] <= 4'd0;
      end else begin
        pending_count[s] <= pending_count[s] + 4'(take_last[s]) - 4'(applied[s]);
      end
    end

    always_ff @(posedge clk) begin
      if (take_last[s]) begin
        latest_ftq[s] <= port_request.ftq;
      end
    end
  end

endmodule
