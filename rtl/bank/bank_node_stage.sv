// ============================================================================
// bank_node_stage.sv  Level-2 pointer during the node read (edge 4)
// ============================================================================

module bank_node_stage (
  input  logic              clk,
  input  logic              scan_enable,
  input  logic              bank_reset_n,
  input  logic              front_hold,
  input  logic              stage3_valid,
  input  logic              stage3_present,
  input  logic [31:0]       stage3_key,
  input  logic [15:0]       stage3_level1_pointer,
  input  logic [5:0]        stage3_node,
  input  logic [63:0][15:0] level2_pointers,
  output logic              stage4_valid,
  output logic              stage4_present,
  output logic [31:0]       stage4_key,
  output logic [15:0]       stage4_level1_pointer,
  output logic [15:0]       stage4_level2_pointer,
  output logic [5:0]        stage4_node
);

  logic stage_clk;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage3_valid & ~front_hold),
    .test_enable (scan_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage4_present        <= stage3_present;
    stage4_key            <= stage3_key;
    stage4_level1_pointer <= stage3_level1_pointer;
    stage4_level2_pointer <= level2_pointers[stage3_node];
    stage4_node           <= stage3_node;
  end

  always_ff @(posedge clk) begin
    if (!bank_reset_n)
      stage4_valid <= 1'b0;
    else if (!front_hold)
      stage4_valid <= stage3_valid;
  end

endmodule
