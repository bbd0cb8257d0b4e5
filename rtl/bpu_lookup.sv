// Lookup pipeline of one stream

module bpu_lookup
  import bpu_pkg::*;
#(
  parameter int FTQ_DEPTH = bpu_pkg::FTQ_DEPTH_DEFAULT
) (
  input  logic                  clk,
  input  logic                  rst_core,
  input  logic                  flush_pulse,
  input  logic                  walk_busy,
  input  logic                  mbist_busy,
  input  logic                  cancel,
  input  logic                  enable,

  // Segment being predicted
  input  logic [3:0][6:0]       segment_index_fold,
  input  logic [3:0][11:0]      segment_tag_fold,
  input  logic [3:0][6:0]       shifted_index_fold,
  input  logic [3:0][11:0]      shifted_tag_fold,

  // Segment start
  input  logic                  load_valid,
  input  logic                  load_speculative,
  input  logic [47:2]           load_pc,
  input  logic [3:0][6:0]       load_rows,
  input  logic                  other_keep,

  // Queue occupancy
  input  logic [5:0]            queue_count,

  // Bank request
  output logic                  request,
  output logic [9:0]            request_block,
  output logic [3:0][6:0]       request_rows,
  input  logic                  grant,

  // Macro rows from the crossbar
  input  logic [63:0]           btb_row,
  input  logic [3:0][63:0]      tag_rows,
  // Bits 63:48 of a base row are unused and stay zero.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]           base_row,
  // verilator lint_on UNUSEDSIGNAL

  // Handoff to the other stream
  output logic                  early_handoff,
  output logic [1:0]            early_footprint,
  output logic [47:2]           early_target,
  output logic [3:0][6:0]       early_rows,
  output logic [3:0][6:0]       early_index_fold,
  output logic [3:0][11:0]      early_tag_fold,
  output logic                  late_handoff,
  output logic [1:0]            late_footprint,
  output logic [47:2]           late_target,
  output logic                  keep_handoff,

  // Queue write
  output logic                  write_valid,
  output logic [47:2]           write_pc,
  output logic [2:0]            write_end,
  output logic                  write_taken,
  output prediction_meta_t      write_meta
);

  logic                  clear;
  logic                  tables_busy;

  // L0 state
  logic                  l0_valid;
  logic                  l0_speculative;
  logic [47:2]           l0_pc;
  logic [3:0][6:0]       l0_rows;
  logic [42:0]           next_block;
  logic [3:0][6:0]       next_rows;
  logic [1:0]            inflight;
  logic                  room;
  logic                  issue;
  logic                  speculation_dropped;
  logic                  advance;

  // L1 state
  logic                  l1_valid;
  logic                  l1_enable;
  logic [47:2]           l1_pc;
  logic [3:0][6:0]       l1_rows;
  logic [3:0][11:0]      l1_tags;
  logic [1:0][31:0]      btb_way;
  logic [1:0]            btb_hit;
  logic                  second_first;
  logic [1:0][1:0]       way_footprint;
  logic [1:0][3:0][6:0]  way_index_fold;
  logic [1:0][3:0][11:0] way_tag_fold;
  logic [1:0][3:0][6:0]  way_rows;
  logic [17:0]           early_offset;
  logic [3:0][31:0]      tag_half;
  logic [3:0][1:0]       direction_hit;
  logic [3:0][1:0][2:0]  direction_counter;
  logic [3:0][1:0]       direction_useful;
  logic [15:0][2:0]      base_counters;
  logic [1:0][2:0]       base_counter;

  // L2 state
  logic                  l2_valid;
  logic [47:2]           l2_pc;
  logic                  l2_second_first;
  logic [1:0][1:0]       l2_type;
  logic [1:0][17:0]      l2_offset;
  prediction_meta_t      l2_meta;
  logic [1:0][2:0]       provider_counter;
  logic [1:0]            way_taken;
  logic                  first_taken;
  logic                  second_taken;
  logic                  own_taken;
  logic [2:0]            first_slot;
  logic [2:0]            second_slot;
  logic [2:0]            block_end;

  // L3 state
  logic                  l3_valid;
  logic [47:2]           l3_pc;
  logic [2:0]            l3_end;
  logic                  l3_taken;
  prediction_meta_t      l3_meta;

  assign clear = rst_core || flush_pulse;
  assign tables_busy = walk_busy || mbist_busy;

  // Reserve a queue entry for every lookup in flight
  assign inflight = 2'(l1_valid) + 2'(l2_valid) + 2'(l3_valid);
  assign room = (7'(queue_count) + 7'(inflight)) < 7'(FTQ_DEPTH);

  assign request = l0_valid && room && !tables_busy;
  assign request_block = l0_pc[14:5];
  assign request_rows = l0_rows;
  assign issue = request && grant;

  // Precompute the rows of the next sequential block
  assign next_block = l0_pc[47:5] + 43'd1;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      next_rows[k] = row_hash(next_block[14:1], segment_index_fold[k]);
    end
  end

  // Drop an early handoff that the other stream's L2 did not keep
  assign speculation_dropped = l0_speculative && !other_keep;
  assign advance = issue && !own_taken && !speculation_dropped && !cancel;

  always_ff @(posedge clk) begin
    if (clear || cancel) begin
      l0_valid <= 1'b0;
      l0_speculative <= 1'b0;
    end else if (load_valid) begin
      l0_valid <= 1'b1;
      l0_speculative <= load_speculative;
    end else begin
      if (own_taken || speculation_dropped) begin
        l0_valid <= 1'b0;
      end
      l0_speculative <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      l0_pc <= load_pc;
      l0_rows <= load_rows;
    end else if (issue) begin
      l0_pc <= {next_block, 3'b000};
      l0_rows <= next_rows;
    end
  end

  // L1: register the lookup with its tags
  always_ff @(posedge clk) begin
    if (clear) begin
      l1_valid <= 1'b0;
    end else begin
      l1_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      l1_pc <= l0_pc;
      l1_rows <= l0_rows;
      l1_enable <= enable;
      for (int k = 0; k < 4; k++) begin
        l1_tags[k] <= tag_hash(l0_pc[29:6], segment_tag_fold[k]);
      end
    end
  end

  // Compare both BTB ways against the block
  // With ENABLE low no hit is used, and the entry records none for training either.
  for (genvar w = 0; w < 2; w++) begin : g_btb_way
    assign btb_way[w] = btb_row[32 * w +: 32];
    assign btb_hit[w] = l1_enable && btb_way[w][31] && (btb_way[w][25:18] == l1_pc[22:15]) && (btb_way[w][28:26] >= l1_pc[4:2]);
    assign way_footprint[w] = btb_way[w][27:26] ^ l1_pc[6:5];

    for (genvar k = 0; k < 4; k++) begin : g_fold
      assign way_index_fold[w][k] = shifted_index_fold[k] ^ {5'd0, way_footprint[w]};
      assign way_tag_fold[w][k] = shifted_tag_fold[k] ^ {9'd0, way_footprint[w][1], ^way_footprint[w], way_footprint[w][0]};
      assign way_rows[w][k] = row_hash(btb_way[w][17:4], way_index_fold[w][k]);
    end
  end

  // Pick the first hit in slot order, way 0 first on a tie
  assign second_first = btb_hit[1] && (!btb_hit[0] || (btb_way[1][28:26] < btb_way[0][28:26]));
  assign early_offset = second_first ? btb_way[1][17:0] : btb_way[0][17:0];

  // Hand the first hit's target to the other stream before its direction is known
  // The target's folds and rows are formed for both ways beside the tag compare, so that only the way select
  // is left on the handoff path after the compare.
  assign early_handoff = l1_valid && (btb_hit != 2'b00) && !own_taken && !cancel;
  assign early_target = {l1_pc[47:20], early_offset};
  assign early_footprint = second_first ? way_footprint[1] : way_footprint[0];
  assign early_rows = second_first ? way_rows[1] : way_rows[0];
  assign early_index_fold = second_first ? way_index_fold[1] : way_index_fold[0];
  assign early_tag_fold = second_first ? way_tag_fold[1] : way_tag_fold[0];

  // Compare the tagged entries of both ways
  for (genvar k = 0; k < 4; k++) begin : g_tagged
    assign tag_half[k] = l1_pc[20] ? tag_rows[k][63:32] : tag_rows[k][31:0];
    for (genvar w = 0; w < 2; w++) begin : g_way
      assign direction_hit[k][w] = (tag_half[k][16 * w + 4 +: 12] == l1_tags[k]) && (tag_half[k][16 * w + 4 +: 12] != 12'd0);
      assign direction_counter[k][w] = tag_half[k][16 * w + 1 +: 3];
      assign direction_useful[k][w] = tag_half[k][16 * w];
    end
  end

  // Select the base counters of the block's two positions
  for (genvar c = 0; c < 16; c++) begin : g_base
    assign base_counters[c] = base_row[3 * c +: 3];
  end

  assign base_counter[0] = base_counters[{l1_pc[7:5], 1'b0}];
  assign base_counter[1] = base_counters[{l1_pc[7:5], 1'b1}];

  // L2: register hits and direction fields
  always_ff @(posedge clk) begin
    if (clear) begin
      l2_valid <= 1'b0;
    end else begin
      l2_valid <= l1_valid && !own_taken && !cancel;
    end
  end

  always_ff @(posedge clk) begin
    if (l1_valid) begin
      l2_pc <= l1_pc;
      l2_second_first <= second_first;
      l2_type <= {btb_way[1][30:29], btb_way[0][30:29]};
      l2_offset <= {btb_way[1][17:0], btb_way[0][17:0]};
      l2_meta.btb_slot <= {btb_way[1][28:26], btb_way[0][28:26]};
      l2_meta.base_counter <= base_counter;
      l2_meta.btb_hit <= btb_hit;
      l2_meta.row <= l1_rows;
      l2_meta.tag <= l1_tags;
      l2_meta.hit <= direction_hit;
      l2_meta.counter <= direction_counter;
      l2_meta.useful <= direction_useful;
    end
  end

  // Take the counter of the longest matching table, else the base counter
  for (genvar w = 0; w < 2; w++) begin : g_provider
    always_comb begin
      if (l2_meta.hit[3][w]) begin
        provider_counter[w] = l2_meta.counter[3][w];
      end else if (l2_meta.hit[2][w]) begin
        provider_counter[w] = l2_meta.counter[2][w];
      end else if (l2_meta.hit[1][w]) begin
        provider_counter[w] = l2_meta.counter[1][w];
      end else if (l2_meta.hit[0][w]) begin
        provider_counter[w] = l2_meta.counter[0][w];
      end else begin
        provider_counter[w] = l2_meta.base_counter[w];
      end
    end

    assign way_taken[w] = l2_meta.btb_hit[w] && ((l2_type[w] != 2'd0) || provider_counter[w][2]);
  end

  // Decide the block in slot order
  assign first_taken = l2_second_first ? way_taken[1] : way_taken[0];
  assign second_taken = l2_second_first ? way_taken[0] : way_taken[1];
  assign first_slot = l2_second_first ? l2_meta.btb_slot[1] : l2_meta.btb_slot[0];
  assign second_slot = l2_second_first ? l2_meta.btb_slot[0] : l2_meta.btb_slot[1];
  assign own_taken = l2_valid && (first_taken || second_taken);
  assign block_end = first_taken ? first_slot : (second_taken ? second_slot : 3'd7);

  // Keep the early handoff, or hand over a later taken branch of the block
  assign keep_handoff = l2_valid && first_taken;
  assign late_handoff = l2_valid && !first_taken && second_taken && !cancel;
  assign late_target = {l2_pc[47:20], l2_second_first ? l2_offset[0] : l2_offset[1]};
  assign late_footprint = second_slot[1:0] ^ l2_pc[6:5];

  // L3: write the queue
  always_ff @(posedge clk) begin
    if (clear) begin
      l3_valid <= 1'b0;
    end else begin
      l3_valid <= l2_valid && !cancel;
    end
  end

  always_ff @(posedge clk) begin
    if (l2_valid) begin
      l3_pc <= l2_pc;
      l3_end <= block_end;
      l3_taken <= own_taken;
      l3_meta <= l2_meta;
    end
  end

  // A stream starts a segment only when its older lookups have left L2
  // The queue write in L3 reads the segment's age and history, which the start replaces.
  always @(posedge clk) begin
    if (!clear && load_valid) begin
      assert (!l1_valid && !l2_valid);
    end
  end

  assign write_valid = l3_valid && !cancel;
  assign write_pc = l3_pc;
  assign write_end = l3_end;
  assign write_taken = l3_taken;
  assign write_meta = l3_meta;

endmodule
