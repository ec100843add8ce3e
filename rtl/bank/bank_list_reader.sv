// ============================================================================
// bank_list_reader.sv  Lane select and list word counter (edge 7)
// ============================================================================

module bank_list_reader (
  input  logic            clk,
  input  logic            scan_enable,
  input  logic            bank_reset_n,
  input  logic            front_hold,
  input  logic            full_hold,
  input  logic            stage6_valid,
  input  logic            stage6_present,
  input  logic [15:0]     stage6_level1_pointer,
  input  logic [15:0]     stage6_level2_pointer,
  input  logic [1:0]      stage6_lane,
  input  logic [63:0]     pointer_read_data,
  input  logic            pointer_data_fresh,
  output logic [2:0][7:0] list_address,
  output logic [2:0]      list_read_request,
  output logic            more_words_next,
  output logic            list_valid,
  output logic [2:0][2:0] word_count,
  output logic            word_last
);

  logic [15:0]      read_pointer;
  logic [15:0]      pointer_hold;
  logic [15:0]      level3_pointer;
  logic [2:0][15:0] new_pointer;
  logic [2:0][7:0]  list_remaining;
  logic [2:0][7:0]  remaining_after_word;
  logic [2:0][7:0]  next_remaining;
  logic [2:0][7:0]  next_address;
  logic [2:0]       level_more;
  logic [2:0]       next_level_more;
  logic             list_more;
  logic             next_list_valid;
  logic             pointer_hold_clk;
  logic             list_clk;

  // Lane select
  assign read_pointer = pointer_read_data[16 * stage6_lane +: 16];

  // Pointer hold register, loaded in the first held cycle
  clock_gate u_pointer_hold_gate (
    .clk         (clk),
    .enable      (front_hold & pointer_data_fresh),
    .test_enable (scan_enable),
    .gated_clk   (pointer_hold_clk)
  );

  always_ff @(posedge pointer_hold_clk) begin
    pointer_hold <= read_pointer;
  end

  assign level3_pointer = pointer_data_fresh ? read_pointer : pointer_hold;

  // An absent attribute has empty lists
  assign new_pointer[0] = stage6_present ? stage6_level1_pointer : 16'd0;
  assign new_pointer[1] = stage6_present ? stage6_level2_pointer : 16'd0;
  assign new_pointer[2] = stage6_present ? level3_pointer : 16'd0;

  // Word counter
  // A list stage with a further word advances to it whatever the holds say,
  // except the full hold. The front hold is set for every such cycle, so the
  // stages before it wait. A front hold without a further word leaves a bubble.
  for (genvar l = 0; l < 3; l++) begin : g_level
    assign level_more[l]           = (list_remaining[l] > 8'd4);
    assign remaining_after_word[l] = level_more[l] ? list_remaining[l] - 8'd4 : 8'd0;
    assign next_remaining[l]       = list_more ? remaining_after_word[l] : new_pointer[l][15:8];
    assign next_address[l]         = list_more ? list_address[l] + 8'd1 : new_pointer[l][7:0];
    assign next_level_more[l]      = full_hold ? level_more[l] : (next_remaining[l] > 8'd4);
    assign list_read_request[l]    = list_valid & (list_remaining[l] != 8'd0);
  end

  assign list_more       = list_valid & (|level_more);
  assign next_list_valid = full_hold ? list_valid : (list_more | (~front_hold & stage6_valid));
  assign more_words_next = next_list_valid & (|next_level_more);

  clock_gate u_list_gate (
    .clk         (clk),
    .enable      (~full_hold & (list_more | (~front_hold & stage6_valid))),
    .test_enable (scan_enable),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk) begin
    list_address   <= next_address;
    list_remaining <= next_remaining;
  end

  always_ff @(posedge clk) begin
    if (!bank_reset_n)
      list_valid <= 1'b0;
    else
      list_valid <= next_list_valid;
  end

  // Word on the list SRAM outputs in the next cycle
  for (genvar l = 0; l < 3; l++) begin : g_word
    assign word_count[l] = level_more[l] ? 3'd4 : list_remaining[l][2:0];
  end

  assign word_last = ~(|level_more);

endmodule
