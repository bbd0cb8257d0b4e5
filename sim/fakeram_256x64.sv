// fakeram_256x64 simulation model

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];
  logic        stuck;
  int          stuck_bit;
  logic        stuck_value;
  string       path;
  string       stuck_macro;
  int          value;

  function automatic bit path_contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Arm fault injection from the plusargs
  initial begin
    path = $sformatf("%m");
    stuck = 1'b0;
    stuck_bit = 0;
    stuck_value = 1'b0;
    if ($value$plusargs("stuck_macro=%s", stuck_macro) && path_contains(path, stuck_macro)) begin
      if (!$value$plusargs("stuck_bit=%d", stuck_bit)) begin
        stuck_bit = 0;
      end
      if (!$value$plusargs("stuck_value=%d", value)) begin
        value = 0;
      end
      stuck = 1'b1;
      stuck_value = (value != 0);
      $display("%s: read bit %0d stuck at %0d", path, stuck_bit, stuck_value);
    end
  end

  // Return the old data when a row is read and written in one cycle
  // The read data holds until the next read.
  always @(posedge clk) begin
    if (ce_in) begin
      if (stuck) begin
        rd_out <= memory[addr_in];
        rd_out[stuck_bit] <= stuck_value;
      end else begin
        rd_out <= memory[addr_in];
      end
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
