// =============================================================================
// power_dump.sv  Activity dump of the top's and one bank's nets
// =============================================================================

// Runs as a second top beside the testbench, which stays as it is. Only the
// nets declared in the top's own scope and in bank[0] are dumped: the cells
// below them are leaves, and each of their pins takes the activity of its net.
module power_dump;

  string path;

  initial begin
    if (!$value$plusargs("power_vcd=%s", path))
      path = "power.vcd";
    $dumpfile(path);
    $dumpvars(1, range_indexer_tb.dut);
    $dumpvars(1, range_indexer_tb.dut.\bank[0].u_bank );
  end

endmodule
