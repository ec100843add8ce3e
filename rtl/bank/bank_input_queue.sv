// ============================================================================
// bank_input_queue.sv  Six-entry credited event queue
// ============================================================================

module bank_input_queue (
  input  logic        clk,
  input  logic        scan_enable,
  input  logic        bank_reset_n,
  input  logic        lookup_valid,
  input  logic        lookup_present,
  input  logic [31:0] lookup_key,
  output logic        lookup_credit,
  input  logic        front_hold,
  output logic        head_valid,
  output logic        head_present,
  output logic [31:0] head_key,
  output logic        head_taken
);

  localparam int DEPTH = 6;

  logic                   arrival_valid;
  logic                   arrival;
  logic [DEPTH-1:0]       write_slot;
  logic [DEPTH-1:0]       next_write_slot;
  logic [DEPTH-1:0]       read_slot;
  logic [DEPTH-1:0]       next_read_slot;
  logic [2:0]             stored_count;
  logic [2:0]             occupancy;
  logic                   queue_full;
  logic [DEPTH-1:0]       entry_present;
  logic [DEPTH-1:0][31:0] entry_key;

  // Valid pin register
  always_ff @(posedge clk) begin
    arrival_valid <= lookup_valid;
  end

  // Occupancy
  // The pins are written into the slot after the last one on every edge, and
  // only lookup_valid, registered beside them, decides whether that slot
  // counts, so no logic stands between the event pins and the entry flops.
  // The slot pointers are one-hot.
  assign arrival         = arrival_valid & bank_reset_n;
  assign next_write_slot = arrival ? {write_slot[DEPTH-2:0], write_slot[DEPTH-1]} : write_slot;
  assign next_read_slot  = {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
  assign occupancy       = stored_count + {2'd0, arrival};
  assign queue_full      = (occupancy == 3'(DEPTH));
  assign head_valid      = (occupancy != 3'd0);
  assign head_taken      = head_valid & ~front_hold;

  always_ff @(posedge clk) begin
    if (!bank_reset_n) begin
      write_slot    <= DEPTH'(1);
      read_slot     <= DEPTH'(1);
      stored_count  <= 3'd0;
      lookup_credit <= 1'b0;
    end
    else begin
      write_slot    <= next_write_slot;
      stored_count  <= occupancy - {2'd0, head_taken};
      lookup_credit <= head_taken;
      if (head_taken)
        read_slot <= next_read_slot;
    end
  end

  // Entries
  // A full queue clocks no entry, because the free slot would be the head.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic        present;
    logic [31:0] key;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (next_write_slot[i] & ~queue_full),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      present <= lookup_present;
      key     <= lookup_key;
    end

    assign entry_present[i] = present;
    assign entry_key[i]     = key;
  end

  // Head
  always_comb begin
    head_present = 1'b0;
    head_key     = 32'd0;
    for (int i = 0; i < DEPTH; i++) begin
      head_present = head_present | (read_slot[i] & entry_present[i]);
      head_key     = head_key | ({32{read_slot[i]}} & entry_key[i]);
    end
  end

endmodule
