// ============================================================================
// bank_hit_fifo.sv  Hit entry FIFO with three write ports
// ============================================================================

module bank_hit_fifo #(
  parameter int HIT_FIFO_DEPTH = 16
) (
  input  logic             clk,
  input  logic             scan_enable,
  input  logic             bank_reset_n,
  input  logic [1:0]       write_count,
  input  logic [2:0][67:0] write_entries,
  input  logic             read,
  output logic             not_empty,
  output logic [67:0]      head_entry,
  output logic             full_hold_request
);

  // The compactor writes up to three entries an edge, and the full hold that
  // this FIFO requests stops the writes from the edge after next. Holding
  // whenever fewer than three slots are free after this edge never overflows.
  localparam int FREE_WATERMARK = 3;
  localparam int COUNT_WIDTH    = (HIT_FIFO_DEPTH >= 32) ? 6 : (HIT_FIFO_DEPTH >= 16) ? 5 : 4;

  logic [HIT_FIFO_DEPTH-1:0]       write_slot;
  logic [2:0][HIT_FIFO_DEPTH-1:0]  port_slot;
  logic [HIT_FIFO_DEPTH-1:0]       next_write_slot;
  logic [HIT_FIFO_DEPTH-1:0]       read_slot;
  logic [HIT_FIFO_DEPTH-1:0]       next_read_slot;
  logic [2:0]                      port_used;
  logic [COUNT_WIDTH-1:0]          occupancy;
  logic [COUNT_WIDTH-1:0]          next_occupancy;
  logic [HIT_FIFO_DEPTH-1:0][67:0] slot_entry;

  function automatic logic [HIT_FIFO_DEPTH-1:0] rotate(input logic [HIT_FIFO_DEPTH-1:0] slots, input int step);
    for (int s = 0; s < HIT_FIFO_DEPTH; s++) begin
      rotate[s] = slots[(s + HIT_FIFO_DEPTH - step) % HIT_FIFO_DEPTH];
    end
  endfunction

  // Pointers and occupancy
  // Both pointers are one-hot, so the slot decode is a rotation.
  for (genvar j = 0; j < 3; j++) begin : g_port
    assign port_slot[j] = rotate(write_slot, j);
    assign port_used[j] = (write_count > 2'(j));
  end

  always_comb begin
    case (write_count)
      2'd0    : next_write_slot = write_slot;
      2'd1    : next_write_slot = port_slot[1];
      2'd2    : next_write_slot = port_slot[2];
      default : next_write_slot = rotate(write_slot, 3);
    endcase
  end

  assign next_read_slot    = read ? rotate(read_slot, 1) : read_slot;
  assign next_occupancy    = occupancy + COUNT_WIDTH'(write_count) - COUNT_WIDTH'(read);
  assign not_empty         = (occupancy != '0);
  assign full_hold_request = (next_occupancy > COUNT_WIDTH'(HIT_FIFO_DEPTH - FREE_WATERMARK));

  always_ff @(posedge clk) begin
    if (!bank_reset_n) begin
      write_slot <= HIT_FIFO_DEPTH'(1);
      read_slot  <= HIT_FIFO_DEPTH'(1);
      occupancy  <= '0;
    end
    else begin
      write_slot <= next_write_slot;
      read_slot  <= next_read_slot;
      occupancy  <= next_occupancy;
    end
  end

  // Slots
  // The data select depends on the write pointer alone, so the late entry
  // data meets a select that is settled early.
  for (genvar s = 0; s < HIT_FIFO_DEPTH; s++) begin : g_slot
    logic [2:0]  selected;
    logic        slot_clk;
    logic [67:0] entry;

    assign selected = {port_slot[2][s], port_slot[1][s], port_slot[0][s]};

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (|(selected & port_used)),
      .test_enable (scan_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= selected[0] ? write_entries[0] : selected[1] ? write_entries[1] : write_entries[2];
    end

    assign slot_entry[s] = entry;
  end

  always_comb begin
    head_entry = '0;
    for (int s = 0; s < HIT_FIFO_DEPTH; s++) begin
      head_entry = head_entry | ({68{read_slot[s]}} & slot_entry[s]);
    end
  end

endmodule
