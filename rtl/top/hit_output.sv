// ============================================================================
// hit_output.sv  East output register and hit credit counter
// ============================================================================

module hit_output (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             scan_enable,

  input  logic             lane_valid,
  input  logic             lane_last,
  input  logic [3:0]       lane_count,
  input  logic [7:0][15:0] lane_id,
  input  logic [15:0]      lane_tag,

  output logic             hit_valid,
  output logic             hit_last,
  output logic [15:0]      hit_tag,
  output logic [3:0]       hit_count,
  output logic [7:0][15:0] hit_id,
  input  logic             hit_credit,

  output logic [5:0]       credits,
  output logic             credit_returned,
  output logic             credit_taken,
  output logic             credit_overflow,
  input  logic             clear_overflow
);

  logic valid_q;
  logic credit_full;
  logic credit_dropped;
  logic data_clk;

  // ---------------------------------------------------------------------------
  // Credit counter
  // ---------------------------------------------------------------------------

  // The port goes straight into a flop because the link budget leaves too
  // little time for the counter's adder.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
    end else begin
      credit_returned <= hit_credit;
    end
  end

  // A beat sent on the same edge takes its credit first, so a returned
  // credit is dropped only at 63 with no beat.
  assign credit_full    = credits == 6'd63;
  assign credit_dropped = credit_returned & ~lane_valid & credit_full;
  assign credit_taken   = credit_returned & ~credit_dropped;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credits         <= '0;
      credit_overflow <= 1'b0;
    end else begin
      credits         <= credits - 6'(lane_valid) + 6'(credit_taken);
      credit_overflow <= credit_dropped | (credit_overflow & ~clear_overflow);
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_q   <= 1'b0;
      hit_last  <= 1'b0;
      hit_count <= '0;
    end else begin
      valid_q   <= lane_valid;
      hit_last  <= lane_valid & lane_last;
      hit_count <= {4{lane_valid}} & lane_count;
    end
  end

  clock_gate u_data_gate (
    .clk         (core_clk),
    .enable      (lane_valid),
    .test_enable (scan_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    hit_tag <= lane_tag;
    hit_id  <= lane_id;
  end

  assign hit_valid = valid_q;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

`ifndef SYNTHESIS
  // The reset synchronizer's flops have no reset, so the check starts once
  // the reset has been seen
  bit reset_seen = 1'b0;

  always @(posedge core_clk)
    if (rst_n === 1'b0)
      reset_seen <= 1'b1;

  beat_holds_credit: assert property (@(posedge core_clk) disable iff (!reset_seen || rst_n !== 1'b1)
    lane_valid |-> (credits != 6'd0));
`endif

endmodule
