// ============================================================================
// reg_core.sv  Register port core side, top registers, bank bus
// ============================================================================

module reg_core (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             scan_enable,

  input  logic             request,
  input  logic             hold_write,
  input  logic [15:0]      hold_addr,
  input  logic [31:0]      hold_wdata,
  output logic             done,
  output logic [31:0]      read_data,

  output logic [7:0]       bus_req,
  output logic             bus_write,
  output logic [11:0]      bus_addr,
  output logic [31:0]      bus_wdata,
  input  logic [7:0]       bus_ack,
  input  logic [7:0][31:0] bus_rdata,
  input  logic [7:0]       bus_pending,
  input  logic [7:0]       bus_init,

  input  logic [5:0]       credits,
  input  logic             credit_overflow,
  output logic             clear_overflow,
  output logic             lookup_enable,
  output logic             banks_initializing
);

  localparam logic [31:0] IdValue = 32'h5250_4931;

  typedef enum logic [1:0] {
    Idle,
    Access,
    BankWait
  } state_t;

  state_t           state;
  logic             request_seen;
  logic             init_q;
  logic             abandon_q;
  logic             accept;
  logic             access_clk;
  logic             write_q;
  logic [15:0]      addr_q;
  logic [31:0]      wdata_q;
  logic             bank_region;
  logic [2:0]       bank_index;
  logic             top_register;
  logic             bank_ack;
  logic             finish;
  logic             respond;
  logic [3:0][31:0] top_value;
  logic [31:0]      read_value;
  logic             control_write;
  logic             read_clk;

  sync_bit u_request_sync (
    .clk      (core_clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  // Resets to one and so covers the cycle before the banks' own flags
  // reach the pins.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      init_q <= 1'b1;
    end else begin
      init_q <= |bus_init;
    end
  end

  assign banks_initializing = init_q;

  // ---------------------------------------------------------------------------
  // Request capture
  // ---------------------------------------------------------------------------

  // The management side holds these still while its request is up, and
  // the synchronized request qualifies the capture.
  assign accept = (state == Idle) & request_seen & ~done & ~init_q;

  clock_gate u_access_gate (
    .clk         (core_clk),
    .enable      (accept),
    .test_enable (scan_enable),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    write_q <= hold_write;
    addr_q  <= hold_addr;
    wdata_q <= hold_wdata;
  end

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  assign bank_region  = addr_q[15];
  assign bank_index   = addr_q[14:12];
  assign top_register = (addr_q[15:12] == 4'h0) & (addr_q[11:2] == 10'd0);
  assign bank_ack     = bus_ack[bank_index];

  assign bus_write = write_q;
  assign bus_addr  = addr_q[11:0];
  assign bus_wdata = wdata_q;

  // ---------------------------------------------------------------------------
  // Top registers
  // ---------------------------------------------------------------------------

  assign top_value[0] = IdValue;
  assign top_value[1] = {31'd0, lookup_enable};
  assign top_value[2] = {15'd0, credit_overflow, bus_init, bus_pending};
  assign top_value[3] = {26'd0, credits};

  assign control_write  = (state == Access) & write_q & top_register & (addr_q[1:0] == 2'd1);
  assign clear_overflow = (state == Access) & write_q & top_register & (addr_q[1:0] == 2'd2) & wdata_q[16];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lookup_enable <= 1'b0;
    end else if (control_write) begin
      lookup_enable <= wdata_q[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------

  // An access whose request fell while it ran is still completed, but
  // raises no done. The request that follows a management reset then
  // waits for it and gets a done of its own.
  assign finish  = ((state == Access) & ~bank_region) | ((state == BankWait) & bank_ack);
  assign respond = finish & ~abandon_q & request_seen;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state     <= Idle;
      done      <= 1'b0;
      abandon_q <= 1'b0;
      bus_req   <= '0;
    end else begin
      if (accept)
        state <= Access;
      else if ((state == Access) && bank_region)
        state <= BankWait;
      else if (finish)
        state <= Idle;

      if (respond)
        done <= 1'b1;
      else if (!request_seen)
        done <= 1'b0;

      if (finish)
        abandon_q <= 1'b0;
      else if ((state != Idle) && !request_seen)
        abandon_q <= 1'b1;

      bus_req <= {8{(state == Access) & bank_region}} & (8'd1 << bank_index);
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  assign read_value = bank_region ? bus_rdata[bank_index] : ({32{top_register}} & top_value[addr_q[1:0]]);

  clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (respond),
    .test_enable (scan_enable),
    .gated_clk   (read_clk)
  );

  // Loaded with done, so it stays still while the management side reads it
  always_ff @(posedge read_clk) begin
    read_data <= {32{~write_q}} & read_value;
  end

endmodule
