// ============================================================================
// sync_bit.sv  Two-flop synchronizer for one level
// ============================================================================

module sync_bit (
  input  logic  clk,
  input  logic  data_in,
  output logic  data_out
);

  logic first;
  logic second;

  always_ff @(posedge clk) begin
    first  <= data_in;
    second <= first;
  end

  assign data_out = second;

endmodule
