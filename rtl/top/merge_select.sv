// ============================================================================
// merge_select.sv  Merge select stage, beat chosen on edge 12
// ============================================================================

module merge_select (
  input  logic            core_clk,
  input  logic            rst_n,

  input  logic [7:0]      head_valid,
  input  logic [7:0]      head_last,
  input  logic [7:0][2:0] head_count,
  output logic [7:0]      pop,

  input  logic            credit_returned,
  input  logic            credit_taken,

  output logic [7:0]      take_q,
  output logic [7:0][2:0] take_count_q,
  output logic [7:0][3:0] offset,
  output logic            beat_valid_q,
  output logic            beat_last_q
);

  logic [7:0]      finished;
  logic [7:0][2:0] open_count;
  logic [7:0][8:0] open_fill;
  logic [8:0]      fill01;
  logic [8:0]      fill23;
  logic [8:0]      fill45;
  logic [8:0]      fill67;
  logic [8:0]      fill456;
  logic [8:0]      fill0123;
  logic [8:0]      fill4567;
  logic [7:0][8:0] through_fill;
  logic [7:0]      fits;
  logic [7:0]      continues;
  logic [7:0]      reach;
  logic [7:0]      nonempty;
  logic [5:0]      spare_credits;
  logic            credit_ok;
  logic            closes_event;
  logic            issue;
  logic [7:1][3:0] offset_q;

  // ---------------------------------------------------------------------------
  // Open entries
  // ---------------------------------------------------------------------------

  // Banks that have already given their end entry for the oldest event count
  // as empty, and so do banks with nothing buffered.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      open_count[b] = {3{~finished[b] & head_valid[b]}} & head_count[b];
    end
  end

  // ---------------------------------------------------------------------------
  // Fit test
  // ---------------------------------------------------------------------------

  // The eight-ID limit is tested on thermometer codes, where bit k is set
  // when the count exceeds k. Adding two codes is a two-level AND-OR with
  // no carry, which keeps the limit off the slow binary adders. Bit 8 set
  // means more than eight IDs.
  function automatic logic [8:0] add_fill(logic [8:0] a, logic [8:0] b);
    logic [8:0] sum;
    for (int k = 0; k < 9; k++) begin
      sum[k] = a[k] | b[k];
      for (int i = 0; i < k; i++) begin
        sum[k] = sum[k] | (a[i] & b[k-1-i]);
      end
    end
    return sum;
  endfunction

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      open_fill[b][0]   = open_count[b] != 3'd0;
      open_fill[b][1]   = open_count[b][2] | open_count[b][1];
      open_fill[b][2]   = open_count[b][2] | (open_count[b][1] & open_count[b][0]);
      open_fill[b][3]   = open_count[b][2];
      open_fill[b][8:4] = '0;
    end
  end

  assign fill01   = add_fill(open_fill[0], open_fill[1]);
  assign fill23   = add_fill(open_fill[2], open_fill[3]);
  assign fill45   = add_fill(open_fill[4], open_fill[5]);
  assign fill67   = add_fill(open_fill[6], open_fill[7]);
  assign fill456  = add_fill(fill45, open_fill[6]);
  assign fill0123 = add_fill(fill01, fill23);
  assign fill4567 = add_fill(fill45, fill67);

  assign through_fill[0] = open_fill[0];
  assign through_fill[1] = fill01;
  assign through_fill[2] = add_fill(fill01, open_fill[2]);
  assign through_fill[3] = fill0123;
  assign through_fill[4] = add_fill(fill0123, open_fill[4]);
  assign through_fill[5] = add_fill(fill0123, fill45);
  assign through_fill[6] = add_fill(fill0123, fill456);
  assign through_fill[7] = add_fill(fill0123, fill4567);

  // ---------------------------------------------------------------------------
  // Entry choice
  // ---------------------------------------------------------------------------

  // A bank lets the beat go on to the next bank only if it has finished the
  // event or gives its end entry within eight IDs.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      fits[b]      = ~through_fill[b][8];
      continues[b] = finished[b] | (head_valid[b] & head_last[b] & fits[b]);
      nonempty[b]  = head_count[b] != 3'd0;
    end
    for (int b = 0; b < 8; b++) begin
      reach[b] = 1'b1;
      for (int c = 0; c < b; c++) begin
        reach[b] = reach[b] & continues[c];
      end
    end
  end

  // Spare credits are the east counter less the beats in the select and
  // lane registers, kept here so that the pop does not wait for the
  // counter's value across the die. A credit in the east input flop counts,
  // since the counter takes it on this edge; one that the counter drops at
  // 63 leaves a spare count far above the two beats in flight.
  assign credit_ok = (spare_credits != 6'd0) | credit_returned;

  assign pop          = {8{credit_ok}} & ~finished & head_valid & fits & reach;
  assign closes_event = pop[7] & head_last[7];

  // A beat with no IDs is sent only as the last of its event. Empty end
  // entries of the other banks are popped without a beat.
  assign issue = (|(pop & nonempty)) | closes_event;

  // ---------------------------------------------------------------------------
  // Select register
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      finished     <= '0;
      take_q       <= '0;
      beat_valid_q <= 1'b0;
      beat_last_q  <= 1'b0;
      spare_credits <= '0;
    end else begin
      finished     <= closes_event ? 8'd0 : (finished | (pop & head_last));
      take_q       <= pop;
      beat_valid_q <= issue;
      beat_last_q  <= closes_event;
      spare_credits <= spare_credits + 6'(credit_taken) - 6'(issue);
    end
  end

  // A taken bank starts at the lane count of the banks before it, which is
  // at most eight, so it is read straight off the thermometer code. These
  // load every cycle because a gate enabled by the pop would sit at the end
  // of the select path.
  function automatic logic [3:0] fill_count(logic [7:0] fill);
    logic [3:0] count;
    count[3] = fill[7];
    count[2] = fill[3] & ~fill[7];
    count[1] = (fill[1] & ~fill[3]) | (fill[5] & ~fill[7]);
    count[0] = (fill[0] & ~fill[1]) | (fill[2] & ~fill[3]) | (fill[4] & ~fill[5]) | (fill[6] & ~fill[7]);
    return count;
  endfunction

  always_ff @(posedge core_clk) begin
    take_count_q <= head_count;
    for (int b = 1; b < 8; b++) begin
      offset_q[b] <= fill_count(through_fill[b-1][7:0]);
    end
  end

  assign offset = {offset_q, 4'd0};

endmodule
