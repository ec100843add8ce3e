// ============================================================================
// fakeram7_128x64.v  Simulation model of the 128x64 SRAM macro
// ============================================================================

module fakeram7_128x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0]    rd_out;
  input      [6:0]     addr_in;
  input                we_in;
  input      [63:0]    wd_in;
  input                clk;
  input                ce_in;

  reg [63:0] memory [0:127];
  integer    row;

  wire known_address = (^addr_in !== 1'bx);
  wire read_cycle    = (ce_in === 1'b1) && (we_in === 1'b0) && known_address;
  wire write_cycle   = (ce_in === 1'b1) && (we_in === 1'b1) && known_address;
  wire unknown_write = (ce_in !== 1'b0) && (we_in !== 1'b0) && !write_cycle;

  // Read data lasts one cycle
  always @(posedge clk) begin
    if (read_cycle)
      rd_out <= memory[addr_in];
    else
      rd_out <= {64{1'bx}};
  end

  // Plain write, whole array lost on an unknown write
  always @(posedge clk) begin
    if (write_cycle)
      memory[addr_in] <= wd_in;
    else if (unknown_write)
      for (row = 0; row < 128; row = row + 1)
        memory[row] <= {64{1'bx}};
  end

endmodule
