// ============================================================================
// tag_fifo.sv  Event tags in acceptance order, 32 entries
// ============================================================================

module tag_fifo (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  input  logic        write,
  input  logic [15:0] write_tag,

  input  logic        pop,
  output logic [15:0] head_tag
);

  localparam int Depth = 32;

  logic [4:0]             write_index;
  logic [4:0]             read_index;
  logic [Depth-1:0][15:0] stored_tag;

  // Space is reserved by the event input's tag credits, so the pointers
  // need no full or empty flags.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
    end else begin
      write_index <= write_index + 5'(write);
      read_index  <= read_index + 5'(pop);
    end
  end

  // Storage
  for (genvar e = 0; e < Depth; e++) begin : entry
    logic        entry_clk;
    logic [15:0] tag_q;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (write && (write_index == 5'(e))),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tag_q <= write_tag;
    end

    assign stored_tag[e] = tag_q;
  end

  assign head_tag = stored_tag[read_index];

endmodule
