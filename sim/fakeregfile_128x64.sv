// fakeregfile_128x64 simulation model

module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);

  logic [63:0] memory [128];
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

  // Write the masked bits only
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read the row as it stood before a write in the same cycle
  // The read data holds until the next read.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (stuck) begin
        rdata_out <= memory[raddr_in];
        rdata_out[stuck_bit] <= stuck_value;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
