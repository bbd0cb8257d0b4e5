// Predictor types and hashes

package bpu_pkg;

  parameter int FTQ_DEPTH_DEFAULT = 12;

  // Prediction data kept in a queue entry for training
  typedef struct packed {
    logic [1:0]           btb_hit;
    logic [1:0][2:0]      btb_slot;
    logic [3:0][6:0]      row;
    logic [3:0][11:0]     tag;
    logic [3:0][1:0]      hit;
    logic [3:0][1:0][2:0] counter;
    logic [3:0][1:0]      useful;
    logic [1:0][2:0]      base_counter;
  } prediction_meta_t;

  // Queue entry fields written once, at the tail
  typedef struct packed {
    logic [47:2]      pc;
    logic [6:0]       age;
    logic [127:0]     history;
    prediction_meta_t meta;
  } entry_payload_t;

  // Age x is younger than age y when (x - y) mod 128 lies in 1..63
  function automatic logic younger(input logic [6:0] age, input logic [6:0] reference);
    logic [6:0] difference;
    difference = age - reference;
    return !difference[6] && (difference != 7'd0);
  endfunction

  // Table T(n+1) folds the newest 16 << n history bits
  function automatic int history_bits(input int table_number);
    return 16 << table_number;
  endfunction

  function automatic logic [6:0] index_fold(input logic [127:0] history, input int bits);
    logic [6:0] folded;
    folded = '0;
    for (int i = 0; i < 128; i++) begin
      if (i < bits) begin
        folded[i % 7] = folded[i % 7] ^ history[i];
      end
    end
    return folded;
  endfunction

  function automatic logic [11:0] tag_fold(input logic [127:0] history, input int bits);
    logic [11:0] fold12;
    logic [10:0] fold11;
    fold12 = '0;
    fold11 = '0;
    for (int i = 0; i < 128; i++) begin
      if (i < bits) begin
        fold12[i % 12] = fold12[i % 12] ^ history[i];
        fold11[i % 11] = fold11[i % 11] ^ history[i];
      end
    end
    return fold12 ^ {fold11, 1'b0};
  endfunction

  // Row and tag of a tagged table from the block address B = pc[47:5]
  function automatic logic [6:0] row_hash(input logic [14:1] block, input logic [6:0] folded);
    return block[7:1] ^ block[14:8] ^ folded;
  endfunction

  function automatic logic [11:0] tag_hash(input logic [24:1] block, input logic [11:0] folded);
    return block[12:1] ^ block[24:13] ^ folded;
  endfunction

  // Move a 3-bit counter one step towards the outcome, saturating at 0 and 7
  function automatic logic [2:0] counter_step(input logic [2:0] value, input logic taken);
    if (taken && (value != 3'd7)) begin
      return value + 3'd1;
    end
    if (!taken && (value != 3'd0)) begin
      return value - 3'd1;
    end
    return value;
  endfunction

  // Queue index arithmetic for a depth that need not be a power of two
  function automatic logic [4:0] index_next(input logic [4:0] index, input logic [4:0] depth);
    if (index == depth - 5'd1) begin
      return 5'd0;
    end
    return index + 5'd1;
  endfunction

  function automatic logic [4:0] index_distance(input logic [4:0] from, input logic [4:0] to, input logic [4:0] depth);
    if (to >= from) begin
      return to - from;
    end
    return to + depth - from;
  endfunction

  // Index bits that address a queue of the given depth
  function automatic int index_bits(input int depth);
    return (depth > 16) ? 5 : 4;
  endfunction

endpackage
