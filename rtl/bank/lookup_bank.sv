// ============================================================================
// lookup_bank.sv  Lookup bank partition of the range indexer
// ============================================================================

module lookup_bank #(
  parameter int HIT_FIFO_DEPTH = 32
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        lookup_valid,
  input  logic        lookup_present,
  input  logic [31:0] lookup_key,
  output logic        lookup_credit,
  output logic        entry_valid,
  output logic        entry_last,
  output logic [2:0]  entry_count,
  output logic [63:0] entry_id,
  input  logic        entry_credit,
  input  logic        bus_req,
  input  logic        bus_write,
  input  logic [11:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic [31:0] bus_rdata,
  output logic        bus_pending,
  output logic        bus_init,
  input  logic        scan_enable,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic       bank_reset_n;
  logic       initializing;
  logic [7:0] init_row;
  logic       front_hold;
  logic       full_hold;
  logic       full_hold_request;
  logic       more_words_next;

  logic                  table_write;
  logic [11:0]           table_address;
  logic [31:0]           table_write_data;
  logic [31:0]           table_read_data;
  logic [6:0][31:0]      root_boundaries;
  logic [7:0][15:0]      root_pointers;
  logic [7:0][6:0][31:0] level2_boundaries;
  logic [63:0][15:0]     level2_pointers;

  logic             head_valid;
  logic             head_present;
  logic [31:0]      head_key;
  logic             head_taken;
  logic             stage2_valid;
  logic             stage2_present;
  logic [31:0]      stage2_key;
  logic [2:0]       stage2_root_slot;
  logic             stage3_valid;
  logic             stage3_present;
  logic [31:0]      stage3_key;
  logic [15:0]      stage3_level1_pointer;
  logic [5:0]       stage3_node;
  logic             stage4_valid;
  logic             stage4_present;
  logic [31:0]      stage4_key;
  logic [15:0]      stage4_level1_pointer;
  logic [15:0]      stage4_level2_pointer;
  logic [5:0]       stage4_node;
  logic             stage5_valid;
  logic             stage5_present;
  logic [15:0]      stage5_level1_pointer;
  logic [15:0]      stage5_level2_pointer;
  logic [6:0]       stage5_pointer_row;
  logic [1:0]       stage5_lane;
  logic             stage6_valid;
  logic             stage6_present;
  logic [15:0]      stage6_level1_pointer;
  logic [15:0]      stage6_level2_pointer;
  logic [1:0]       stage6_lane;
  logic [2:0][7:0]  list_address;
  logic [2:0]       list_read_request;
  logic             list_valid;
  logic [2:0][2:0]  word_count;
  logic             word_last;
  logic [1:0]       write_count;
  logic [2:0][67:0] write_entries;
  logic             fifo_read;
  logic             fifo_not_empty;
  logic [67:0]      head_entry;

  logic             node_update_request;
  logic             pointer_update_request;
  logic [2:0]       list_update_request;
  logic             update_write;
  logic [7:0]       update_row;
  logic [255:0]     update_node_data;
  logic [63:0]      update_narrow_data;
  logic             node_update_grant;
  logic             pointer_update_grant;
  logic [2:0]       list_update_grant;
  logic [255:0]     node_read_data;
  logic [63:0]      pointer_read_data;
  logic [2:0][63:0] list_read_data;
  logic             node_data_fresh;
  logic             pointer_data_fresh;
  logic [2:0]       list_data_fresh;

  // ==========================================================================
  // Reset, initialization and holds
  // ==========================================================================

  // The top synchronizes core_rst_n. It is registered again here because it
  // crosses the partition boundary.
  always_ff @(posedge core_clk) begin
    bank_reset_n <= core_rst_n;
  end

  bank_initializer u_initializer (
    .clk          (core_clk),
    .bank_reset_n (bank_reset_n),
    .initializing (initializing),
    .init_row     (init_row),
    .bus_init     (bus_init)
  );

  bank_hold_control u_hold_control (
    .clk               (core_clk),
    .bank_reset_n      (bank_reset_n),
    .full_hold_request (full_hold_request),
    .more_words_next   (more_words_next),
    .front_hold        (front_hold),
    .full_hold         (full_hold)
  );

  // The chains are stitched after synthesis.
  assign scan_out = 4'd0;

  // ==========================================================================
  // Register bus and tables
  // ==========================================================================

  bank_register_bus u_register_bus (
    .clk                    (core_clk),
    .scan_enable            (scan_enable),
    .bank_reset_n           (bank_reset_n),
    .initializing           (initializing),
    .bus_req                (bus_req),
    .bus_write              (bus_write),
    .bus_addr               (bus_addr),
    .bus_wdata              (bus_wdata),
    .bus_ack                (bus_ack),
    .bus_rdata              (bus_rdata),
    .bus_pending            (bus_pending),
    .table_write            (table_write),
    .table_address          (table_address),
    .table_write_data       (table_write_data),
    .table_read_data        (table_read_data),
    .node_update_request    (node_update_request),
    .pointer_update_request (pointer_update_request),
    .list_update_request    (list_update_request),
    .update_write           (update_write),
    .update_row             (update_row),
    .update_node_data       (update_node_data),
    .update_narrow_data     (update_narrow_data),
    .node_update_grant      (node_update_grant),
    .pointer_update_grant   (pointer_update_grant),
    .list_update_grant      (list_update_grant),
    .node_read_data         (node_read_data),
    .pointer_read_data      (pointer_read_data),
    .list_read_data         (list_read_data)
  );

  bank_tree_tables u_tree_tables (
    .clk               (core_clk),
    .scan_enable       (scan_enable),
    .initializing      (initializing),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_write_data  (table_write_data),
    .table_read_data   (table_read_data),
    .root_boundaries   (root_boundaries),
    .root_pointers     (root_pointers),
    .level2_boundaries (level2_boundaries),
    .level2_pointers   (level2_pointers)
  );

  bank_sram_ports u_sram_ports (
    .clk                    (core_clk),
    .bank_reset_n           (bank_reset_n),
    .initializing           (initializing),
    .init_row               (init_row),
    .front_hold             (front_hold),
    .full_hold              (full_hold),
    .stage3_valid           (stage3_valid),
    .stage3_node            (stage3_node),
    .stage5_valid           (stage5_valid),
    .stage5_pointer_row     (stage5_pointer_row),
    .list_read_request      (list_read_request),
    .list_address           (list_address),
    .node_update_request    (node_update_request),
    .pointer_update_request (pointer_update_request),
    .list_update_request    (list_update_request),
    .update_write           (update_write),
    .update_row             (update_row),
    .update_node_data       (update_node_data),
    .update_narrow_data     (update_narrow_data),
    .node_update_grant      (node_update_grant),
    .pointer_update_grant   (pointer_update_grant),
    .list_update_grant      (list_update_grant),
    .node_read_data         (node_read_data),
    .pointer_read_data      (pointer_read_data),
    .list_read_data         (list_read_data),
    .node_data_fresh        (node_data_fresh),
    .pointer_data_fresh     (pointer_data_fresh),
    .list_data_fresh        (list_data_fresh)
  );

  // ==========================================================================
  // Descent
  // ==========================================================================

  bank_input_queue u_input_queue (
    .clk            (core_clk),
    .scan_enable    (scan_enable),
    .bank_reset_n   (bank_reset_n),
    .lookup_valid   (lookup_valid),
    .lookup_present (lookup_present),
    .lookup_key     (lookup_key),
    .lookup_credit  (lookup_credit),
    .front_hold     (front_hold),
    .head_valid     (head_valid),
    .head_present   (head_present),
    .head_key       (head_key),
    .head_taken     (head_taken)
  );

  bank_root_stage u_root_stage (
    .clk              (core_clk),
    .scan_enable      (scan_enable),
    .bank_reset_n     (bank_reset_n),
    .front_hold       (front_hold),
    .head_valid       (head_valid),
    .head_present     (head_present),
    .head_key         (head_key),
    .head_taken       (head_taken),
    .root_boundaries  (root_boundaries),
    .stage2_valid     (stage2_valid),
    .stage2_present   (stage2_present),
    .stage2_key       (stage2_key),
    .stage2_root_slot (stage2_root_slot)
  );

  bank_level2_stage u_level2_stage (
    .clk                   (core_clk),
    .scan_enable           (scan_enable),
    .bank_reset_n          (bank_reset_n),
    .front_hold            (front_hold),
    .stage2_valid          (stage2_valid),
    .stage2_present        (stage2_present),
    .stage2_key            (stage2_key),
    .stage2_root_slot      (stage2_root_slot),
    .root_pointers         (root_pointers),
    .level2_boundaries     (level2_boundaries),
    .stage3_valid          (stage3_valid),
    .stage3_present        (stage3_present),
    .stage3_key            (stage3_key),
    .stage3_level1_pointer (stage3_level1_pointer),
    .stage3_node           (stage3_node)
  );

  bank_node_stage u_node_stage (
    .clk                   (core_clk),
    .scan_enable           (scan_enable),
    .bank_reset_n          (bank_reset_n),
    .front_hold            (front_hold),
    .stage3_valid          (stage3_valid),
    .stage3_present        (stage3_present),
    .stage3_key            (stage3_key),
    .stage3_level1_pointer (stage3_level1_pointer),
    .stage3_node           (stage3_node),
    .level2_pointers       (level2_pointers),
    .stage4_valid          (stage4_valid),
    .stage4_present        (stage4_present),
    .stage4_key            (stage4_key),
    .stage4_level1_pointer (stage4_level1_pointer),
    .stage4_level2_pointer (stage4_level2_pointer),
    .stage4_node           (stage4_node)
  );

  bank_level3_stage u_level3_stage (
    .clk                   (core_clk),
    .scan_enable           (scan_enable),
    .bank_reset_n          (bank_reset_n),
    .front_hold            (front_hold),
    .stage4_valid          (stage4_valid),
    .stage4_present        (stage4_present),
    .stage4_key            (stage4_key),
    .stage4_level1_pointer (stage4_level1_pointer),
    .stage4_level2_pointer (stage4_level2_pointer),
    .stage4_node           (stage4_node),
    .node_read_data        (node_read_data[223:0]),
    .node_data_fresh       (node_data_fresh),
    .stage5_valid          (stage5_valid),
    .stage5_present        (stage5_present),
    .stage5_level1_pointer (stage5_level1_pointer),
    .stage5_level2_pointer (stage5_level2_pointer),
    .stage5_pointer_row    (stage5_pointer_row),
    .stage5_lane           (stage5_lane)
  );

  bank_pointer_stage u_pointer_stage (
    .clk                   (core_clk),
    .scan_enable           (scan_enable),
    .bank_reset_n          (bank_reset_n),
    .front_hold            (front_hold),
    .stage5_valid          (stage5_valid),
    .stage5_present        (stage5_present),
    .stage5_level1_pointer (stage5_level1_pointer),
    .stage5_level2_pointer (stage5_level2_pointer),
    .stage5_lane           (stage5_lane),
    .stage6_valid          (stage6_valid),
    .stage6_present        (stage6_present),
    .stage6_level1_pointer (stage6_level1_pointer),
    .stage6_level2_pointer (stage6_level2_pointer),
    .stage6_lane           (stage6_lane)
  );

  bank_list_reader u_list_reader (
    .clk                   (core_clk),
    .scan_enable           (scan_enable),
    .bank_reset_n          (bank_reset_n),
    .front_hold            (front_hold),
    .full_hold             (full_hold),
    .stage6_valid          (stage6_valid),
    .stage6_present        (stage6_present),
    .stage6_level1_pointer (stage6_level1_pointer),
    .stage6_level2_pointer (stage6_level2_pointer),
    .stage6_lane           (stage6_lane),
    .pointer_read_data     (pointer_read_data),
    .pointer_data_fresh    (pointer_data_fresh),
    .list_address          (list_address),
    .list_read_request     (list_read_request),
    .more_words_next       (more_words_next),
    .list_valid            (list_valid),
    .word_count            (word_count),
    .word_last             (word_last)
  );

  // ==========================================================================
  // Hits
  // ==========================================================================

  bank_compactor u_compactor (
    .clk             (core_clk),
    .scan_enable     (scan_enable),
    .bank_reset_n    (bank_reset_n),
    .full_hold       (full_hold),
    .list_valid      (list_valid),
    .word_count      (word_count),
    .word_last       (word_last),
    .list_read_data  (list_read_data),
    .list_data_fresh (list_data_fresh),
    .write_count     (write_count),
    .write_entries   (write_entries)
  );

  bank_hit_fifo #(
    .HIT_FIFO_DEPTH (HIT_FIFO_DEPTH)
  ) u_hit_fifo (
    .clk               (core_clk),
    .scan_enable       (scan_enable),
    .bank_reset_n      (bank_reset_n),
    .write_count       (write_count),
    .write_entries     (write_entries),
    .read              (fifo_read),
    .not_empty         (fifo_not_empty),
    .head_entry        (head_entry),
    .full_hold_request (full_hold_request)
  );

  bank_output_register u_output_register (
    .clk            (core_clk),
    .scan_enable    (scan_enable),
    .bank_reset_n   (bank_reset_n),
    .fifo_not_empty (fifo_not_empty),
    .head_entry     (head_entry),
    .fifo_read      (fifo_read),
    .entry_valid    (entry_valid),
    .entry_last     (entry_last),
    .entry_count    (entry_count),
    .entry_id       (entry_id),
    .entry_credit   (entry_credit)
  );

endmodule
