// ============================================================================
// bank_root_stage.sv  Root compare (edge 2)
// ============================================================================

module bank_root_stage (
  input  logic             clk,
  input  logic             scan_enable,
  input  logic             bank_reset_n,
  input  logic             front_hold,
  input  logic             head_valid,
  input  logic             head_present,
  input  logic [31:0]      head_key,
  input  logic             head_taken,
  input  logic [6:0][31:0] root_boundaries,
  output logic             stage2_valid,
  output logic             stage2_present,
  output logic [31:0]      stage2_key,
  output logic [2:0]       stage2_root_slot
);

  logic [31:0] key;
  logic [2:0]  root_slot;
  logic        stage_clk;

  // An absent attribute descends with key zero, so its value never reaches an
  // SRAM address. Its lists are emptied at the lane select.
  assign key = head_present ? head_key : 32'd0;

  bank_boundary_compare u_compare (
    .key        (key),
    .boundaries (root_boundaries),
    .slot       (root_slot)
  );

  // Stage registers
  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (head_taken),
    .test_enable (scan_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage2_present        <= head_present;
    stage2_key            <= key;
    stage2_root_slot      <= root_slot;
  end

  always_ff @(posedge clk) begin
    if (!bank_reset_n)
      stage2_valid <= 1'b0;
    else if (!front_hold)
      stage2_valid <= head_valid;
  end

endmodule
