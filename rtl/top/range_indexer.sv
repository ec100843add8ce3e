// ============================================================================
// range_indexer.sv  Indexer top level with eight lookup banks
// ============================================================================

module range_indexer (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         mgmt_clk,
  input  logic         mgmt_rst_n,

  input  logic         ev_valid,
  output logic         ev_ready,
  input  logic [15:0]  ev_tag,
  input  logic [7:0]   ev_attr_valid,
  input  logic [255:0] ev_attr,

  output logic         hit_valid,
  output logic         hit_last,
  output logic [15:0]  hit_tag,
  output logic [3:0]   hit_count,
  output logic [127:0] hit_id,
  input  logic         hit_credit,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_enable,
  input  logic         scan_mode,
  input  logic [34:0]  scan_in,
  output logic [34:0]  scan_out
);

  localparam int Banks = 8;

  logic                        core_rst_sync_n;
  logic                        mgmt_rst_sync_n;

  logic                        lookup_enable;
  logic                        banks_initializing;
  logic                        lookup_valid;
  logic [Banks-1:0]            lookup_present;
  logic [Banks-1:0][31:0]      lookup_key;
  logic [Banks-1:0]            lookup_credit;
  logic [15:0]                 event_tag;
  logic [15:0]                 head_tag;

  logic [4*Banks-1:0]          bank_scan_in;
  logic [4*Banks-1:0]          bank_scan_out;

  logic [Banks-1:0]            entry_valid;
  logic [Banks-1:0]            entry_last;
  logic [Banks-1:0][2:0]       entry_count;
  logic [Banks-1:0][3:0][15:0] entry_id;
  logic [Banks-1:0]            entry_credit;

  logic [Banks-1:0]            head_valid;
  logic [Banks-1:0]            head_last;
  logic [Banks-1:0][2:0]       head_count;
  logic [Banks-1:0]            pop;
  logic [Banks-1:0]            take_q;
  logic [Banks-1:0][3:0]       offset;
  logic [Banks-1:0][2:0]       take_count_q;
  logic [Banks-1:0][3:0][15:0] taken_id;
  logic                        beat_valid_q;
  logic                        beat_last_q;

  logic                        lane_valid_q;
  logic                        lane_last_q;
  logic [3:0]                  lane_count_q;
  logic [7:0][15:0]            lane_id_q;
  logic [15:0]                 lane_tag_q;

  logic [5:0]                  credits;
  logic                        credit_returned;
  logic                        credit_taken;
  logic                        credit_overflow;
  logic                        clear_overflow;

  logic                        request;
  logic                        hold_write;
  logic [15:0]                 hold_addr;
  logic [31:0]                 hold_wdata;
  logic                        core_done;
  logic [31:0]                 core_rdata;

  logic [Banks-1:0]            bus_req;
  logic                        bus_write;
  logic [11:0]                 bus_addr;
  logic [31:0]                 bus_wdata;
  logic [Banks-1:0]            bus_ack;
  logic [Banks-1:0][31:0]      bus_rdata;
  logic [Banks-1:0]            bus_pending;
  logic [Banks-1:0]            bus_init;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_sync_n)
  );

  reset_sync u_mgmt_reset (
    .clk       (mgmt_clk),
    .rst_in_n  (mgmt_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (mgmt_rst_sync_n)
  );

  // ---------------------------------------------------------------------------
  // Event input (edge 0)
  // ---------------------------------------------------------------------------

  event_input u_event_input (
    .core_clk           (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_enable        (scan_enable),
    .ev_valid           (ev_valid),
    .ev_ready           (ev_ready),
    .ev_tag             (ev_tag),
    .ev_attr_valid      (ev_attr_valid),
    .ev_attr            (ev_attr),
    .lookup_enable      (lookup_enable),
    .banks_initializing (banks_initializing),
    .lookup_valid       (lookup_valid),
    .lookup_present     (lookup_present),
    .lookup_key         (lookup_key),
    .lookup_credit      (lookup_credit),
    .event_tag          (event_tag),
    .tag_release        (beat_last_q)
  );

  tag_fifo u_tag_fifo (
    .core_clk    (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_enable (scan_enable),
    .write       (lookup_valid),
    .write_tag   (event_tag),
    .pop         (beat_last_q),
    .head_tag    (head_tag)
  );

  // ---------------------------------------------------------------------------
  // Lookup banks (edges 1 to 10)
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < Banks; b++) begin : bank
    lookup_bank u_bank (
      .core_clk       (core_clk),
      .core_rst_n     (core_rst_sync_n),
      .lookup_valid   (lookup_valid),
      .lookup_present (lookup_present[b]),
      .lookup_key     (lookup_key[b]),
      .lookup_credit  (lookup_credit[b]),
      .entry_valid    (entry_valid[b]),
      .entry_last     (entry_last[b]),
      .entry_count    (entry_count[b]),
      .entry_id       (entry_id[b]),
      .entry_credit   (entry_credit[b]),
      .bus_req        (bus_req[b]),
      .bus_write      (bus_write),
      .bus_addr       (bus_addr),
      .bus_wdata      (bus_wdata),
      .bus_ack        (bus_ack[b]),
      .bus_rdata      (bus_rdata[b]),
      .bus_pending    (bus_pending[b]),
      .bus_init       (bus_init[b]),
      .scan_enable    (scan_enable),
      .scan_in        (bank_scan_in[4*b +: 4]),
      .scan_out       (bank_scan_out[4*b +: 4])
    );
  end

  // The banks' chains reach the scan pins from the far row. Outside test
  // mode both ends are held low, so these wires carry no functional timing.
  assign bank_scan_in   = scan_in[31:0] & {4*Banks{scan_mode}};
  assign scan_out[31:0] = bank_scan_out & {4*Banks{scan_mode}};

  // The top's own chains are stitched after synthesis
  assign scan_out[34:32] = '0;

  // ---------------------------------------------------------------------------
  // Merge buffers (edge 11)
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < Banks; b++) begin : merge
    merge_buffer u_buffer (
      .core_clk     (core_clk),
      .rst_n        (core_rst_sync_n),
      .scan_enable  (scan_enable),
      .entry_valid  (entry_valid[b]),
      .entry_last   (entry_last[b]),
      .entry_count  (entry_count[b]),
      .entry_id     (entry_id[b]),
      .entry_credit (entry_credit[b]),
      .pop          (pop[b]),
      .head_valid   (head_valid[b]),
      .head_last    (head_last[b]),
      .head_count   (head_count[b]),
      .taken        (take_q[b]),
      .taken_id     (taken_id[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Merge (edges 12 and 13)
  // ---------------------------------------------------------------------------

  merge_select u_select (
    .core_clk        (core_clk),
    .rst_n           (core_rst_sync_n),
    .head_valid      (head_valid),
    .head_last       (head_last),
    .head_count      (head_count),
    .pop             (pop),
    .credit_returned (credit_returned),
    .credit_taken    (credit_taken),
    .take_q          (take_q),
    .take_count_q    (take_count_q),
    .offset          (offset),
    .beat_valid_q    (beat_valid_q),
    .beat_last_q     (beat_last_q)
  );

  merge_lanes u_lanes (
    .core_clk     (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_enable  (scan_enable),
    .take_q       (take_q),
    .offset       (offset),
    .beat_valid_q (beat_valid_q),
    .beat_last_q  (beat_last_q),
    .take_count_q (take_count_q),
    .taken_id     (taken_id),
    .head_tag     (head_tag),
    .lane_valid_q (lane_valid_q),
    .lane_last_q  (lane_last_q),
    .lane_count_q (lane_count_q),
    .lane_id_q    (lane_id_q),
    .lane_tag_q   (lane_tag_q)
  );

  // ---------------------------------------------------------------------------
  // Hit output (edge 14)
  // ---------------------------------------------------------------------------

  hit_output u_hit_output (
    .core_clk        (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_enable     (scan_enable),
    .lane_valid      (lane_valid_q),
    .lane_last       (lane_last_q),
    .lane_count      (lane_count_q),
    .lane_id         (lane_id_q),
    .lane_tag        (lane_tag_q),
    .hit_valid       (hit_valid),
    .hit_last        (hit_last),
    .hit_tag         (hit_tag),
    .hit_count       (hit_count),
    .hit_id          (hit_id),
    .hit_credit      (hit_credit),
    .credits         (credits),
    .credit_returned (credit_returned),
    .credit_taken    (credit_taken),
    .credit_overflow (credit_overflow),
    .clear_overflow  (clear_overflow)
  );

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  reg_mgmt u_reg_mgmt (
    .mgmt_clk    (mgmt_clk),
    .rst_n       (mgmt_rst_sync_n),
    .scan_enable (scan_enable),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .request     (request),
    .hold_write  (hold_write),
    .hold_addr   (hold_addr),
    .hold_wdata  (hold_wdata),
    .core_done   (core_done),
    .core_rdata  (core_rdata)
  );

  reg_core u_reg_core (
    .core_clk           (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_enable        (scan_enable),
    .request            (request),
    .hold_write         (hold_write),
    .hold_addr          (hold_addr),
    .hold_wdata         (hold_wdata),
    .done               (core_done),
    .read_data          (core_rdata),
    .bus_req            (bus_req),
    .bus_write          (bus_write),
    .bus_addr           (bus_addr),
    .bus_wdata          (bus_wdata),
    .bus_ack            (bus_ack),
    .bus_rdata          (bus_rdata),
    .bus_pending        (bus_pending),
    .bus_init           (bus_init),
    .credits            (credits),
    .credit_overflow    (credit_overflow),
    .clear_overflow     (clear_overflow),
    .lookup_enable      (lookup_enable),
    .banks_initializing (banks_initializing)
  );

endmodule
