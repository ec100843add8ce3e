// ============================================================================
// bank_compactor.sv  Packs a list beat into hit entries (edges 8, 9)
// ============================================================================

module bank_compactor (
  input  logic             clk,
  input  logic             scan_enable,
  input  logic             bank_reset_n,
  input  logic             full_hold,
  input  logic             list_valid,
  input  logic [2:0][2:0]  word_count,
  input  logic             word_last,
  input  logic [2:0][63:0] list_read_data,
  input  logic [2:0]       list_data_fresh,
  output logic [1:0]       write_count,
  output logic [2:0][67:0] write_entries
);

  logic [3:0]            level2_offset;
  logic [3:0]            level3_offset;
  logic [3:0]            total_count;
  logic [1:0]            word_entries;
  logic [3:0]            level1_place;
  logic [3:0][4:0]       level2_place;
  logic [3:0][8:0]       level3_place;
  logic [2:0][2:0]       word_entry_count;
  logic [2:0]            word_entry_last;
  logic                  beat_clk;
  logic                  beat_valid;
  logic [1:0]            beat_entries;
  logic [3:0]            beat_level1_place;
  logic [3:0][4:0]       beat_level2_place;
  logic [3:0][8:0]       beat_level3_place;
  logic [2:0][2:0]       beat_entry_count;
  logic [2:0]            beat_entry_last;
  logic [2:0][63:0]      list_word;
  logic [2:0][3:0][15:0] level_ids;
  logic [11:0][15:0]     packed_ids;

  // ==========================================================================
  // Beat setup (edge 8)
  // ==========================================================================

  // The lane placement of the beat is worked out from the word counts while
  // the list SRAMs read, so that the SRAM data meets only registered selects.
  // ID i of level l goes to lane i plus the IDs of the levels before it.
  assign level2_offset = {1'b0, word_count[0]};
  assign level3_offset = {1'b0, word_count[0]} + {1'b0, word_count[1]};
  assign total_count   = level3_offset + {1'b0, word_count[2]};

  for (genvar i = 0; i < 4; i++) begin : g_place
    assign level1_place[i] = (word_count[0] > 3'(i));

    for (genvar d = 0; d < 5; d++) begin : g_level2
      assign level2_place[i][d] = (word_count[1] > 3'(i)) & (level2_offset == 4'(d));
    end

    for (genvar d = 0; d < 9; d++) begin : g_level3
      assign level3_place[i][d] = (word_count[2] > 3'(i)) & (level3_offset == 4'(d));
    end
  end

  // An event without hits still writes one empty entry, its end entry.
  always_comb begin
    case (total_count)
      4'd0, 4'd1, 4'd2, 4'd3, 4'd4 : word_entries = 2'd1;
      4'd5, 4'd6, 4'd7, 4'd8       : word_entries = 2'd2;
      default                      : word_entries = 2'd3;
    endcase
  end

  for (genvar j = 0; j < 3; j++) begin : g_entry_count
    assign word_entry_count[j] = (total_count >= 4'(4 * j + 4)) ? 3'd4 : (total_count > 4'(4 * j)) ? 3'(total_count - 4'(4 * j)) : 3'd0;
    assign word_entry_last[j]  = word_last & (word_entries == 2'(j + 1));
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (~full_hold & list_valid),
    .test_enable (scan_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_entries      <= word_entries;
    beat_level1_place <= level1_place;
    beat_level2_place <= level2_place;
    beat_level3_place <= level3_place;
    beat_entry_count  <= word_entry_count;
    beat_entry_last   <= word_entry_last;
  end

  always_ff @(posedge clk) begin
    if (!bank_reset_n)
      beat_valid <= 1'b0;
    else if (!full_hold)
      beat_valid <= list_valid;
  end

  // ==========================================================================
  // Packing (edge 9)
  // ==========================================================================

  // List hold registers, loaded in the first held cycle
  for (genvar l = 0; l < 3; l++) begin : g_hold
    logic        hold_clk;
    logic [63:0] list_word_hold;

    clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (full_hold & list_data_fresh[l]),
      .test_enable (scan_enable),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      list_word_hold <= list_read_data[l];
    end

    assign list_word[l] = list_data_fresh[l] ? list_read_data[l] : list_word_hold;
    assign level_ids[l] = list_word[l];
  end

  // Lanes past the count stay zero.
  always_comb begin
    packed_ids = '0;
    for (int i = 0; i < 4; i++) begin
      packed_ids[i] = packed_ids[i] | ({16{beat_level1_place[i]}} & level_ids[0][i]);
      for (int d = 0; d < 5; d++) begin
        packed_ids[i + d] = packed_ids[i + d] | ({16{beat_level2_place[i][d]}} & level_ids[1][i]);
      end
      for (int d = 0; d < 9; d++) begin
        packed_ids[i + d] = packed_ids[i + d] | ({16{beat_level3_place[i][d]}} & level_ids[2][i]);
      end
    end
  end

  for (genvar j = 0; j < 3; j++) begin : g_entry
    assign write_entries[j] = {beat_entry_last[j], beat_entry_count[j], packed_ids[4 * j + 3], packed_ids[4 * j + 2], packed_ids[4 * j + 1], packed_ids[4 * j]};
  end

  assign write_count = (beat_valid & ~full_hold) ? beat_entries : 2'd0;

endmodule
