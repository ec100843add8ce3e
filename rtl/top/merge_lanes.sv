// ============================================================================
// merge_lanes.sv  Merge lane multiplexers, beat registered on edge 13
// ============================================================================

module merge_lanes (
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  scan_enable,

  input  logic [7:0]            take_q,
  input  logic [7:0][3:0]       offset,
  input  logic                  beat_valid_q,
  input  logic                  beat_last_q,
  input  logic [7:0][2:0]       take_count_q,
  input  logic [7:0][3:0][15:0] taken_id,
  input  logic [15:0]           head_tag,

  output logic                  lane_valid_q,
  output logic                  lane_last_q,
  output logic [3:0]            lane_count_q,
  output logic [7:0][15:0]      lane_id_q,
  output logic [15:0]           lane_tag_q
);

  logic [7:0][15:0] lanes;
  logic [3:0]       beat_count;
  logic             beat_clk;

  // ---------------------------------------------------------------------------
  // Lane multiplexers
  // ---------------------------------------------------------------------------

  // ID k of bank b goes to lane offset + k. Offsets follow the bank order,
  // so the banks never meet on a lane and an OR merges them.
  always_comb begin
    lanes      = '0;
    beat_count = '0;
    for (int b = 0; b < 8; b++) begin
      beat_count = beat_count + 4'({3{take_q[b]}} & take_count_q[b]);
      for (int k = 0; k < 4; k++) begin
        for (int j = k; j < 8; j++) begin
          lanes[j] = lanes[j] | ({16{take_q[b] && (3'(k) < take_count_q[b]) && (offset[b] == 4'(j - k))}} & taken_id[b][k]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane register
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lane_valid_q <= 1'b0;
    end else begin
      lane_valid_q <= beat_valid_q;
    end
  end

  clock_gate u_beat_gate (
    .clk         (core_clk),
    .enable      (beat_valid_q),
    .test_enable (scan_enable),
    .gated_clk   (beat_clk)
  );

  // The tag FIFO pops on the edge after a last beat is selected, so its head
  // is still this beat's tag.
  always_ff @(posedge beat_clk) begin
    lane_last_q  <= beat_last_q;
    lane_count_q <= beat_count;
    lane_id_q    <= lanes;
    lane_tag_q   <= head_tag;
  end

endmodule
