// ============================================================================
// reset_sync.sv  Reset synchronizer with scan bypass
// ============================================================================

module reset_sync (
  input  logic  clk,
  input  logic  rst_in_n,
  input  logic  scan_mode,
  output logic  rst_out_n
);

  logic first;
  logic second;

  // Assertion goes through both flops as well as release, so the domain
  // enters reset at a clock edge and its outputs never fall between edges
  always_ff @(posedge clk) begin
    first  <= rst_in_n;
    second <= first;
  end

  // Test mode drives the reset straight from the pin
  assign rst_out_n = scan_mode ? rst_in_n : second;

endmodule
