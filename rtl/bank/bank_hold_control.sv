// ============================================================================
// bank_hold_control.sv  Front and full hold registers
// ============================================================================

module bank_hold_control (
  input  logic  clk,
  input  logic  bank_reset_n,
  input  logic  full_hold_request,
  input  logic  more_words_next,
  output logic  front_hold,
  output logic  full_hold
);

  // Every source of the full hold also sets the front hold.
  always_ff @(posedge clk) begin
    if (!bank_reset_n) begin
      front_hold <= 1'b0;
      full_hold  <= 1'b0;
    end
    else begin
      front_hold <= full_hold_request | more_words_next;
      full_hold  <= full_hold_request;
    end
  end

endmodule
