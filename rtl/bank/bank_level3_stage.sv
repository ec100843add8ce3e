// ============================================================================
// bank_level3_stage.sv  Third-level compare on the node word (edge 5)
// ============================================================================

module bank_level3_stage (
  input  logic         clk,
  input  logic         scan_enable,
  input  logic         bank_reset_n,
  input  logic         front_hold,
  input  logic         stage4_valid,
  input  logic         stage4_present,
  input  logic [31:0]  stage4_key,
  input  logic [15:0]  stage4_level1_pointer,
  input  logic [15:0]  stage4_level2_pointer,
  input  logic [5:0]   stage4_node,
  input  logic [223:0] node_read_data,
  input  logic         node_data_fresh,
  output logic         stage5_valid,
  output logic         stage5_present,
  output logic [15:0]  stage5_level1_pointer,
  output logic [15:0]  stage5_level2_pointer,
  output logic [6:0]   stage5_pointer_row,
  output logic [1:0]   stage5_lane
);

  logic [2:0] read_slot;
  logic [2:0] node_slot_hold;
  logic [2:0] level3_slot;
  logic       hold_clk;
  logic       stage_clk;

  // Compare on the SRAM word
  // The read data arrives about 240 ps into the cycle. Word 7 of the row is
  // not a boundary.
  bank_boundary_compare u_compare (
    .key        (stage4_key),
    .boundaries (node_read_data),
    .slot       (read_slot)
  );

  // Node hold register
  // The read data is unknown after the first held cycle, so the slot derived
  // from it is kept here until the stage moves on.
  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (front_hold & node_data_fresh),
    .test_enable (scan_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    node_slot_hold <= read_slot;
  end

  assign level3_slot = node_data_fresh ? read_slot : node_slot_hold;

  // Stage registers
  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage4_valid & ~front_hold),
    .test_enable (scan_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage5_present        <= stage4_present;
    stage5_level1_pointer <= stage4_level1_pointer;
    stage5_level2_pointer <= stage4_level2_pointer;
    stage5_pointer_row    <= {stage4_node, level3_slot[2]};
    stage5_lane           <= level3_slot[1:0];
  end

  always_ff @(posedge clk) begin
    if (!bank_reset_n)
      stage5_valid <= 1'b0;
    else if (!front_hold)
      stage5_valid <= stage4_valid;
  end

endmodule
