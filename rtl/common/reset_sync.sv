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

  // These are the only flops with an asynchronous reset. They stay out of
  // the scan chains, since the kit has no scan flop of that kind.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= 1'b1;
      second <= first;
    end
  end

  // Test mode drives the reset straight from the pin
  assign rst_out_n = scan_mode ? rst_in_n : second;

endmodule
