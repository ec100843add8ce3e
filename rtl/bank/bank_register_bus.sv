// ============================================================================
// bank_register_bus.sv  Register bus, staging and posted SRAM writes
// ============================================================================

module bank_register_bus (
  input  logic             clk,
  input  logic             scan_enable,
  input  logic             bank_reset_n,
  input  logic             initializing,
  input  logic             bus_req,
  input  logic             bus_write,
  input  logic [11:0]      bus_addr,
  input  logic [31:0]      bus_wdata,
  output logic             bus_ack,
  output logic [31:0]      bus_rdata,
  output logic             bus_pending,
  output logic             table_write,
  output logic [11:0]      table_address,
  output logic [31:0]      table_write_data,
  input  logic [31:0]      table_read_data,
  output logic             node_update_request,
  output logic             pointer_update_request,
  output logic [2:0]       list_update_request,
  output logic             update_write,
  output logic [7:0]       update_row,
  output logic [255:0]     update_node_data,
  output logic [63:0]      update_narrow_data,
  input  logic             node_update_grant,
  input  logic             pointer_update_grant,
  input  logic [2:0]       list_update_grant,
  input  logic [255:0]     node_read_data,
  input  logic [63:0]      pointer_read_data,
  input  logic [2:0][63:0] list_read_data
);

  localparam int NODE    = 0;
  localparam int POINTER = 1;
  localparam int LIST1   = 2;
  localparam int LIST2   = 3;
  localparam int LIST3   = 4;

  logic             bus_req_q;
  logic             bus_write_q;
  logic [11:0]      bus_addr_q;
  logic [31:0]      bus_wdata_q;
  logic             capture_clk;
  logic             access_active;
  logic             access_open;
  logic             access_go;
  logic             read_issued;
  logic             read_returned;
  logic             complete;
  logic [4:0]       region;
  logic             sram_region;
  logic [2:0]       node_word;
  logic             unmapped_word;
  logic             last_word;
  logic [2:0]       staging_index;
  logic [7:0]       row;
  logic             sram_ready;
  logic             staging_write;
  logic             update_load;
  logic [5:0][31:0] staging;
  logic             update_valid;
  logic             next_update_valid;
  logic             next_update_write;
  logic [4:0]       update_target;
  logic [2:0]       update_word;
  logic [31:0]      update_last_word;
  logic             update_clk;
  logic             update_granted;
  logic [31:0]      sram_word;
  logic [63:0]      narrow_read_data;
  logic             read_data_clk;

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  // The request flop takes the pin every cycle. The other pins are captured
  // with it and kept until the access completes.
  always_ff @(posedge clk) begin
    bus_req_q <= bus_req;
  end

  assign access_open = (bus_req_q & bank_reset_n) | access_active;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (~access_open),
    .test_enable (scan_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    bus_write_q <= bus_write;
    bus_addr_q  <= bus_addr;
    bus_wdata_q <= bus_wdata;
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  assign region[NODE]    = (bus_addr_q[11:9] == 3'b001);
  assign region[POINTER] = (bus_addr_q[11:8] == 4'b0100);
  assign region[LIST1]   = (bus_addr_q[11:9] == 3'b100);
  assign region[LIST2]   = (bus_addr_q[11:9] == 3'b101);
  assign region[LIST3]   = (bus_addr_q[11:9] == 3'b110);
  assign sram_region     = |region;
  assign node_word       = bus_addr_q[2:0];
  assign unmapped_word   = region[NODE] & (node_word == 3'd7);
  assign last_word       = region[NODE] ? (node_word == 3'd6) : bus_addr_q[0];
  assign staging_index   = region[NODE] ? node_word : 3'd0;

  always_comb begin
    if (region[NODE])
      row = {2'd0, bus_addr_q[8:3]};
    else if (region[POINTER])
      row = {1'b0, bus_addr_q[7:1]};
    else
      row = bus_addr_q[8:1];
  end

  // --------------------------------------------------------------------------
  // Access sequencing
  // --------------------------------------------------------------------------

  // Flop tables and unmapped words complete in the cycle after the request.
  // Every access to an SRAM region first waits for a posted write to finish.
  // A commit completes once it is posted, and a read once its SRAM word is
  // back.
  assign access_go     = access_open & ~initializing;
  assign sram_ready    = access_go & sram_region & ~update_valid & ~read_issued;
  assign staging_write = sram_ready & bus_write_q & ~unmapped_word & ~last_word;
  assign update_load   = sram_ready & ~unmapped_word & (~bus_write_q | last_word);
  assign table_write   = access_go & ~sram_region & bus_write_q;
  assign complete      = (access_go & ~sram_region) | (sram_ready & (bus_write_q | unmapped_word)) | read_returned;

  assign table_address    = bus_addr_q;
  assign table_write_data = bus_wdata_q;

  always_ff @(posedge clk) begin
    if (!bank_reset_n) begin
      access_active <= 1'b0;
      read_issued   <= 1'b0;
      read_returned <= 1'b0;
      bus_ack       <= 1'b0;
    end
    else begin
      access_active <= access_open & ~complete;
      read_issued   <= (read_issued | (update_load & ~bus_write_q)) & ~complete;
      read_returned <= update_granted & ~update_write;
      bus_ack       <= complete;
    end
  end

  // --------------------------------------------------------------------------
  // Staging register
  // --------------------------------------------------------------------------

  for (genvar k = 0; k < 6; k++) begin : g_staging
    logic        word_clk;
    logic [31:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (staging_write & (staging_index == 3'(k))),
      .test_enable (scan_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= bus_wdata_q;
    end

    assign staging[k] = word;
  end

  // --------------------------------------------------------------------------
  // Pending update
  // --------------------------------------------------------------------------

  // Holds a posted commit or a read until its SRAM has a free cycle. The row
  // data is taken from the staging register, which cannot change meanwhile.
  assign update_granted    = node_update_grant | pointer_update_grant | (|list_update_grant);
  assign next_update_valid = update_load | (update_valid & ~update_granted);
  assign next_update_write = update_load ? bus_write_q : update_write;

  always_ff @(posedge clk) begin
    if (!bank_reset_n) begin
      update_valid <= 1'b0;
      update_write <= 1'b0;
      bus_pending  <= 1'b0;
    end
    else begin
      update_valid <= next_update_valid;
      update_write <= next_update_write;
      bus_pending  <= next_update_valid & next_update_write;
    end
  end

  clock_gate u_update_gate (
    .clk         (clk),
    .enable      (update_load),
    .test_enable (scan_enable),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_target    <= region;
    update_row       <= row;
    update_word      <= node_word;
    update_last_word <= bus_wdata_q;
  end

  assign node_update_request    = update_valid & update_target[NODE];
  assign pointer_update_request = update_valid & update_target[POINTER];
  assign list_update_request    = {3{update_valid}} & update_target[LIST3:LIST1];
  assign update_node_data       = {32'd0, update_last_word, staging[5], staging[4], staging[3], staging[2], staging[1], staging[0]};
  assign update_narrow_data     = {update_last_word, staging[0]};

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  always_comb begin
    narrow_read_data = pointer_read_data;
    if (update_target[LIST1])
      narrow_read_data = list_read_data[0];
    if (update_target[LIST2])
      narrow_read_data = list_read_data[1];
    if (update_target[LIST3])
      narrow_read_data = list_read_data[2];
  end

  assign sram_word = update_target[NODE] ? node_read_data[32 * update_word +: 32] : narrow_read_data[32 * update_word[0] +: 32];

  clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (complete & ~bus_write_q),
    .test_enable (scan_enable),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    bus_rdata <= read_returned ? sram_word : table_read_data;
  end

endmodule
