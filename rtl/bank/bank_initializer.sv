// ============================================================================
// bank_initializer.sv  Table clearing after the core reset
// ============================================================================

module bank_initializer (
  input  logic       clk,
  input  logic       bank_reset_n,
  output logic       initializing,
  output logic [7:0] init_row,
  output logic       bus_init
);

  logic last_row;

  assign last_row = (init_row == 8'hFF);

  // The flag is set through the reset itself, so the top never sees a ready
  // bank before the clearing has started. The pin has a copy of its own,
  // because the flag drives every table word's clock gate.
  always_ff @(posedge clk) begin
    if (!bank_reset_n) begin
      initializing <= 1'b1;
      bus_init     <= 1'b1;
      init_row     <= 8'd0;
    end
    else if (initializing) begin
      initializing <= ~last_row;
      bus_init     <= ~last_row;
      init_row     <= init_row + 8'd1;
    end
  end

endmodule
