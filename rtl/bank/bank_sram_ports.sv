// ============================================================================
// bank_sram_ports.sv  SRAM port selection between lookups and updates
// ============================================================================

module bank_sram_ports (
  input  logic             clk,
  input  logic             bank_reset_n,
  input  logic             initializing,
  input  logic [7:0]       init_row,
  input  logic             front_hold,
  input  logic             full_hold,
  input  logic             stage3_valid,
  input  logic [5:0]       stage3_node,
  input  logic             stage5_valid,
  input  logic [6:0]       stage5_pointer_row,
  input  logic [2:0]       list_read_request,
  input  logic [2:0][7:0]  list_address,
  input  logic             node_update_request,
  input  logic             pointer_update_request,
  input  logic [2:0]       list_update_request,
  input  logic             update_write,
  input  logic [7:0]       update_row,
  input  logic [255:0]     update_node_data,
  input  logic [63:0]      update_narrow_data,
  output logic             node_update_grant,
  output logic             pointer_update_grant,
  output logic [2:0]       list_update_grant,
  output logic [255:0]     node_read_data,
  output logic [63:0]      pointer_read_data,
  output logic [2:0][63:0] list_read_data,
  output logic             node_data_fresh,
  output logic             pointer_data_fresh,
  output logic [2:0]       list_data_fresh
);

  // Every SRAM serves, in priority order, the clearing after reset, a lookup,
  // then a waiting update. A held stage makes no lookup read, so its SRAM is
  // free for an update in that cycle.

  // --------------------------------------------------------------------------
  // Node SRAM
  // --------------------------------------------------------------------------

  logic         node_lookup_read;
  logic         node_init_write;
  logic         node_enable;
  logic         node_write_enable;
  logic [5:0]   node_address;
  logic [255:0] node_write_data;

  assign node_lookup_read  = stage3_valid & ~front_hold & ~initializing;
  assign node_init_write   = initializing & (init_row[7:6] == 2'd0);
  assign node_update_grant = node_update_request & ~node_lookup_read & ~initializing;
  assign node_enable       = node_init_write | node_lookup_read | node_update_grant;
  assign node_write_enable = node_init_write | (node_update_grant & update_write);
  assign node_address      = initializing ? init_row[5:0] : node_update_grant ? update_row[5:0] : stage3_node;
  assign node_write_data   = initializing ? 256'd0 : update_node_data;

  sram_64x256 u_node_sram (
    .clk          (clk),
    .enable       (node_enable),
    .write_enable (node_write_enable),
    .address      (node_address),
    .write_data   (node_write_data),
    .read_data    (node_read_data)
  );

  // --------------------------------------------------------------------------
  // Pointer SRAM
  // --------------------------------------------------------------------------

  logic        pointer_lookup_read;
  logic        pointer_init_write;
  logic        pointer_enable;
  logic        pointer_write_enable;
  logic [6:0]  pointer_address;
  logic [63:0] pointer_write_data;

  assign pointer_lookup_read  = stage5_valid & ~front_hold & ~initializing;
  assign pointer_init_write   = initializing & ~init_row[7];
  assign pointer_update_grant = pointer_update_request & ~pointer_lookup_read & ~initializing;
  assign pointer_enable       = pointer_init_write | pointer_lookup_read | pointer_update_grant;
  assign pointer_write_enable = pointer_init_write | (pointer_update_grant & update_write);
  assign pointer_address      = initializing ? init_row[6:0] : pointer_update_grant ? update_row[6:0] : stage5_pointer_row;
  assign pointer_write_data   = initializing ? 64'd0 : update_narrow_data;

  sram_128x64 u_pointer_sram (
    .clk          (clk),
    .enable       (pointer_enable),
    .write_enable (pointer_write_enable),
    .address      (pointer_address),
    .write_data   (pointer_write_data),
    .read_data    (pointer_read_data)
  );

  // --------------------------------------------------------------------------
  // List SRAMs, one per level
  // --------------------------------------------------------------------------

  logic [2:0]      list_lookup_read;
  logic [2:0]      list_enable;
  logic [2:0]      list_write_enable;
  logic [2:0][7:0] list_sram_address;
  logic [63:0]     list_write_data;

  assign list_write_data = initializing ? 64'd0 : update_narrow_data;

  for (genvar l = 0; l < 3; l++) begin : g_list
    assign list_lookup_read[l]  = list_read_request[l] & ~full_hold & ~initializing;
    assign list_update_grant[l] = list_update_request[l] & ~list_lookup_read[l] & ~initializing;
    assign list_enable[l]       = initializing | list_lookup_read[l] | list_update_grant[l];
    assign list_write_enable[l] = initializing | (list_update_grant[l] & update_write);
    assign list_sram_address[l] = initializing ? init_row : list_update_grant[l] ? update_row : list_address[l];

    sram_256x64 u_list_sram (
      .clk          (clk),
      .enable       (list_enable[l]),
      .write_enable (list_write_enable[l]),
      .address      (list_sram_address[l]),
      .write_data   (list_write_data),
      .read_data    (list_read_data[l])
    );
  end

  // --------------------------------------------------------------------------
  // Lookup read flags
  // --------------------------------------------------------------------------

  // Set in the cycle after a lookup read, when the SRAM output holds its word.
  always_ff @(posedge clk) begin
    if (!bank_reset_n) begin
      node_data_fresh    <= 1'b0;
      pointer_data_fresh <= 1'b0;
      list_data_fresh    <= 3'd0;
    end
    else begin
      node_data_fresh    <= node_lookup_read;
      pointer_data_fresh <= pointer_lookup_read;
      list_data_fresh    <= list_lookup_read;
    end
  end

endmodule
