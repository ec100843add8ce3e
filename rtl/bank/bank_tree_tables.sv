// ============================================================================
// bank_tree_tables.sv  Root and second-level flop tables
// ============================================================================

module bank_tree_tables (
  input  logic                  clk,
  input  logic                  scan_enable,
  input  logic                  initializing,
  input  logic                  table_write,
  input  logic [11:0]           table_address,
  input  logic [31:0]           table_write_data,
  output logic [31:0]           table_read_data,
  output logic [6:0][31:0]      root_boundaries,
  output logic [7:0][15:0]      root_pointers,
  output logic [7:0][6:0][31:0] level2_boundaries,
  output logic [63:0][15:0]     level2_pointers
);

  logic [31:0] write_data;
  logic        root_boundary_region;
  logic        root_pointer_region;
  logic        level2_boundary_region;
  logic        level2_pointer_region;
  logic [2:0]  word;
  logic [2:0]  node;
  logic [5:0]  pointer_index;

  // Address decode
  assign word                   = table_address[2:0];
  assign node                   = table_address[5:3];
  assign pointer_index          = table_address[5:0];
  assign root_boundary_region   = (table_address[11:3] == 9'h000) & (word != 3'd7);
  assign root_pointer_region    = (table_address[11:3] == 9'h001);
  assign level2_boundary_region = (table_address[11:6] == 6'h01) & (word != 3'd7);
  assign level2_pointer_region  = (table_address[11:6] == 6'h02);

  // Initialization writes zero to every word
  assign write_data = initializing ? 32'd0 : table_write_data;

  // Root table
  for (genvar k = 0; k < 7; k++) begin : g_root_boundary
    logic        word_clk;
    logic [31:0] boundary;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (initializing | (table_write & root_boundary_region & (word == 3'(k)))),
      .test_enable (scan_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      boundary <= write_data;
    end

    assign root_boundaries[k] = boundary;
  end

  for (genvar r = 0; r < 8; r++) begin : g_root_pointer
    logic        word_clk;
    logic [15:0] pointer;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (initializing | (table_write & root_pointer_region & (word == 3'(r)))),
      .test_enable (scan_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      pointer <= write_data[15:0];
    end

    assign root_pointers[r] = pointer;
  end

  // Second-level table
  for (genvar r = 0; r < 8; r++) begin : g_level2_node
    for (genvar k = 0; k < 7; k++) begin : g_boundary
      logic        word_clk;
      logic [31:0] boundary;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (initializing | (table_write & level2_boundary_region & (node == 3'(r)) & (word == 3'(k)))),
        .test_enable (scan_enable),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        boundary <= write_data;
      end

      assign level2_boundaries[r][k] = boundary;
    end
  end

  for (genvar p = 0; p < 64; p++) begin : g_level2_pointer
    logic        word_clk;
    logic [15:0] pointer;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (initializing | (table_write & level2_pointer_region & (pointer_index == 6'(p)))),
      .test_enable (scan_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      pointer <= write_data[15:0];
    end

    assign level2_pointers[p] = pointer;
  end

  // Register read
  always_comb begin
    table_read_data = 32'd0;
    for (int k = 0; k < 7; k++) begin
      if (root_boundary_region & (word == 3'(k)))
        table_read_data = root_boundaries[k];
      if (level2_boundary_region & (word == 3'(k)))
        table_read_data = level2_boundaries[node][k];
    end
    if (root_pointer_region)
      table_read_data = {16'd0, root_pointers[word]};
    if (level2_pointer_region)
      table_read_data = {16'd0, level2_pointers[pointer_index]};
  end

endmodule
