// ============================================================================
// bank_output_register.sv  Credited entry output register (edge 10)
// ============================================================================

module bank_output_register (
  input  logic        clk,
  input  logic        scan_enable,
  input  logic        bank_reset_n,
  input  logic        fifo_not_empty,
  input  logic [67:0] head_entry,
  output logic        fifo_read,
  output logic        entry_valid,
  output logic        entry_last,
  output logic [2:0]  entry_count,
  output logic [63:0] entry_id,
  input  logic        entry_credit
);

  localparam logic [2:0] MERGE_BUFFER_ENTRIES = 3'd6;

  logic       entry_credit_q;
  logic       credit_returned;
  logic [2:0] credit_count;
  logic       output_clk;

  // Credit pin register
  always_ff @(posedge clk) begin
    entry_credit_q <= entry_credit;
  end

  // Credit count
  // A credit is usable in the cycle after its pin register takes it, which
  // closes the merge buffer loop in five edges.
  assign credit_returned = entry_credit_q & bank_reset_n;
  assign fifo_read       = fifo_not_empty & ((credit_count != 3'd0) | credit_returned) & bank_reset_n;

  always_ff @(posedge clk) begin
    if (!bank_reset_n)
      credit_count <= MERGE_BUFFER_ENTRIES;
    else
      credit_count <= credit_count + {2'd0, credit_returned} - {2'd0, fifo_read};
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!bank_reset_n)
      entry_valid <= 1'b0;
    else
      entry_valid <= fifo_read;
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (fifo_read | ~bank_reset_n),
    .test_enable (scan_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!bank_reset_n) begin
      entry_last  <= 1'b0;
      entry_count <= 3'd0;
    end
    else begin
      entry_last  <= head_entry[67];
      entry_count <= head_entry[66:64];
    end
    entry_id <= head_entry[63:0];
  end

endmodule
