// ============================================================================
// reg_mgmt.sv  Register port, management clock side
// ============================================================================

module reg_mgmt (
  input  logic        mgmt_clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        hold_write,
  output logic [15:0] hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        core_done,
  input  logic [31:0] core_rdata
);

  logic req_q;
  logic ack_q;
  logic done_seen;
  logic pass;
  logic capture;
  logic hold_clk;
  logic rdata_clk;

  sync_bit u_done_sync (
    .clk      (mgmt_clk),
    .data_in  (core_done),
    .data_out (done_seen)
  );

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  // A request goes on only once the done of the one before has fallen,
  // so that a done left over from an access begun before a management
  // reset can never answer it.
  assign pass    = req_q & ~request & ~ack_q & ~done_seen;
  assign capture = request & done_seen;

  always_ff @(posedge mgmt_clk) begin
    if (!rst_n) begin
      req_q   <= 1'b0;
      request <= 1'b0;
      ack_q   <= 1'b0;
    end else begin
      req_q <= reg_req;
      if (pass)
        request <= 1'b1;
      else if (capture)
        request <= 1'b0;
      if (capture)
        ack_q <= 1'b1;
      else if (!req_q)
        ack_q <= 1'b0;
    end
  end

  assign reg_ack = ack_q;

  // ---------------------------------------------------------------------------
  // Held request and read data
  // ---------------------------------------------------------------------------

  clock_gate u_hold_gate (
    .clk         (mgmt_clk),
    .enable      (pass),
    .test_enable (scan_enable),
    .gated_clk   (hold_clk)
  );

  // Stable while the request is up, for the core side to capture
  always_ff @(posedge hold_clk) begin
    hold_write <= reg_write;
    hold_addr  <= reg_addr;
    hold_wdata <= reg_wdata;
  end

  clock_gate u_rdata_gate (
    .clk         (mgmt_clk),
    .enable      (capture),
    .test_enable (scan_enable),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= core_rdata;
  end

endmodule
