// =============================================================================
// lookup_bank_tb.sv  Testbench of one lookup bank at its own ports
// =============================================================================

module lookup_bank_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import indexer_tb_pkg::*;

  // The scoreboard keeps the tables of its bank 0 for the bank under test.
  localparam int BANK          = 0;
  localparam int QUEUE_ENTRIES = 6;
  localparam int MERGE_ENTRIES = 6;
  localparam int BUS_LIMIT     = 2000;

  // Entries that the bank can hold past its pipeline: the hit FIFO at its
  // largest allowed depth, the output register and the merge buffer
  localparam int ENTRY_ROOM = 32 + 1 + MERGE_ENTRIES;

  // ===========================================================================
  // Device under test
  // ===========================================================================

  wire         core_clk;
  logic        core_rst_n     = 1'b0;
  logic        lookup_valid   = 1'b0;
  logic        lookup_present = 1'b0;
  logic [31:0] lookup_key     = '0;
  wire         lookup_credit;
  wire         entry_valid;
  wire         entry_last;
  wire  [2:0]  entry_count;
  wire  [63:0] entry_id;
  logic        entry_credit   = 1'b0;
  logic        bus_req        = 1'b0;
  logic        bus_write      = 1'b0;
  logic [11:0] bus_addr       = '0;
  logic [31:0] bus_wdata      = '0;
  wire         bus_ack;
  wire  [31:0] bus_rdata;
  wire         bus_pending;
  wire         bus_init;
  logic        scan_enable    = 1'b0;
  logic [3:0]  scan_in        = '0;
  wire  [3:0]  scan_out;

  lookup_bank dut (.*);

  indexer_tb_clock core_clock (.clk(core_clk));

  real core_period_ns = DEFAULT_PERIOD_NS;

  // ===========================================================================
  // Reporting
  // ===========================================================================

  string test_name = "bank";
  bit    failed    = 1'b0;
  bit    stopping  = 1'b0;

  function automatic void fail(string reason);
    if (stopping)
      return;
    $display("BENCH FAIL %s (test %s, %0.3f ns)", reason, test_name, $realtime);
    failed   = 1'b1;
    stopping = 1'b1;
    $finish;
  endfunction

  function automatic void note(string text);
    $display("note: %s", text);
  endfunction

  // The limit is counted in core cycles, but kept in time so that it also
  // ends a run whose clock has stopped.
  localparam longint WATCHDOG_CYCLES = 225_000;

  initial begin : watchdog
    forever begin
      #1000;
      if ($realtime > WATCHDOG_CYCLES * core_period_ns)
        fail("watchdog expired");
    end
  end

  // ===========================================================================
  // Port state
  // ===========================================================================

  typedef struct {
    logic [31:0] key;
    bit          present;
  } lookup_t;

  indexer_model model = new();

  longint      cycle          = 0;
  bit          checks         = 1'b0;

  // Lookup side
  lookup_t     send_queue [$];
  int          lookup_credits = QUEUE_ENTRIES;
  int          traffic_gap    = 0;
  longint      events_sent    = 0;
  longint      events_done    = 0;

  // Entry side, as the merge buffer would take them
  logic [67:0] expected [$];
  int          outstanding    = 0;
  longint      credit_due [$];
  bit          credit_hold    = 1'b0;
  int          credit_latency = 1;
  longint      entries_seen   = 0;
  logic [67:0] fields_before;
  logic [1:0]  reset_history  = '0;

  // Bus master
  bit          bus_request    = 1'b0;
  bit          bus_open       = 1'b0;
  bit          bus_done       = 1'b0;
  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [31:0] bus_result;

  // An entry must match the next one expected in every field, lanes above
  // its count included.
  function automatic void take_entry();
    logic [67:0] want;
    entries_seen++;
    entry_holds_id: assert (entry_last || entry_count != 3'd0)
      else $error("BENCH FAIL an entry without entry_last holds no ID");
    if (expected.size() == 0) begin
      fail("an entry with no lookup in flight");
      return;
    end
    want = expected.pop_front();
    if ({entry_last, entry_count, entry_id} !== want)
      fail($sformatf("entry %0d: last %b count %0d IDs %016h, expected last %b count %0d IDs %016h",
                     entries_seen, entry_last, entry_count, entry_id, want[67], want[66:64], want[63:0]));
    if (entry_last)
      events_done++;
    outstanding++;
    if (outstanding > MERGE_ENTRIES)
      fail($sformatf("%0d entries outstanding against %0d merge buffer credits", outstanding, MERGE_ENTRIES));
    credit_due.push_back(cycle + longint'(credit_latency) - 1);
  endfunction

  always @(posedge core_clk) begin
    logic [67:0] entries [$];
    lookup_t item;
    bit drive;

    cycle++;

    // Outputs
    if (checks) begin
      if ($isunknown({entry_valid, lookup_credit, bus_ack, bus_pending, bus_init}))
        fail("a control output is unknown");
      if (entry_valid)
        take_entry();
      // Fields held between entries. The bank registers its reset, so the
      // check starts at the second edge after the release.
      if (reset_history == 2'b11)
        entry_fields_held: assert (entry_valid || {entry_last, entry_count, entry_id} === fields_before)
          else $error("BENCH FAIL entry fields changed while entry_valid is low");
      if (lookup_credit) begin
        lookup_credits++;
        if (lookup_credits > QUEUE_ENTRIES)
          fail("lookup_credit returned for no event");
      end
      if (bus_ack) begin
        if (!bus_open)
          fail("bus_ack without a request");
        bus_open   = 1'b0;
        bus_result = bus_rdata;
        bus_done   = 1'b1;
      end
    end
    fields_before = {entry_last, entry_count, entry_id};
    reset_history = {reset_history[0], core_rst_n};

    // Merge buffer credits
    drive = 1'b0;
    if (!credit_hold && credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      outstanding--;
      drive = 1'b1;
    end
    entry_credit <= drive;

    // Lookups, one a cycle against the input queue's credits
    drive = 1'b0;
    if (checks && send_queue.size() > 0 && lookup_credits > 0
        && !(traffic_gap > 0 && random_percent(traffic_gap))) begin
      item = send_queue.pop_front();
      model.bank_entry_list(BANK, item.key, item.present, entries);
      foreach (entries[i])
        expected.push_back(entries[i]);
      lookup_credits--;
      events_sent++;
      drive = 1'b1;
      lookup_present <= item.present;
      lookup_key     <= item.key;
    end
    lookup_valid <= drive;

    // Bus, one request at a time and none while the bank initializes
    bus_req <= 1'b0;
    if (checks && bus_request && !bus_open && !bus_init) begin
      bus_req     <= 1'b1;
      bus_write   <= request_write;
      bus_addr    <= request_address;
      bus_wdata   <= request_data;
      bus_open     = 1'b1;
      bus_request  = 1'b0;
    end
  end

  // ===========================================================================
  // Helpers
  // ===========================================================================

  task automatic start_up();
    model.clear_tables();
    repeat (4) @(posedge core_clk);
    #0.05;
    core_rst_n = 1'b1;
    @(posedge core_clk);
    #0.05;
    checks = 1'b1;
  endtask

  task automatic bus_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waited;
    bus_done        = 1'b0;
    request_write   = write;
    request_address = address;
    request_data    = data;
    bus_request     = 1'b1;
    waited          = 0;
    while (!bus_done) begin
      @(posedge core_clk);
      waited++;
      if (waited > BUS_LIMIT)
        fail($sformatf("no bus_ack within %0d cycles for the %0s of %03h", BUS_LIMIT,
                       write ? "write" : "read", address));
    end
    rdata = bus_result;
  endtask

  // A posted SRAM write lands before the next lookup is sent.
  task automatic write_word(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    if (model.model_write(bank_base(BANK) + 16'(address), data) == -2)
      fail($sformatf("bench error: commit to %03h over staging words it never wrote", address));
    bus_access(1'b1, address, data, rdata);
    while (bus_pending)
      @(posedge core_clk);
  endtask

  task automatic check_word(logic [11:0] address);
    logic [31:0] rdata;
    logic [31:0] want;
    want = model.model_read(bank_base(BANK) + 16'(address));
    bus_access(1'b0, address, '0, rdata);
    if (rdata !== want)
      fail($sformatf("read of %03h gave %08h, expected %08h", address, rdata, want));
  endtask

  task automatic write_row(int region, int row, logic [63:0] value);
    write_word(12'(region + 2 * row), value[31:0]);
    write_word(12'(region + 2 * row + 1), value[63:32]);
  endtask

  task automatic write_node(int node, logic [31:0] bounds [7]);
    for (int k = 0; k < 7; k++)
      write_word(12'(12'h200 + 8 * node + k), bounds[k]);
  endtask

  // Waits until every lookup has left and every credit is back.
  task automatic drain(int limit = 100000);
    longint start;
    start = cycle;
    while (send_queue.size() > 0 || expected.size() > 0 || outstanding > 0 || bus_pending) begin
      @(posedge core_clk);
      if (cycle - start > limit)
        fail($sformatf("%0d entries still expected after %0d cycles", expected.size(), limit));
    end
    if (events_done != events_sent)
      fail($sformatf("%0d events sent, %0d ended", events_sent, events_done));
    if (lookup_credits != QUEUE_ENTRIES)
      fail($sformatf("%0d input queue credits back of %0d", lookup_credits, QUEUE_ENTRIES));
    repeat (4) @(posedge core_clk);
  endtask

  task automatic send(logic [31:0] key, bit present = 1'b1);
    lookup_t item;
    item.key     = key;
    item.present = present;
    send_queue.push_back(item);
  endtask

  function automatic logic [15:0] slot_pointer(int slot);
    return make_pointer(1 + slot % 2, 1 + slot);
  endfunction

  // ===========================================================================
  // Flop tables
  // ===========================================================================

  // Every word is written, then read after all the others were written,
  // once with random data and once with its complement.
  task automatic test_flop_tables();
    logic [11:0] words [$];
    logic [31:0] data [$];
    for (int k = 0; k < 7; k++)
      words.push_back(12'(k));
    for (int r = 0; r < 8; r++)
      words.push_back(12'(12'h008 + r));
    for (int index = 0; index < 64; index++)
      if (index % 8 != 7)
        words.push_back(12'(12'h040 + index));
    for (int index = 0; index < 64; index++)
      words.push_back(12'(12'h080 + index));
    foreach (words[i])
      data.push_back(random32());
    for (int pass = 0; pass < 2; pass++) begin
      foreach (words[i])
        write_word(words[i], pass == 0 ? data[i] : ~data[i]);
      foreach (words[i])
        check_word(words[i]);
    end
    for (int k = 0; k < 8; k++) begin
      check_word(12'(12'h047 + 8 * k));
      check_word(12'(12'h010 + k));
    end
    note($sformatf("flop tables: %0d words written twice and read back", words.size()));
  endtask

  // ===========================================================================
  // Comparators
  // ===========================================================================

  // Keys one bit away from each boundary settle each compare at every level
  // of its comparator tree. Each stage is taken with a boundary set and its
  // complement, so every bit is compared both ways.
  task automatic compare_stage(int stage);
    logic [31:0] values [7];
    logic [31:0] bounds [7];
    foreach (values[k])
      values[k] = random32();
    for (int polarity = 0; polarity < 2; polarity++) begin
      foreach (bounds[k])
        bounds[k] = polarity == 0 ? values[k] : ~values[k];
      case (stage)
        0: for (int k = 0; k < 7; k++) write_word(12'(k), bounds[k]);
        1: for (int k = 0; k < 7; k++) write_word(12'(12'h078 + k), bounds[k]);
        default: write_node(63, bounds);
      endcase
      foreach (bounds[k])
        for (int bit_index = 0; bit_index < 32; bit_index++)
          send(bounds[k] ^ (32'd1 << bit_index));
      drain();
    end
    // Zero boundaries take slot 7 and lead on to the next stage.
    for (int k = 0; k < 7; k++)
      bounds[k] = '0;
    case (stage)
      0: for (int k = 0; k < 7; k++) write_word(12'(k), 32'h0);
      1: for (int k = 0; k < 7; k++) write_word(12'(12'h078 + k), 32'h0);
      default: write_node(63, bounds);
    endcase
  endtask

  task automatic test_compare();
    logic [63:0] row;
    for (int level = 0; level < LEVELS; level++)
      for (int r = 1; r <= 8; r++)
        write_row(12'h800 + 12'h200 * level, r, list_word(BANK, level, r));
    for (int slot = 0; slot < 8; slot++) begin
      write_word(12'(12'h008 + slot), 32'(slot_pointer(slot)));
      write_word(12'(12'h0B8 + slot), 32'(slot_pointer(slot)));
    end
    for (int half = 0; half < 2; half++) begin
      for (int lane = 0; lane < 4; lane++)
        row[16*lane +: 16] = slot_pointer(4 * half + lane);
      write_row(12'h400, 126 + half, row);
    end
    for (int stage = 0; stage < 3; stage++)
      compare_stage(stage);
    note("compare: three stages, seven boundaries each, every bit both ways");
  endtask

  // ===========================================================================
  // Second-level pointers
  // ===========================================================================

  // A sorted tree reaches every second-level slot. Its pointers carry long
  // lists of 1 to 254 IDs, then their complements, over level 2 rows that
  // are all written, so every pointer bit is read both ways.
  task automatic test_level2_pointers();
    logic [31:0] root [7];
    logic [31:0] node [8][7];
    logic [31:0] low, high;
    logic [15:0] values [64];
    for (int row = 0; row < 256; row++)
      write_row(12'hA00, row, list_word(BANK, 1, row));
    for (int k = 0; k < 7; k++)
      root[k] = 32'((k + 1) * 32'h2000_0000) + (random32() & 32'h00FF_FFFF);
    for (int k = 0; k < 7; k++)
      write_word(12'(k), root[k]);
    for (int r = 0; r < 8; r++) begin
      low  = r == 0 ? 32'h0 : root[r - 1];
      high = r == 7 ? 32'hFFFF_FFFF : root[r] - 1;
      for (int k = 0; k < 7; k++) begin
        node[r][k] = low + 32'(k + 1) * ((high - low) / 8) + (random32() & 32'hFFFF);
        write_word(12'(12'h040 + 8 * r + k), node[r][k]);
      end
    end
    foreach (values[index])
      values[index] = {8'(1 + random_below(254)), 8'(random32())};
    for (int polarity = 0; polarity < 2; polarity++) begin
      foreach (values[index])
        write_word(12'(12'h080 + index), 32'(polarity == 0 ? values[index] : ~values[index]));
      for (int r = 0; r < 8; r++)
        for (int slot = 0; slot < 8; slot++)
          send(slot == 0 ? node[r][0] - 1 : node[r][slot - 1]);
      drain();
    end
    // Back to an empty tree
    for (int k = 0; k < 7; k++)
      write_word(12'(k), 32'h0);
    for (int r = 0; r < 8; r++)
      for (int k = 0; k < 7; k++)
        write_word(12'(12'h040 + 8 * r + k), 32'h0);
    note("level-2 pointers: every slot with long lists, both ways");
  endtask

  // ===========================================================================
  // Beats, entries and the hit FIFO watermark
  // ===========================================================================

  // With an empty tree every key takes root pointer 7, second-level pointer
  // 63 and lane 3 of pointer row 127.
  task automatic set_counts(int level1, int level2, int level3);
    write_word(12'h00F, 32'(make_pointer(level1, 1)));
    write_word(12'h0BF, 32'(make_pointer(level2, 0)));
    write_row(12'h400, 127, {make_pointer(level3, 1), 48'h0});
  endtask

  // Counts of the stalls: their beats write one, two and three entries, and
  // some end on beats of 5, 6, 9, 10 and 11 IDs.
  int stall_counts [8][3] = '{'{127, 0, 0}, '{127, 127, 127}, '{40, 40, 37}, '{40, 40, 38},
                              '{40, 40, 39}, '{127, 127, 0}, '{45, 41, 0}, '{57, 0, 46}};

  task automatic test_entries();
    logic [2:0] filled;
    logic [2:0] sizes;
    int entries;

    // One beat of every size from 0 to 12 IDs, and absent attributes
    for (int total = 0; total <= 12; total++) begin
      set_counts(total > 4 ? 4 : total, total > 8 ? 4 : total > 4 ? total - 4 : 0, total > 8 ? total - 8 : 0);
      repeat (3)
        send(random32());
      send(random32(), 1'b0);
      drain();
    end

    // The merge holds its credits while long lists queue, so the hit FIFO
    // fills to its watermark. Entries past the pipeline must exceed what the
    // bank can hold.
    filled = '0;
    foreach (stall_counts[i]) begin
      set_counts(stall_counts[i][0], stall_counts[i][1], stall_counts[i][2]);
      credit_hold = 1'b1;
      repeat (6)
        send(random32());
      repeat (400) @(posedge core_clk);
      model.bank_entries(BANK, 32'h0, 1'b1, entries, sizes);
      if (6 * entries > ENTRY_ROOM)
        filled |= sizes;
      credit_hold = 1'b0;
      drain();
    end
    if (filled != 3'b111)
      fail($sformatf("beats of sizes %03b filled the hit FIFO, not all three", filled));
    note("entries: beats of 0 to 12 IDs, hit FIFO filled by beats of one, two and three entries");
  endtask

  // ===========================================================================
  // Random traffic
  // ===========================================================================

  task automatic test_random();
    logic [31:0] bounds [7];
    logic [31:0] pool [$];
    for (int level = 0; level < LEVELS; level++)
      for (int r = 0; r < 8; r++)
        write_row(12'h800 + 12'h200 * level, r, list_word(BANK, level, r));
    sorted_bounds(bounds);
    for (int k = 0; k < 7; k++) begin
      write_word(12'(k), bounds[k]);
      pool.push_back(bounds[k]);
      pool.push_back(bounds[k] - 1);
    end
    for (int r = 0; r < 8; r++)
      write_word(12'(12'h008 + r), 32'(make_pointer(random_below(21), random_below(8))));
    for (int r = 0; r < 8; r++) begin
      sorted_bounds(bounds);
      for (int k = 0; k < 7; k++)
        write_word(12'(12'h040 + 8 * r + k), bounds[k]);
      for (int slot = 0; slot < 8; slot++)
        write_word(12'(12'h080 + 8 * r + slot), 32'(make_pointer(random_below(21), random_below(8))));
    end
    for (int round = 0; round < 8; round++) begin
      credit_latency = random_range(1, 8);
      traffic_gap    = random_range(0, 30);
      repeat (150)
        send(random_percent(50) ? pool[random_below(pool.size())] : random32(), random_percent(90));
      repeat (random_range(0, 300)) @(posedge core_clk);
      credit_hold = random_percent(50);
      repeat (random_range(0, 200)) @(posedge core_clk);
      credit_hold = 1'b0;
      drain();
    end
    traffic_gap    = 0;
    credit_latency = 1;
    note($sformatf("random: %0d events in all", events_sent));
  endtask

  function automatic void sorted_bounds(output logic [31:0] bounds [7]);
    logic [31:0] value;
    foreach (bounds[k])
      bounds[k] = random32();
    for (int i = 1; i < 7; i++)
      for (int j = i; j > 0 && bounds[j - 1] > bounds[j]; j--) begin
        value         = bounds[j];
        bounds[j]     = bounds[j - 1];
        bounds[j - 1] = value;
      end
  endfunction

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin : run
    int seed;
    core_period_ns = run_period_ns();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "bank";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_seed(seed);
    start_up();
    test_flop_tables();
    test_compare();
    test_level2_pointers();
    test_entries();
    test_random();
    note($sformatf("%s: %0d events, %0d entries, %0d cycles", test_name, events_sent, entries_seen, cycle));
    note($sformatf("core_clk period %0.4f ns over %0d cycles",
                   real'(core_clock.last_rise - core_clock.first_rise) / 1000.0 / real'(core_clock.rises - 1),
                   core_clock.rises - 1));
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
