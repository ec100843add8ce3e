// =============================================================================
// xcheck.sv  Four-state check of the top's control outputs
// =============================================================================

module range_indexer_xcheck;

  timeunit 1ns;
  timeprecision 1ps;

  import indexer_tb_pkg::*;

  localparam int     RESET_EDGES     = 4;
  localparam longint WATCHDOG_CYCLES = 22_500;

  wire          core_clk;
  logic         mgmt_clk      = 1'b0;
  logic         core_rst_n    = 1'b0;
  logic         mgmt_rst_n    = 1'b0;
  logic         ev_valid      = 1'b0;
  wire          ev_ready;
  logic [15:0]  ev_tag        = '0;
  logic [7:0]   ev_attr_valid = '0;
  logic [255:0] ev_attr       = '0;
  wire          hit_valid;
  wire          hit_last;
  wire  [15:0]  hit_tag;
  wire  [3:0]   hit_count;
  wire  [127:0] hit_id;
  logic         hit_credit    = 1'b0;
  logic         reg_req       = 1'b0;
  logic         reg_write     = 1'b0;
  logic [15:0]  reg_addr      = '0;
  logic [31:0]  reg_wdata     = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         scan_enable   = 1'b0;
  logic         scan_mode     = 1'b0;
  logic [34:0]  scan_in       = '0;
  wire  [34:0]  scan_out;

  range_indexer dut (.*);

  indexer_tb_clock core_clock (.clk(core_clk));

  always #2.5 mgmt_clk = ~mgmt_clk;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  int  core_edges = 0;
  int  mgmt_edges = 0;
  int  unknowns   = 0;
  int  beats      = 0;

  function automatic void unknown(string name);
    unknowns++;
    if (unknowns <= 5)
      $error("BENCH FAIL %s is unknown at %0.3f ns", name, $realtime);
  endfunction

  // Both resets are asserted from time zero, so the checks start once each
  // has seen a few edges of its clock.
  always @(posedge core_clk) begin
    core_edges++;
    if (core_edges > RESET_EDGES) begin
      if ($isunknown(ev_ready))
        unknown("ev_ready");
      if ($isunknown(hit_valid))
        unknown("hit_valid");
      if ($isunknown(hit_last))
        unknown("hit_last");
      if ($isunknown(hit_count))
        unknown("hit_count");
    end
    if (hit_valid === 1'b1)
      beats++;
  end

  always @(posedge mgmt_clk) begin
    mgmt_edges++;
    if (mgmt_edges > RESET_EDGES && $isunknown(reg_ack))
      unknown("reg_ack");
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  task automatic register_write(logic [15:0] address, logic [31:0] data);
    @(posedge mgmt_clk);
    reg_req   <= 1'b1;
    reg_write <= 1'b1;
    reg_addr  <= address;
    reg_wdata <= data;
    do @(posedge mgmt_clk); while (reg_ack !== 1'b1);
    reg_req <= 1'b0;
    do @(posedge mgmt_clk); while (reg_ack !== 1'b0);
  endtask

  initial begin
    repeat (RESET_EDGES + 2) @(posedge mgmt_clk);
    #0.3;
    mgmt_rst_n = 1'b1;
    @(posedge core_clk);
    #0.05;
    core_rst_n = 1'b1;

    // Credits for the whole run, then lookups enabled after initialization
    repeat (40) begin
      @(posedge core_clk);
      hit_credit <= 1'b1;
    end
    @(posedge core_clk);
    hit_credit <= 1'b0;
    register_write(16'h800F, 32'h0000_0300);
    register_write(16'h8800, 32'h0002_0001);
    register_write(16'h8801, 32'h0004_0003);
    register_write(16'h0001, 32'h0000_0001);

    for (int i = 0; i < 24; i++) begin
      @(posedge core_clk);
      ev_valid      <= 1'b1;
      ev_tag        <= 16'(i);
      ev_attr_valid <= 8'(8'hFF >> (i % 8));
      ev_attr       <= {8{32'(i * 32'h0101_0101)}};
      while (ev_ready !== 1'b1)
        @(posedge core_clk);
    end
    @(posedge core_clk);
    ev_valid <= 1'b0;
    repeat (60) @(posedge core_clk);

    $display("note: %0d beats in %0d core cycles", beats, core_edges);
    if (beats < 24)
      $error("BENCH FAIL %0d beats for 24 events", beats);
    else if (unknowns == 0)
      $display("BENCH PASS");
    $finish;
  end

  // The limit is counted in core cycles, but kept in time so that it also
  // ends a run whose clock has stopped.
  initial begin
    real period;
    period = run_period_ns();
    forever begin
      #1000;
      if ($realtime > WATCHDOG_CYCLES * period) begin
        $error("BENCH FAIL watchdog expired");
        $finish;
      end
    end
  end

endmodule
