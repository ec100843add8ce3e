// ============================================================================
// bank_level2_stage.sv  Second-level node read and compare (edge 3)
// ============================================================================

module bank_level2_stage (
  input  logic                  clk,
  input  logic                  scan_enable,
  input  logic                  bank_reset_n,
  input  logic                  front_hold,
  input  logic                  stage2_valid,
  input  logic                  stage2_present,
  input  logic [31:0]           stage2_key,
  input  logic [2:0]            stage2_root_slot,
  input  logic [7:0][15:0]      root_pointers,
  input  logic [7:0][6:0][31:0] level2_boundaries,
  output logic                  stage3_valid,
  output logic                  stage3_present,
  output logic [31:0]           stage3_key,
  output logic [15:0]           stage3_level1_pointer,
  output logic [5:0]            stage3_node
);

  logic [6:0][31:0] node_boundaries;
  logic [2:0]       level2_slot;
  logic             stage_clk;

  // Node read and compare
  // This is the longest path of the bank. The level-2 pointer is selected one
  // stage later to keep it off this path, and the root pointer is selected
  // here, beside it, for the same reason at the root.
  assign node_boundaries = level2_boundaries[stage2_root_slot];

  bank_boundary_compare u_compare (
    .key        (stage2_key),
    .boundaries (node_boundaries),
    .slot       (level2_slot)
  );

  // Stage registers
  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage2_valid & ~front_hold),
    .test_enable (scan_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage3_present        <= stage2_present;
    stage3_key            <= stage2_key;
    stage3_level1_pointer <= root_pointers[stage2_root_slot];
    stage3_node           <= {stage2_root_slot, level2_slot};
  end

  always_ff @(posedge clk) begin
    if (!bank_reset_n)
      stage3_valid <= 1'b0;
    else if (!front_hold)
      stage3_valid <= stage2_valid;
  end

endmodule
