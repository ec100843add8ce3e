// ============================================================================
// bank_pointer_stage.sv  Pointer SRAM read stage (edge 6)
// ============================================================================

module bank_pointer_stage (
  input  logic        clk,
  input  logic        scan_enable,
  input  logic        bank_reset_n,
  input  logic        front_hold,
  input  logic        stage5_valid,
  input  logic        stage5_present,
  input  logic [15:0] stage5_level1_pointer,
  input  logic [15:0] stage5_level2_pointer,
  input  logic [1:0]  stage5_lane,
  output logic        stage6_valid,
  output logic        stage6_present,
  output logic [15:0] stage6_level1_pointer,
  output logic [15:0] stage6_level2_pointer,
  output logic [1:0]  stage6_lane
);

  logic stage_clk;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage5_valid & ~front_hold),
    .test_enable (scan_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage6_present        <= stage5_present;
    stage6_level1_pointer <= stage5_level1_pointer;
    stage6_level2_pointer <= stage5_level2_pointer;
    stage6_lane           <= stage5_lane;
  end

  always_ff @(posedge clk) begin
    if (!bank_reset_n)
      stage6_valid <= 1'b0;
    else if (!front_hold)
      stage6_valid <= stage5_valid;
  end

endmodule
