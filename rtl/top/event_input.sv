// ============================================================================
// event_input.sv  Event input register, queue credits and ev_ready
// ============================================================================

module event_input (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             scan_enable,

  input  logic             ev_valid,
  output logic             ev_ready,
  input  logic [15:0]      ev_tag,
  input  logic [7:0]       ev_attr_valid,
  input  logic [7:0][31:0] ev_attr,

  input  logic             lookup_enable,
  input  logic             banks_initializing,

  output logic             lookup_valid,
  output logic [7:0]       lookup_present,
  output logic [7:0][31:0] lookup_key,
  input  logic [7:0]       lookup_credit,

  output logic [15:0]      event_tag,
  input  logic             tag_release
);

  localparam logic [2:0] QueueDepth   = 3'd6;
  localparam logic [5:0] TagFifoDepth = 6'd32;

  logic            ready_q;
  logic            accept;
  logic [7:0][2:0] queue_credits;
  logic [7:0][2:0] queue_kept;
  logic [7:0][2:0] queue_taken;
  logic [5:0]      tag_credits;
  logic [5:0]      tag_kept;
  logic [5:0]      tag_taken;
  logic [7:0]      queue_room;
  logic            tag_room;
  logic            ready_next;
  logic            event_clk;

  assign accept = ev_valid & ready_q;

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------

  // Returned credits only reach the counters, and ev_ready looks at the
  // counters alone. This keeps the long credit wires out of the ready path.
  // Both next counts are formed ahead of ev_valid, which arrives late and
  // only picks one.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      queue_kept[b]  = queue_credits[b] + 3'(lookup_credit[b]);
      queue_taken[b] = queue_kept[b] - 3'd1;
      queue_room[b]  = accept ? (queue_credits[b] >= 3'd2) : (queue_credits[b] != 3'd0);
    end
  end

  assign tag_kept  = tag_credits + 6'(tag_release);
  assign tag_taken = tag_kept - 6'd1;

  assign tag_room   = accept ? (tag_credits >= 6'd2) : (tag_credits != 6'd0);
  assign ready_next = lookup_enable & ~banks_initializing & (&queue_room) & tag_room;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ready_q       <= 1'b0;
      lookup_valid  <= 1'b0;
      queue_credits <= {8{QueueDepth}};
      tag_credits   <= TagFifoDepth;
    end else begin
      ready_q      <= ready_next;
      lookup_valid <= accept;
      for (int b = 0; b < 8; b++) begin
        queue_credits[b] <= accept ? queue_taken[b] : queue_kept[b];
      end
      tag_credits <= accept ? tag_taken : tag_kept;
    end
  end

  assign ev_ready = ready_q;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  clock_gate u_event_gate (
    .clk         (core_clk),
    .enable      (accept),
    .test_enable (scan_enable),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_tag      <= ev_tag;
    lookup_present <= ev_attr_valid;
  end

  // An absent attribute keeps the old key, which its bank ignores
  for (genvar b = 0; b < 8; b++) begin : key
    logic        key_clk;
    logic [31:0] key_q;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (accept & ev_attr_valid[b]),
      .test_enable (scan_enable),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      key_q <= ev_attr[b];
    end

    assign lookup_key[b] = key_q;
  end

endmodule
