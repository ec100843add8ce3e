// ============================================================================
// lookup_bank.v  Netlist of one port, without supply pins
// ============================================================================

module lookup_bank (core_clk);
 input core_clk;
endmodule
