// ============================================================================
// merge_buffer.sv  Six-entry buffer of one bank's hit entries
// ============================================================================

module merge_buffer (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             scan_enable,

  input  logic             entry_valid,
  input  logic             entry_last,
  input  logic [2:0]       entry_count,
  input  logic [3:0][15:0] entry_id,
  output logic             entry_credit,

  input  logic             pop,
  output logic             head_valid,
  output logic             head_last,
  output logic [2:0]       head_count,

  input  logic             taken,
  output logic [3:0][15:0] taken_id
);

  localparam int Depth = 6;

  logic [Depth-1:0]            slot_valid;
  logic [Depth-1:0]            write_slot;
  logic [Depth-1:0]            read_slot;
  logic [Depth-1:0]            next_slot;
  logic [Depth-1:0]            taken_slot;
  logic [Depth-1:0]            stored_last;
  logic [Depth-1:0][2:0]       stored_count;
  logic [Depth-1:0][3:0][15:0] stored_id;
  logic                        stay_valid;
  logic                        stay_last;
  logic [2:0]                  stay_count;
  logic                        next_stored;
  logic                        stored_next_last;
  logic [2:0]                  stored_next_count;
  logic                        next_valid;
  logic                        next_last;
  logic [2:0]                  next_count;

  // ---------------------------------------------------------------------------
  // Slot pointers
  // ---------------------------------------------------------------------------

  // One-hot pointers. The bank sends only against a credit, so a write
  // never finds its slot full.
  assign next_slot = {read_slot[Depth-2:0], read_slot[Depth-1]};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot_valid   <= '0;
      write_slot   <= Depth'(1);
      read_slot    <= Depth'(1);
      taken_slot   <= '0;
      head_valid   <= 1'b0;
      entry_credit <= 1'b0;
    end else begin
      slot_valid <= (slot_valid & ~({Depth{pop}} & read_slot)) | ({Depth{entry_valid}} & write_slot);
      if (entry_valid)
        write_slot <= {write_slot[Depth-2:0], write_slot[Depth-1]};
      if (pop) begin
        read_slot  <= next_slot;
        taken_slot <= read_slot;
      end
      head_valid   <= pop ? next_valid : stay_valid;
      entry_credit <= taken;
    end
  end

  // ---------------------------------------------------------------------------
  // Head register
  // ---------------------------------------------------------------------------

  // The select stage reads the head entry's flags from flops. Both possible
  // next heads are formed ahead of the pop, which then only picks one, so
  // the one-hot read multiplexer stays off the select path.
  assign next_stored = |(slot_valid & next_slot);

  always_comb begin
    stored_next_last  = 1'b0;
    stored_next_count = '0;
    for (int s = 0; s < Depth; s++) begin
      stored_next_last  = stored_next_last | (next_slot[s] & stored_last[s]);
      stored_next_count = stored_next_count | ({3{next_slot[s]}} & stored_count[s]);
    end
  end

  assign stay_valid = head_valid | (entry_valid & (|(write_slot & read_slot)));
  assign stay_last  = head_valid ? head_last : entry_last;
  assign stay_count = head_valid ? head_count : entry_count;
  assign next_valid = next_stored | (entry_valid & (|(write_slot & next_slot)));
  assign next_last  = next_stored ? stored_next_last : entry_last;
  assign next_count = next_stored ? stored_next_count : entry_count;

  always_ff @(posedge core_clk) begin
    head_last  <= pop ? next_last : stay_last;
    head_count <= pop ? next_count : stay_count;
  end

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  for (genvar s = 0; s < Depth; s++) begin : slot
    logic             slot_clk;
    logic             last_q;
    logic [2:0]       count_q;
    logic [3:0][15:0] id_q;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (entry_valid & write_slot[s]),
      .test_enable (scan_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      last_q  <= entry_last;
      count_q <= entry_count;
      id_q    <= entry_id;
    end

    assign stored_last[s]  = last_q;
    assign stored_count[s] = count_q;
    assign stored_id[s]    = id_q;
  end

  // ---------------------------------------------------------------------------
  // Read ports
  // ---------------------------------------------------------------------------

  // The lane stage reads the entry popped on the previous edge. Its slot
  // cannot be written again before its credit has gone round the loop to
  // the bank and back. The slot has its own register, so that the read
  // pointer on the select path does not also drive this multiplexer.
  always_comb begin
    taken_id = '0;
    for (int s = 0; s < Depth; s++) begin
      taken_id = taken_id | ({64{taken_slot[s]}} & stored_id[s]);
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

`ifndef SYNTHESIS
  // The reset synchronizer's flops have no reset, so after power-up the unit
  // can run from any state for two edges before its reset arrives. The
  // checks start once the reset has been seen.
  bit reset_seen = 1'b0;

  always @(posedge core_clk)
    if (rst_n === 1'b0)
      reset_seen <= 1'b1;

  write_into_free_slot: assert property (@(posedge core_clk) disable iff (!reset_seen || rst_n !== 1'b1)
    entry_valid |-> ((slot_valid & write_slot) == '0));

  pop_from_filled_slot: assert property (@(posedge core_clk) disable iff (!reset_seen || rst_n !== 1'b1)
    pop |-> head_valid);

  head_matches_slot: assert property (@(posedge core_clk) disable iff (!reset_seen || rst_n !== 1'b1)
    head_valid == (|(slot_valid & read_slot)));
`endif

endmodule
