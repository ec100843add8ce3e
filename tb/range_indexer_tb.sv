// =============================================================================
// range_indexer_tb.sv  Self-checking testbench of the indexer top
// =============================================================================

module range_indexer_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import indexer_tb_pkg::*;

  localparam int CREDIT_LIMIT = 63;
  localparam int FAST_ACCESS  = 32;
  localparam int SLOW_ACCESS  = 40000;
  localparam int INIT_CYCLES  = 256;
  localparam int CASE_WORDS   = 1 << 17;

  // Traffic sources
  localparam int TRAFFIC_QUEUE    = 0;
  localparam int TRAFFIC_WORKLOAD = 1;
  localparam int TRAFFIC_RANDOM   = 2;

  // Case file opcodes
  localparam logic [31:0] OP_END   = 32'd0;
  localparam logic [31:0] OP_WRITE = 32'd1;
  localparam logic [31:0] OP_READ  = 32'd2;
  localparam logic [31:0] OP_EVENT = 32'd3;
  localparam logic [31:0] OP_SYNC  = 32'd4;
  localparam logic [31:0] OP_IDLE  = 32'd5;
  localparam logic [31:0] OP_CASE  = 32'd6;
  localparam logic [31:0] OP_HOLD  = 32'd7;

  // ===========================================================================
  // Device under test
  // ===========================================================================

  wire          core_clk;
  logic         mgmt_clk      = 1'b0;
  logic         core_rst_n    = 1'b1;
  logic         mgmt_rst_n    = 1'b1;
  logic         ev_valid      = 1'b0;
  wire          ev_ready;
  logic [15:0]  ev_tag        = '0;
  logic [7:0]   ev_attr_valid = '0;
  logic [255:0] ev_attr       = '0;
  wire          hit_valid;
  wire          hit_last;
  wire  [15:0]  hit_tag;
  wire  [3:0]   hit_count;
  wire  [127:0] hit_id;
  logic         hit_credit    = 1'b0;
  logic         reg_req       = 1'b0;
  logic         reg_write     = 1'b0;
  logic [15:0]  reg_addr      = '0;
  logic [31:0]  reg_wdata     = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         scan_enable   = 1'b0;
  logic         scan_mode     = 1'b0;
  logic [34:0]  scan_in       = '0;
  wire  [34:0]  scan_out;

  range_indexer dut (.*);

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // The core clock runs at +period_ns, from constant delays only.
  indexer_tb_clock core_clock (.clk(core_clk));

  real core_period_ns = DEFAULT_PERIOD_NS;

  // The management clock runs at 5.001 ns, high for 2.5 ns and low for
  // 2.501 ns. At exactly 5 ns and a core period of 0.8 ns, the two clocks'
  // edges would meet again every 20 ns, and the crossings would see only
  // four phases. 5001 ps shares no factor with 800 or 889 ps, so the edges
  // step through every picosecond of either core period, and the phases
  // repeat after 5001 core cycles.
  localparam int  MGMT_PERIOD_PS = 5001;
  localparam real MGMT_PERIOD_NS = 5.001;

  // Both resets fall at time zero, so that the synchronizers are cleared
  // before the first clock edge whatever state the flops start in.
  initial begin
    core_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
  end

  initial
    forever begin
      #2.5   mgmt_clk = 1'b1;
      #2.501 mgmt_clk = 1'b0;
    end

  // ===========================================================================
  // Reporting
  // ===========================================================================

  string  test_name       = "random";
  bit     failed          = 1'b0;
  bit     stopping        = 1'b0;
  longint watchdog_cycles = 450_000;

  // A miss is reported and the run goes on, a failure ends it.
  function automatic void miss(string reason);
    $display("BENCH FAIL %s (test %s, %0.3f ns)", reason, test_name, $realtime);
    failed = 1'b1;
  endfunction

  function automatic void fail(string reason);
    if (stopping)
      return;
    miss(reason);
    stopping = 1'b1;
    $finish;
  endfunction

  function automatic void note(string text);
    $display("note: %s", text);
  endfunction

  // The limit is counted in core cycles, but kept in time so that it also
  // ends a run whose clock has stopped.
  initial begin : watchdog
    forever begin
      #1000;
      if ($realtime > watchdog_cycles * core_period_ns)
        fail("watchdog expired");
    end
  end

  // ===========================================================================
  // Core domain state
  // ===========================================================================

  typedef struct {
    logic [15:0] tag;
    logic [7:0]  present;
    logic [31:0] key [BANKS];
  } stimulus_t;

  typedef struct {
    logic [15:0] tag;
    logic [7:0]  present;
    logic [31:0] key [BANKS];
    longint      accepted;
    int          first_open [BANKS];
  } flight_t;

  longint      core_cycle         = 0;
  bit          core_reset_active  = 1'b1;
  bit          core_release_due   = 1'b0;
  longint      core_release_cycle = -1000;
  realtime     core_release_time  = 0;
  bit          output_checks      = 1'b0;
  bit          ev_ready_forbidden = 1'b1;
  bit          reset_credit_noise = 1'b0;

  // Edges since core_rst_n fell, until the outputs have fallen
  bit          core_entering      = 1'b0;
  int          core_entry_edges   = 0;
  realtime     core_reset_time    = -1.0;
  int          entry_pulses       = 0;
  int          entry_late_falls   = 0;
  int          entry_events       = 0;
  int          entry_beats        = 0;

  // Event source
  stimulus_t   send_queue [$];
  stimulus_t   workload_events [$];
  stimulus_t   file_events [$];
  stimulus_t   presented;
  bit          presenting         = 1'b0;
  int          traffic_mode       = TRAFFIC_QUEUE;
  bit          traffic_pause      = 1'b0;
  int          traffic_gap        = 0;
  int          present_all        = 100;
  bit          limit_hits         = 1'b0;
  logic [7:0]  force_present      = 8'h00;
  int          workload_position  = 0;
  logic [15:0] next_tag           = 16'h0100;
  logic [31:0] key_pool [BANKS][$];

  // Events in flight and their beats
  flight_t     inflight [$];
  logic [15:0] got [$];
  longint      accepted_events    = 0;
  longint      completed_events   = 0;
  longint      beats_seen         = 0;
  longint      first_accept_cycle = -1;
  int          latency_max        = 0;

  // Measured window
  longint      window_start       = -1;
  longint      window_end         = -1;
  longint      window_accepted    = 0;
  int          window_latency     = 0;

  // Last beat and last edge with ev_ready high
  logic [15:0]  idle_tag;
  logic [127:0] idle_id;
  bit           idle_held  = 1'b0;
  realtime      ready_time = -1.0;

  // Counting stage beyond the hit link
  int          credit_pool        = 16;
  int          credit_start       = 8;
  int          credit_latency     = 2;
  bit          credit_hold        = 1'b0;
  int          credit_grant_left  = 0;
  int          credit_swallow     = 0;
  longint      credit_due [$];
  int          credit_bound       = 0;
  bit          overflow_possible  = 1'b0;
  int          credit_early       = 0;
  bit          extra_credit_armed = 1'b0;
  longint      extra_credit_cycle = -1;
  int          last_latency       = 0;

  // A credit driven this many edges after an event's acceptance reaches the
  // counter in the same cycle as that event's beat, when nothing holds it.
  localparam int BEAT_CREDIT_LEAD = 12;

  // Entries that a bank can hold past its pipeline: the hit FIFO at its
  // largest allowed depth, the output register and the merge buffer
  localparam int BANK_ENTRY_ROOM = 32 + 1 + 6;
  logic [2:0]  watermark_cover [BANKS];

  // ===========================================================================
  // Scoreboard
  // ===========================================================================

  indexer_model model = new();

  // Per bank, the oldest change that an event in flight may not see yet
  function automatic void open_floor(output int floor [BANKS]);
    for (int bank = 0; bank < BANKS; bank++)
      floor[bank] = model.first_uncommitted(bank);
    foreach (inflight[i])
      for (int bank = 0; bank < BANKS; bank++)
        if (inflight[i].first_open[bank] < floor[bank])
          floor[bank] = inflight[i].first_open[bank];
  endfunction

  function automatic void prune();
    int floor [BANKS];
    open_floor(floor);
    model.prune_changes(floor);
  endfunction

  function automatic void accept(stimulus_t stimulus);
    flight_t event_record;
    if (core_entering) begin
      entry_events++;
      return;
    end
    event_record.tag      = stimulus.tag;
    event_record.present  = stimulus.present;
    event_record.key      = stimulus.key;
    event_record.accepted = core_cycle;
    for (int bank = 0; bank < BANKS; bank++)
      event_record.first_open[bank] = model.first_uncommitted(bank);
    inflight.push_back(event_record);
    accepted_events++;
    if (extra_credit_armed) begin
      extra_credit_cycle = core_cycle + BEAT_CREDIT_LEAD;
      extra_credit_armed = 1'b0;
    end
    if (first_accept_cycle < 0)
      first_accept_cycle = core_cycle;
    if (core_cycle >= window_start && core_cycle < window_end)
      window_accepted++;
  endfunction

  function automatic void report_event(flight_t event_record);
    logic [15:0] hits [$];
    logic [15:0] expected [$];
    string text;
    int first;
    for (int bank = 0; bank < BANKS; bank++) begin
      model.bank_lookup(bank, event_record.key[bank], event_record.present[bank], hits);
      text = {text, $sformatf(" %0d", hits.size())};
      foreach (hits[i])
        expected.push_back(hits[i]);
    end
    first = 0;
    while (first < expected.size() && first < got.size() && expected[first] === got[first])
      first++;
    $display("event %04h: present %02h, got %0d IDs, expected %0d (banks:%s)",
             event_record.tag, event_record.present, got.size(), expected.size(), text);
    for (int i = first; i < first + 8; i++)
      $display("  ID %0d: got %0s, expected %0s", i,
               i < got.size() ? $sformatf("%04h", got[i]) : "none",
               i < expected.size() ? $sformatf("%04h", expected[i]) : "none");
    fail($sformatf("event %04h: IDs differ from ID %0d on", event_record.tag, first));
  endfunction

  function automatic void check_event(flight_t event_record);
    int positions [$];
    int reached [$];
    int ends [$];
    bit known;
    positions.push_back(0);
    for (int bank = 0; bank < BANKS && positions.size() > 0; bank++) begin
      reached.delete();
      foreach (positions[i]) begin
        model.bank_match(bank, event_record.key[bank], event_record.present[bank],
                   event_record.first_open[bank], got, positions[i], ends);
        foreach (ends[j]) begin
          known = 1'b0;
          foreach (reached[k])
            if (reached[k] == ends[j])
              known = 1'b1;
          if (!known)
            reached.push_back(ends[j]);
        end
      end
      positions = reached;
    end
    foreach (positions[i])
      if (positions[i] == got.size())
        return;
    report_event(event_record);
  endfunction

  function automatic void take_beat();
    flight_t head;
    int count;
    int latency;
    logic [15:0] lane_id;
    beats_seen++;
    if (core_entering)
      entry_beats++;
    if (credit_bound <= 0)
      fail("hit_valid rose without a credit");
    credit_bound--;
    credit_due.push_back(core_cycle + credit_latency - 1);
    if ($isunknown({hit_last, hit_tag, hit_count, hit_id})) begin
      fail("a beat has unknown fields");
      return;
    end
    if (inflight.size() == 0) begin
      fail($sformatf("beat with tag %04h while no event is in flight", hit_tag));
      return;
    end
    head  = inflight[0];
    count = int'(hit_count);
    if (hit_tag !== head.tag)
      fail($sformatf("beat with tag %04h, the oldest event has tag %04h", hit_tag, head.tag));
    if (count > 8)
      fail($sformatf("beat of event %04h with hit_count %0d", head.tag, count));
    if (count == 0 && !hit_last)
      fail($sformatf("empty beat of event %04h that is not its last", head.tag));
    for (int lane = 0; lane < 8; lane++) begin
      lane_id = hit_id[16*lane +: 16];
      if (lane < count)
        got.push_back(lane_id);
      else if (lane_id !== 16'h0000)
        fail($sformatf("beat of event %04h: lane %0d above hit_count %0d is %04h",
                       head.tag, lane, count, lane_id));
    end
    if (!hit_last)
      return;
    check_event(head);
    // The beat was put on the link by the edge before this one.
    latency = int'(core_cycle - head.accepted - 1);
    last_latency = latency;
    if (latency > latency_max)
      latency_max = latency;
    if (head.accepted >= window_start && head.accepted < window_end && latency > window_latency)
      window_latency = latency;
    void'(inflight.pop_front());
    got.delete();
    completed_events++;
    if (completed_events % 64 == 0)
      prune();
  endfunction

  // ===========================================================================
  // Event source
  // ===========================================================================

  function automatic void random_stimulus(output stimulus_t stimulus);
    logic [31:0] value;
    int counts [BANKS];
    int total;
    int bank;
    value = random32();
    stimulus.tag     = next_tag;
    stimulus.present = (random_percent(present_all) ? 8'hFF : value[7:0]) | force_present;
    next_tag++;
    for (int b = 0; b < BANKS; b++) begin
      if (key_pool[b].size() > 0 && random_percent(85))
        stimulus.key[b] = key_pool[b][random_below(key_pool[b].size())];
      else
        stimulus.key[b] = random32();
    end
    if (!limit_hits)
      return;
    total = 0;
    for (int b = 0; b < BANKS; b++) begin
      counts[b] = model.bank_hit_count(b, stimulus.key[b], stimulus.present[b]);
      if (counts[b] > 4) begin
        stimulus.present[b] = 1'b0;
        counts[b] = 0;
      end
      total += counts[b];
    end
    while (total > 8) begin
      bank = random_below(BANKS);
      if (force_present[bank])
        continue;
      total -= counts[bank];
      counts[bank] = 0;
      stimulus.present[bank] = 1'b0;
    end
  endfunction

  function automatic void next_stimulus();
    if (send_queue.size() > 0) begin
      presented  = send_queue.pop_front();
      presenting = 1'b1;
      return;
    end
    if (traffic_mode == TRAFFIC_WORKLOAD && workload_events.size() > 0) begin
      presented     = workload_events[workload_position % workload_events.size()];
      presented.tag = next_tag;
      next_tag++;
      workload_position++;
      presenting = 1'b1;
    end else if (traffic_mode == TRAFFIC_RANDOM) begin
      random_stimulus(presented);
      presenting = 1'b1;
    end
  endfunction

  // ===========================================================================
  // Core domain monitor and drivers
  // ===========================================================================

  task automatic link_edge();
    logic drive_credit;
    logic [31:0] value;
    bit drive_event;

    if (output_checks) begin
      if (ev_ready !== 1'b0 && ev_ready !== 1'b1)
        fail("ev_ready is unknown");
      if (hit_valid !== 1'b0 && hit_valid !== 1'b1)
        fail("hit_valid is unknown");
      if (ev_ready === 1'b1 && core_cycle <= core_release_cycle + INIT_CYCLES)
        fail($sformatf("ev_ready high %0d cycles after the core reset's release",
                       core_cycle - core_release_cycle));
      if (ev_ready === 1'b1 && ev_ready_forbidden)
        fail("ev_ready high while lookups are disabled");
    end

    // Beats, and idle outputs: hit_last and hit_count zero, hit_tag and
    // hit_id holding the last beat's values
    if (hit_valid === 1'b1) begin
      take_beat();
      idle_tag  = hit_tag;
      idle_id   = hit_id;
      idle_held = 1'b1;
    end else if (output_checks && hit_valid === 1'b0) begin
      if (hit_last !== 1'b0 || hit_count !== 4'd0)
        fail("hit_last or hit_count not zero while hit_valid is low");
      if (idle_held && (hit_tag !== idle_tag || hit_id !== idle_id))
        fail("hit_tag or hit_id changed while hit_valid is low");
    end
    if (ev_ready === 1'b1)
      ready_time = $realtime;

    // Credits
    if (hit_credit) begin
      if (credit_bound >= CREDIT_LIMIT)
        overflow_possible = 1'b1;
      else
        credit_bound++;
    end
    drive_credit = 1'b0;
    if (!credit_hold) begin
      if (credit_grant_left > 0) begin
        drive_credit = 1'b1;
        credit_grant_left--;
      end else begin
        while (credit_due.size() > 0 && credit_due[0] <= core_cycle && !drive_credit) begin
          void'(credit_due.pop_front());
          if (credit_swallow > 0)
            credit_swallow--;
          else
            drive_credit = 1'b1;
        end
      end
    end
    if (core_cycle == extra_credit_cycle)
      drive_credit = 1'b1;
    hit_credit <= drive_credit;

    // Events
    if (ev_valid && ev_ready === 1'b1) begin
      accept(presented);
      presenting = 1'b0;
    end
    if (!presenting)
      next_stimulus();
    drive_event = presenting && !traffic_pause && !(traffic_gap > 0 && random_percent(traffic_gap));
    ev_valid <= drive_event;
    if (drive_event) begin
      ev_tag        <= presented.tag;
      ev_attr_valid <= presented.present;
      for (int bank = 0; bank < BANKS; bank++)
        ev_attr[32*bank +: 32] <= presented.key[bank];
    end else if (traffic_gap > 0) begin
      value = random32();
      ev_tag        <= value[15:0];
      ev_attr_valid <= value[23:16];
      ev_attr       <= {8{random32()}};
    end
  endtask

  // The reset is released just after this edge. The counting stage grants
  // its first credit for the third edge after the release, the earliest that
  // the top's synchronized reset lets its counter take.  In test mode the
  // synchronizers are bypassed, and credit_early credits come on the edges
  // before.
  task automatic release_edge();
    core_reset_active  = 1'b0;
    core_release_cycle = core_cycle;
    core_release_time  = $realtime;
    first_accept_cycle = -1;
    reset_credit_noise = 1'b0;
    credit_grant_left  = 0;
    for (int i = 1; i < credit_early; i++)
      credit_due.push_back(core_cycle + longint'(i));
    for (int i = 0; i < credit_pool - credit_early; i++)
      credit_due.push_back(core_cycle + longint'(2 + credit_start + i));
    hit_credit <= credit_early > 0;
  endtask

  always @(posedge core_clk) begin
    core_cycle++;
    if (core_entering)
      core_entry_edge();
    if (core_reset_active) begin
      if (output_checks && (ev_ready !== 1'b0 || hit_valid !== 1'b0))
        fail("ev_ready or hit_valid high at an edge during the core reset");
      if (output_checks && (hit_last !== 1'b0 || hit_count !== 4'd0))
        fail("hit_last or hit_count not zero at an edge during the core reset");
      hit_credit <= reset_credit_noise ? core_cycle[0] : 1'b0;
      if (core_release_due) begin
        core_release_due = 1'b0;
        release_edge();
      end
    end else begin
      if (core_release_due)
        fail("bench error: core reset released before its outputs fell");
      link_edge();
    end
  end

  // ===========================================================================
  // Outputs between edges
  // ===========================================================================

  // Each output is sampled just before and just after every rising edge of
  // its own clock. The value just after an edge is the one left at the end
  // of that edge's time slot, and any change outside such a slot is reported
  // when it happens, so that a pulse between edges is seen as well.
  typedef struct packed {
    logic         ev_ready;
    logic         hit_valid;
    logic         hit_last;
    logic [15:0]  hit_tag;
    logic [3:0]   hit_count;
    logic [127:0] hit_id;
    logic [31:0]  scan_out;
  } core_sample_t;

  typedef struct packed {
    logic         reg_ack;
    logic [31:0]  reg_rdata;
  } mgmt_sample_t;

  realtime      core_edge_time = -1.0;
  realtime      mgmt_edge_time = -1.0;
  core_sample_t core_after;
  mgmt_sample_t mgmt_after;

  // The banks' chains are of no meaning in test mode.
  function automatic core_sample_t core_sample();
    return '{ev_ready, hit_valid, hit_last, hit_tag, hit_count, hit_id,
             scan_mode ? 32'h0 : scan_out[31:0]};
  endfunction

  function automatic mgmt_sample_t mgmt_sample();
    return '{reg_ack, reg_rdata};
  endfunction

  function automatic string core_changes(core_sample_t earlier, core_sample_t later);
    string text;
    if (earlier.ev_ready !== later.ev_ready)
      text = {text, $sformatf(" ev_ready %b to %b", earlier.ev_ready, later.ev_ready)};
    if (earlier.hit_valid !== later.hit_valid)
      text = {text, $sformatf(" hit_valid %b to %b", earlier.hit_valid, later.hit_valid)};
    if (earlier.hit_last !== later.hit_last)
      text = {text, $sformatf(" hit_last %b to %b", earlier.hit_last, later.hit_last)};
    if (earlier.hit_tag !== later.hit_tag)
      text = {text, " hit_tag"};
    if (earlier.hit_count !== later.hit_count)
      text = {text, $sformatf(" hit_count %0d to %0d", earlier.hit_count, later.hit_count)};
    if (earlier.hit_id !== later.hit_id)
      text = {text, " hit_id"};
    if (earlier.scan_out !== later.scan_out)
      text = {text, " scan_out"};
    return text;
  endfunction

  function automatic string mgmt_changes(mgmt_sample_t earlier, mgmt_sample_t later);
    string text;
    if (earlier.reg_ack !== later.reg_ack)
      text = {text, $sformatf(" reg_ack %b to %b", earlier.reg_ack, later.reg_ack)};
    if (earlier.reg_rdata !== later.reg_rdata)
      text = {text, $sformatf(" reg_rdata %08h to %08h", earlier.reg_rdata, later.reg_rdata)};
    return text;
  endfunction

  // Just before each edge
  always @(posedge core_clk) begin
    core_sample_t edge_value;
    edge_value = core_sample();
    if (output_checks && core_edge_time >= 0 && edge_value !== core_after)
      miss($sformatf("core outputs changed between the core_clk edges at %0.3f and %0.3f ns:%s", core_edge_time,
                     $realtime, core_changes(core_after, edge_value)));
    core_edge_time = $realtime;
    core_after     = edge_value;
  end

  always @(posedge mgmt_clk) begin
    mgmt_sample_t edge_value;
    edge_value = mgmt_sample();
    if (output_checks && mgmt_edge_time >= 0 && edge_value !== mgmt_after)
      miss($sformatf("register port outputs changed between the mgmt_clk edges at %0.3f and %0.3f ns:%s", mgmt_edge_time,
                     $realtime, mgmt_changes(mgmt_after, edge_value)));
    mgmt_edge_time = $realtime;
    mgmt_after     = edge_value;
  end

  // Just after each edge, and at any change between edges
  always @(ev_ready, hit_valid, hit_last, hit_tag, hit_count, hit_id, scan_out) begin
    core_sample_t now;
    now = core_sample();
    if ($realtime == core_edge_time)
      core_after = now;
    else if (output_checks && now !== core_after)
      miss($sformatf("a core output changed between core_clk edges:%s", core_changes(core_after, now)));
  end

  always @(reg_ack, reg_rdata) begin
    mgmt_sample_t now;
    now = mgmt_sample();
    if ($realtime == mgmt_edge_time)
      mgmt_after = now;
    else if (output_checks && now !== mgmt_after)
      miss($sformatf("a register port output changed between mgmt_clk edges:%s", mgmt_changes(mgmt_after, now)));
  end

  // The banks' scan outputs are held low outside test mode
  always @(posedge core_clk)
    if (!scan_mode && scan_out[31:0] !== '0)
      miss("a bank scan output is not low outside test mode");

  // ===========================================================================
  // Crossing phases
  // ===========================================================================

  // The phase of a mgmt_clk rising edge is the time since the last core_clk
  // rising edge, in ps. A change of reg_req or reg_ack is seen at the edge
  // after the one that made it, and a reset change is counted at the first
  // edge after it.
  bit     handshake_phases [int];
  bit     reset_phases [int];
  bit     crossing_phases [int];
  int     crossing_edges = 0;
  int     phase_before   = -1;
  logic   req_before     = 1'b0;
  logic   ack_before     = 1'b0;
  int     reset_changes  = 0;
  int     resets_counted = 0;
  longint mgmt_rise      = -1;

  always @(core_rst_n, mgmt_rst_n)
    reset_changes++;

  always @(posedge mgmt_clk) begin
    longint now;
    int phase;
    now   = core_clock.now_ps();
    phase = int'((now - core_clock.last_rise) % longint'(core_clock.generated));
    if (mgmt_rise >= 0 && now - mgmt_rise != MGMT_PERIOD_PS)
      fail($sformatf("mgmt_clk period measured as %0.3f ns", real'(now - mgmt_rise) / 1000.0));
    mgmt_rise = now;
    if (phase_before >= 0 && !$isunknown({reg_req, reg_ack, req_before, ack_before})
        && (reg_req != req_before || reg_ack != ack_before)) begin
      handshake_phases[phase_before] = 1'b1;
      crossing_phases[phase_before]  = 1'b1;
      crossing_edges++;
    end
    if (reset_changes != resets_counted) begin
      reset_phases[phase]    = 1'b1;
      crossing_phases[phase] = 1'b1;
      crossing_edges++;
      resets_counted = reset_changes;
    end
    req_before   = reg_req;
    ack_before   = reg_ack;
    phase_before = phase;
  end

  function automatic void report_clocks();
    note($sformatf("crossing phases: %0d distinct at %0d mgmt_clk edges (register port %0d, resets %0d), 1 ps steps of a %0d ps core period",
                   crossing_phases.num(), crossing_edges, handshake_phases.num(), reset_phases.num(),
                   core_clock.generated));
    if (core_clock.rises > 1)
      note($sformatf("core_clk period %0.4f ns over %0d cycles",
                     real'(core_clock.last_rise - core_clock.first_rise) / 1000.0 / real'(core_clock.rises - 1),
                     core_clock.rises - 1));
  endfunction

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Tasks write the resets away from clock edges.  Inputs that change at an
  // edge are written only by the always blocks, because Verilator runs a
  // nonblocking assignment in a task called from an initial block as a
  // blocking one, which would race the design's flops.

  bit mgmt_reset_active = 1'b1;

  // Edges since mgmt_rst_n fell, until reg_ack has fallen
  bit mgmt_entering    = 1'b0;
  int mgmt_entry_edges = 0;
  int mgmt_pulses      = 0;
  int mgmt_late_falls  = 0;

  // Master state, kept so that a core reset can replay a pending write
  bit          master_write_open = 1'b0;
  logic [15:0] master_address;
  logic [31:0] master_data;
  bit          sram_posted [BANKS];

  // A reset asserted in the time slot of a rising edge of its own clock
  // races the flops and checks of that edge. The clocks' phases sweep, so a
  // fixed offset from the other clock's edge can land there, and the reset
  // is then moved 50 ps later.
  function automatic bit core_edge_now();
    return (core_clock.now_ps() - core_clock.last_rise) % longint'(core_clock.generated) == 0;
  endfunction

  function automatic bit mgmt_edge_now();
    return mgmt_rise >= 0 && (core_clock.now_ps() - mgmt_rise) % MGMT_PERIOD_PS == 0;
  endfunction

  task automatic core_reset_assert();
    if (core_edge_now())
      #0.05;
    core_reset_time  = $realtime;
    core_rst_n       = 1'b0;
    core_entering    = 1'b1;
    core_entry_edges = 0;
  endtask

  // Transfers at the first three core_clk edges after core_rst_n falls are
  // ordinary, except that an event taken is lost. ev_ready, hit_valid,
  // hit_last and hit_count fall together just after the third edge, or the
  // fourth when the fall meets the synchronizer's setup and hold window.
  function automatic void core_entry_edge();
    core_entry_edges++;
    if (core_entry_edges < 4)
      return;
    if (core_entry_edges == 4 && {ev_ready, hit_valid, hit_last, hit_count} !== '0) begin
      entry_late_falls++;
      return;
    end
    if (output_checks && {ev_ready, hit_valid, hit_last, hit_count} !== '0)
      fail($sformatf("ev_ready %b, hit_valid %b, hit_last %b, hit_count %0d at the fifth core_clk edge after core_rst_n fell",
                     ev_ready, hit_valid, hit_last, hit_count));
    entry_pulses++;
    enter_core_reset();
  endfunction

  function automatic void enter_core_reset();
    core_entering     = 1'b0;
    core_reset_active = 1'b1;
    idle_held         = 1'b0;
    inflight.delete();
    got.delete();
    credit_due.delete();
    credit_bound      = 0;
    credit_grant_left = 0;
    credit_swallow    = 0;
    overflow_possible = 1'b0;
    model.clear_tables();
    for (int bank = 0; bank < BANKS; bank++)
      sram_posted[bank] = 1'b0;
    ev_ready_forbidden = 1'b1;
    // A request pending at the reset is performed after initialization.
    if (master_write_open) begin
      void'(model.model_write(master_address, master_data));
      if (master_address == REG_CONTROL && master_data[0])
        ev_ready_forbidden = 1'b0;
    end
  endfunction

  // Releases the core reset just after the next core edge.
  task automatic core_reset_release();
    core_release_due = 1'b1;
    @(posedge core_clk);
    #0.05;
    core_rst_n = 1'b1;
  endtask

  task automatic mgmt_reset_assert();
    if (mgmt_edge_now())
      #0.05;
    mgmt_rst_n       = 1'b0;
    mgmt_entering    = 1'b1;
    mgmt_entry_edges = 0;
  endtask

  // The first three mgmt_clk edges after mgmt_rst_n falls are ordinary: an
  // access acknowledged there carries valid read data. reg_ack falls just
  // after the third edge, or the fourth, and reg_rdata may load at that
  // edge and then holds.
  function automatic void mgmt_entry_edge();
    mgmt_entry_edges++;
    if (mgmt_entry_edges < 4)
      return;
    if (mgmt_entry_edges == 4 && reg_ack !== 1'b0) begin
      mgmt_late_falls++;
      return;
    end
    if (output_checks && reg_ack !== 1'b0)
      fail($sformatf("reg_ack %b at the fifth mgmt_clk edge after mgmt_rst_n fell", reg_ack));
    mgmt_pulses++;
    mgmt_entering     = 1'b0;
    mgmt_reset_active = 1'b1;
    rdata_last        = reg_rdata;
    rdata_held        = !$isunknown(reg_rdata);
  endfunction

  task automatic mgmt_reset_release();
    if (mgmt_entering)
      fail("bench error: management reset released before reg_ack fell");
    mgmt_rst_n        = 1'b1;
    mgmt_reset_active = 1'b0;
  endtask

  // Core reset just after a core edge, optionally one after which a beat and
  // an event are both about to be taken
  task automatic core_reset_pulse(int hold, bit with_transfer, bit noise);
    int tries;
    tries = 0;
    forever begin
      @(posedge core_clk);
      #0.05;
      if (!with_transfer || (hit_valid === 1'b1 && ev_valid && ev_ready === 1'b1))
        break;
      tries++;
      if (tries > 2000)
        fail("no transfer pending to reset against");
    end
    core_reset_assert();
    reset_credit_noise = noise;
    repeat (hold) @(posedge core_clk);
    #0.05;
    core_reset_release();
  endtask

  task automatic start_up();
    core_reset_active = 1'b1;
    mgmt_reset_active = 1'b1;
    model.clear_tables();
    for (int bank = 0; bank < BANKS; bank++)
      sram_posted[bank] = 1'b0;
    repeat (3) @(posedge mgmt_clk);
    #0.05 output_checks = 1'b1;  // from edge 4: until edge 3 the outputs are undefined
    @(posedge mgmt_clk);
    #0.3;
    mgmt_reset_release();
    repeat (3) @(posedge core_clk);
    #0.05;
    core_reset_release();
  endtask

  // ===========================================================================
  // Register master
  // ===========================================================================

  typedef enum int {MASTER_IDLE, MASTER_REQUEST, MASTER_RELEASE, MASTER_PULSE} master_state_t;

  master_state_t master_state = MASTER_IDLE;
  realtime       last_request_time;
  realtime       last_ack_time;
  int            last_access_cycles;
  int            longest_fast_access = 0;

  function automatic void acknowledged(bit write, logic [15:0] address, logic [31:0] data,
                                       logic [31:0] rdata, int change, int issued);
    int bank, kind, index, word;
    decode(address, bank, kind, index, word);
    if (write) begin
      if (kind >= 0 && !is_sram(kind) && change >= 0)
        model.commit_change(change);
      if (address == REG_CONTROL && !data[0]) begin
        ev_ready_forbidden = 1'b1;
        // The acknowledge rose at the previous mgmt_clk edge.
        if (ready_time > $realtime - MGMT_PERIOD_NS)
          fail("ev_ready still high after the acknowledge of the write that cleared LOOKUP_EN");
      end
      if (address == REG_STATUS && data[16])
        overflow_possible = 1'b0;
    end
    // Every SRAM access waits while its bank has a write pending, node word
    // 7 included.
    if (kind == KIND_UNMAPPED && address[15] && address[11:9] == 3'b001)
      model.commit_sram(int'(address[14:12]), issued);
    if (kind >= 0 && is_sram(kind)) begin
      model.commit_sram(bank, issued);
      sram_posted[bank] = write && is_commit(address);
    end
    if (!write && address == REG_STATUS) begin
      if (rdata[15:8] !== 8'h00)
        fail($sformatf("STATUS read %08h shows INIT bits", rdata));
      if (rdata[31:17] !== '0)
        fail($sformatf("STATUS read %08h has unused bits set", rdata));
      if (rdata[16] === 1'b1 && !overflow_possible)
        fail("CREDIT_OVERFLOW set while no credit could have been dropped");
      for (int b = 0; b < BANKS; b++) begin
        if (rdata[b] === 1'b1 && !sram_posted[b])
          fail($sformatf("PENDING set for bank %0d, which has no posted write", b));
        if (rdata[b] === 1'b0) begin
          model.commit_sram(b, issued);
          sram_posted[b] = 1'b0;
        end
      end
    end
    if (!write && address == REG_CREDITS && rdata[31:6] !== '0)
      fail($sformatf("CREDITS read %08h", rdata));
    prune();
  endfunction

  // Read data of the last acknowledge, which reg_rdata holds while reg_ack
  // is low
  logic [31:0] rdata_last;
  bit          rdata_held = 1'b0;

  // One access at a time is handed to the master below.  Early lets it
  // raise the request at the next edge although the management reset is
  // still asserted, for a caller that releases the reset just after that
  // edge.  Pulse raises the request for that many cycles and expects nothing.
  bit          request_valid = 1'b0;
  bit          request_write;
  bit          request_fast;
  bit          request_early;
  int          request_pulse;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic [31:0] request_rdata;
  bit          request_aborted;
  int          request_cycles;
  int          request_change;
  int          request_issued;

  function automatic void finish_request(bit aborted);
    request_aborted   = aborted;
    request_valid     = 1'b0;
    master_write_open = 1'b0;
    master_state      = MASTER_IDLE;
  endfunction

  always @(posedge mgmt_clk) begin
    bit start;
    start = 1'b0;
    if (mgmt_entering)
      mgmt_entry_edge();
    if (output_checks) begin
      if (mgmt_reset_active && reg_ack !== 1'b0)
        fail("reg_ack high at an edge during the management reset");
      if (!mgmt_reset_active && reg_ack !== 1'b0 && reg_ack !== 1'b1)
        fail("reg_ack is unknown");
      if (!mgmt_reset_active && reg_ack === 1'b1 && master_state == MASTER_IDLE)
        fail("reg_ack high with no request");
      if (reg_ack === 1'b0 && rdata_held && reg_rdata !== rdata_last)
        fail(mgmt_reset_active ? "reg_rdata changed during the management reset"
                               : "reg_rdata changed while reg_ack is low");
    end

    case (master_state)
      MASTER_IDLE: begin
        reg_req <= 1'b0;
        take_posted();
        if (request_valid && mgmt_rst_n !== 1'b1 && !request_early)
          finish_request(1'b1);
        else if (request_valid)
          start = 1'b1;
      end

      MASTER_REQUEST: begin
        if (mgmt_reset_active) begin
          reg_req <= 1'b0;
          finish_request(1'b1);
        end else if (reg_ack === 1'b1) begin
          request_rdata      = reg_rdata;
          last_ack_time      = $realtime;
          last_access_cycles = request_cycles;
          if (request_fast && request_cycles > longest_fast_access)
            longest_fast_access = request_cycles;
          if ($isunknown(reg_rdata) && !request_write)
            fail($sformatf("read of %04h returned unknown data", request_address));
          if (request_write && reg_rdata !== 32'h0)
            fail($sformatf("reg_rdata %08h after the write of %04h", reg_rdata, request_address));
          rdata_last = reg_rdata;
          rdata_held = 1'b1;
          reg_req          <= 1'b0;
          master_write_open = 1'b0;
          acknowledged(request_write, request_address, request_data, request_rdata,
                       request_change, request_issued);
          request_cycles = 0;
          master_state   = MASTER_RELEASE;
        end else begin
          request_cycles++;
          if ((request_fast && request_cycles > FAST_ACCESS) || request_cycles > SLOW_ACCESS)
            fail($sformatf("no reg_ack within %0d mgmt_clk cycles for the %0s of %04h",
                           request_cycles, request_write ? "write" : "read", request_address));
        end
      end

      MASTER_RELEASE: begin
        if (mgmt_reset_active || reg_ack === 1'b0) begin
          finish_request(1'b0);
          // A posted write goes out on this edge, since reg_ack has fallen.
          take_posted();
          start = request_valid && mgmt_rst_n === 1'b1;
        end else begin
          request_cycles++;
          if (request_cycles > 2)
            fail($sformatf("reg_ack still high %0d mgmt_clk cycles after reg_req fell", request_cycles));
        end
      end

      default: begin
        request_pulse--;
        if (request_pulse == 0) begin
          reg_req <= 1'b0;
          finish_request(1'b0);
        end
      end
    endcase

    if (start) begin
      reg_req           <= 1'b1;
      reg_write         <= request_write;
      reg_addr          <= request_address;
      reg_wdata         <= request_data;
      request_cycles    = 0;
      request_change    = -1;
      last_request_time = $realtime;
      request_issued    = model.next_change;
      request_early     = 1'b0;
      if (request_pulse > 0) begin
        master_state = MASTER_PULSE;
      end else begin
        master_state = MASTER_REQUEST;
        if (request_write) begin
          request_change = model.model_write(request_address, request_data);
          if (request_change == -2)
            fail($sformatf("bench error: commit to %04h over staging words it never wrote", request_address));
          master_write_open = 1'b1;
          master_address    = request_address;
          master_data       = request_data;
          if (request_address == REG_CONTROL && request_data[0])
            ev_ready_forbidden = 1'b0;
        end
      end
    end
  end

  // Writes posted by the case files go out back to back, each on the edge
  // at which the acknowledge of the one before is seen low.
  logic [15:0] posted_address [$];
  logic [31:0] posted_data [$];

  function automatic void take_posted();
    if (request_valid || posted_address.size() == 0)
      return;
    request_write   = 1'b1;
    request_address = posted_address.pop_front();
    request_data    = posted_data.pop_front();
    request_fast    = 1'b1;
    request_early   = 1'b0;
    request_pulse   = 0;
    request_valid   = 1'b1;
  endfunction

  task automatic post_write(logic [15:0] address, logic [31:0] data);
    posted_address.push_back(address);
    posted_data.push_back(data);
  endtask

  task automatic wait_posted();
    wait (posted_address.size() == 0 && !request_valid);
  endtask

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            input bit fast, input bit early,
                            output logic [31:0] rdata, output bit aborted);
    wait (posted_address.size() == 0 && !request_valid);
    request_write   = write;
    request_address = address;
    request_data    = data;
    request_fast    = fast;
    request_early   = early;
    request_pulse   = 0;
    request_valid   = 1'b1;
    wait (!request_valid);
    rdata   = request_rdata;
    aborted = request_aborted;
  endtask

  // Raises reg_req for some cycles without waiting for an acknowledge
  task automatic request_pulse_for(int cycles, bit early);
    wait (!request_valid);
    request_write   = 1'b1;
    request_address = REG_CONTROL;
    request_data    = 32'h0;
    request_fast    = 1'b1;
    request_early   = early;
    request_pulse   = cycles;
    request_valid   = 1'b1;
    wait (!request_valid);
  endtask

  // ---------------------------------------------------------------------------
  // Access helpers
  // ---------------------------------------------------------------------------

  task automatic write_register(logic [15:0] address, logic [31:0] data, bit fast = 1'b1);
    logic [31:0] rdata;
    bit aborted;
    reg_access(1'b1, address, data, fast, 1'b0, rdata, aborted);
    if (aborted)
      fail($sformatf("bench error: write of %04h cut by a reset", address));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data, input bit fast = 1'b1);
    bit aborted;
    reg_access(1'b0, address, '0, fast, 1'b0, data, aborted);
    if (aborted)
      fail($sformatf("bench error: read of %04h cut by a reset", address));
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, bit fast = 1'b1);
    logic [31:0] data;
    read_register(address, data, fast);
    if (data !== expected)
      fail($sformatf("read of %04h gave %08h, expected %08h", address, data, expected));
  endtask

  task automatic expect_credits(logic [31:0] expected);
    logic [31:0] data;
    read_register(REG_CREDITS, data);
    if (data !== expected)
      miss($sformatf("CREDITS read %0d, expected %0d", data, expected));
  endtask

  task automatic check_register(logic [15:0] address, bit fast = 1'b1);
    expect_register(address, model.model_read(address), fast);
  endtask

  bit          background_done;
  bit          background_aborted;
  logic [31:0] background_rdata;

  task automatic background_access(bit write, logic [15:0] address, logic [31:0] data,
                                   bit fast, bit early);
    background_done    = 1'b0;
    background_aborted = 1'b0;
    fork
      begin
        logic [31:0] rdata;
        bit aborted;
        reg_access(write, address, data, fast, early, rdata, aborted);
        background_rdata   = rdata;
        background_aborted = aborted;
        background_done    = 1'b1;
      end
    join_none
  endtask

  task automatic wait_background(int limit_cycles);
    int cycles;
    cycles = 0;
    while (!background_done) begin
      @(posedge mgmt_clk);
      cycles++;
      if (cycles > limit_cycles)
        fail("a register access did not finish");
    end
  endtask

  // Releases the management reset with a request that the top sees at the
  // first edge after the release, and returns without waiting for it.
  task automatic mgmt_release_and_request(bit write, logic [15:0] address, logic [31:0] data, bit fast);
    @(posedge mgmt_clk);
    #0.3;
    background_access(write, address, data, fast, 1'b1);
    @(posedge mgmt_clk);
    #0.3;
    mgmt_reset_release();
  endtask

  function automatic logic [15:0] row_address(int bank, int kind, int row);
    if (kind == KIND_POINTER_ROW)
      return bank_base(bank) + 16'h0400 + 16'(2 * row);
    return bank_base(bank) + 16'h0800 + 16'h0200 * 16'(kind - KIND_LIST) + 16'(2 * row);
  endfunction

  function automatic logic [15:0] node_address(int bank, int node, int word);
    return bank_base(bank) + 16'h0200 + 16'(8 * node + word);
  endfunction

  task automatic write_row(int bank, int kind, int row, logic [63:0] value, bit fast = 1'b1,
                           bit lower = 1'b1, bit posted = 1'b0);
    if (lower && posted)
      post_write(row_address(bank, kind, row), value[31:0]);
    else if (lower)
      write_register(row_address(bank, kind, row), value[31:0], fast);
    if (posted)
      post_write(row_address(bank, kind, row) + 16'd1, value[63:32]);
    else
      write_register(row_address(bank, kind, row) + 16'd1, value[63:32], fast);
  endtask

  task automatic write_node(int bank, int node, logic [31:0] bounds [7], bit fast = 1'b1,
                            bit posted = 1'b0);
    for (int word = 0; word < 7; word++)
      if (posted)
        post_write(node_address(bank, node, word), bounds[word]);
      else
        write_register(node_address(bank, node, word), bounds[word], fast);
  endtask

  // Polls STATUS until every PENDING bit is clear.
  task automatic sync_pending(int pause_after = 1 << 30);
    logic [31:0] status;
    int polls;
    bit paused;
    polls  = 0;
    paused = 1'b0;
    forever begin
      read_register(REG_STATUS, status);
      if (status[7:0] == 8'h00)
        break;
      polls++;
      if (polls == pause_after && !traffic_pause) begin
        traffic_pause = 1'b1;
        paused = 1'b1;
      end
      if (polls > 2000)
        fail($sformatf("PENDING bits %02h never cleared", status[7:0]));
    end
    if (paused)
      traffic_pause = 1'b0;
  endtask

  // Software rule before a second SRAM access to a bank: PENDING read clear,
  // pausing the traffic if the write does not land.
  task automatic wait_bank_written(int bank, int pause_after = 6);
    logic [31:0] status;
    int polls;
    bit paused;
    polls  = 0;
    paused = 1'b0;
    while (sram_posted[bank]) begin
      read_register(REG_STATUS, status);
      polls++;
      if (polls == pause_after && !traffic_pause) begin
        traffic_pause = 1'b1;
        paused = 1'b1;
      end
      if (polls > 2000)
        fail($sformatf("PENDING of bank %0d never cleared", bank));
    end
    if (paused)
      traffic_pause = 1'b0;
  endtask

  task automatic drain(bit unsent_too = 1'b1, int limit = 400000);
    longint start;
    start = core_cycle;
    traffic_mode = TRAFFIC_QUEUE;
    forever begin
      @(posedge core_clk);
      if (inflight.size() == 0 && (!unsent_too || (send_queue.size() == 0 && !presenting)))
        break;
      if (core_cycle - start > limit)
        fail($sformatf("%0d events still in flight after %0d cycles", inflight.size(), limit));
    end
  endtask

  task automatic wait_credits_home();
    longint start;
    start = core_cycle;
    forever begin
      @(posedge core_clk);
      if (inflight.size() == 0 && credit_due.size() == 0 && credit_grant_left == 0 && !credit_hold)
        break;
      if (core_cycle - start > 100000)
        fail("credits never came home");
    end
    repeat (4) @(posedge core_clk);
  endtask

  task automatic set_credit_pool(int pool);
    if (pool > credit_pool)
      credit_grant_left += pool - credit_pool;
    else
      credit_swallow += credit_pool - pool;
    credit_pool = pool;
  endtask

  // The counting stage keeps its credits for some cycles.  A bank whose
  // entries in flight then exceed what it can hold beyond its pipeline has
  // met its hit FIFO watermark, with beats of the entry sizes that its
  // events write.
  task automatic hold_credits(int cycles);
    longint beats_before;
    int entries, demand;
    logic [2:0] sizes, bank_sizes;
    string text;
    credit_hold  = 1'b1;
    beats_before = beats_seen;
    repeat (cycles) @(posedge core_clk);
    for (int bank = 0; bank < BANKS; bank++) begin
      // Each beat takes at most one entry of a bank.
      demand     = -int'(beats_seen - beats_before);
      bank_sizes = '0;
      foreach (inflight[i]) begin
        model.bank_entries(bank, inflight[i].key[bank], inflight[i].present[bank], entries, sizes);
        demand     += entries;
        bank_sizes |= sizes;
      end
      if (demand > BANK_ENTRY_ROOM)
        watermark_cover[bank] |= bank_sizes;
      text = {text, $sformatf(" %0d", demand)};
    end
    note($sformatf("credits held %0d cycles, entries past each bank's pipeline:%s", cycles, text));
    credit_hold = 1'b0;
  endtask

  task automatic set_lookup(bit enable);
    write_register(REG_CONTROL, {31'b0, enable});
  endtask

  // Clears LOOKUP_EN under traffic: ev_ready must be low by the acknowledge,
  // and every event accepted before must still complete.
  task automatic stop_lookups();
    longint accepted_before;
    write_register(REG_CONTROL, 32'h0);
    @(posedge core_clk);
    accepted_before = accepted_events;
    drain(1'b0);
    if (accepted_events != accepted_before)
      fail("an event was accepted after LOOKUP_EN was cleared");
  endtask

  // ===========================================================================
  // Tables
  // ===========================================================================

  function automatic logic [31:0] random_between(logic [31:0] low, logic [31:0] high);
    longint span;
    span = longint'(high) - longint'(low) + 1;
    if (span <= 0)
      return low;
    return 32'(longint'(low) + (longint'(random32()) * 64'd65537 + longint'(random32())) % span);
  endfunction

  function automatic void sorted_bounds(input logic [31:0] low, input logic [31:0] high,
                                        output logic [31:0] bounds [7]);
    logic [31:0] value;
    for (int k = 0; k < 7; k++)
      bounds[k] = random_between(low, high);
    for (int i = 1; i < 7; i++)
      for (int j = i; j > 0 && bounds[j - 1] > bounds[j]; j--) begin
        value         = bounds[j];
        bounds[j]     = bounds[j - 1];
        bounds[j - 1] = value;
      end
  endfunction

  function automatic void add_keys(int bank, logic [31:0] bounds [7]);
    foreach (bounds[k]) begin
      key_pool[bank].push_back(bounds[k]);
      key_pool[bank].push_back(bounds[k] - 1);
      key_pool[bank].push_back(bounds[k] + 1);
    end
  endfunction

  // A tree on every level.  With narrow set, a path holds at most two IDs on
  // level 1 and one on levels 2 and 3; else lists run up to rows words.
  task automatic program_bank(int bank, int rows, bit narrow, bit deep);
    logic [31:0] root [7];
    logic [31:0] second [7];
    logic [31:0] third [7];
    logic [63:0] row;
    logic [31:0] low, high, node_low, node_high;
    int wide, pick, node, count;

    for (int level = 0; level < (deep ? LEVELS : 1); level++)
      for (int r = 0; r < rows; r++)
        write_row(bank, KIND_LIST + level, r, list_word(bank, level, r), 1'b1, 1'b1, 1'b1);

    sorted_bounds(32'h0, 32'hFFFF_FFFF, root);
    add_keys(bank, root);
    key_pool[bank].push_back(32'h0);
    key_pool[bank].push_back(32'hFFFF_FFFF);
    for (int k = 0; k < 7; k++)
      post_write(bank_base(bank) + 16'(k), root[k]);
    for (int r = 0; r < 8; r++) begin
      count = narrow ? random_below(3) : random_below(4 * rows + 1);
      post_write(bank_base(bank) + 16'h0008 + 16'(r), 32'(make_pointer(count, random_below(rows))));
    end
    if (!deep)
      return;

    wide = random_below(8);
    low  = wide == 0 ? 32'h0 : root[wide - 1];
    high = wide == 7 ? 32'hFFFF_FFFF : root[wide] - 1;
    sorted_bounds(low, high, second);
    add_keys(bank, second);
    for (int k = 0; k < 7; k++)
      post_write(bank_base(bank) + 16'h0040 + 16'(8 * wide + k), second[k]);
    for (int s = 0; s < 8; s++) begin
      count = narrow ? random_below(2) : random_below(4 * rows + 1);
      post_write(bank_base(bank) + 16'h0080 + 16'(8 * wide + s), 32'(make_pointer(count, random_below(rows))));
    end
    for (int r = 0; r < 8; r++)
      if (r != wide)
        post_write(bank_base(bank) + 16'h0080 + 16'(8 * r + 7), 32'(make_pointer(1, r % rows)));

    pick = random_below(8);
    node = 8 * wide + pick;
    node_low  = pick == 0 ? low : second[pick - 1];
    node_high = pick == 7 ? high : second[pick] - 1;
    sorted_bounds(node_low, node_high, third);
    add_keys(bank, third);
    write_node(bank, node, third, 1'b1, 1'b1);
    for (int half = 0; half < 2; half++) begin
      for (int lane = 0; lane < 4; lane++) begin
        count = narrow ? random_below(2) : random_below(4 * rows + 1);
        row[16*lane +: 16] = make_pointer(count, random_below(rows));
      end
      write_row(bank, KIND_POINTER_ROW, 2 * node + half, row, 1'b1, 1'b1, 1'b1);
    end
    // Nodes with zero boundaries take slot 7 only, in the upper half.
    for (int other = 0; other < 64; other++) begin
      if (other == node || !((other / 8 == wide) || (other % 8 == 7)))
        continue;
      row = {make_pointer(1, other % rows), 48'h0};
      write_row(bank, KIND_POINTER_ROW, 2 * other + 1, row, 1'b1, 1'b0, 1'b1);
    end
  endtask

  task automatic program_all(int rows, bit narrow, logic [7:0] deep_banks);
    for (int bank = 0; bank < BANKS; bank++)
      program_bank(bank, rows, narrow, deep_banks[bank]);
    sync_pending();
  endtask

  // ===========================================================================
  // Case files
  // ===========================================================================

  logic [31:0] case_words [CASE_WORDS];
  int          case_number;

  task automatic run_case_file(string path, bit collect);
    stimulus_t stimulus;
    logic [15:0] hits [$];
    logic [15:0] expected [$];
    logic [31:0] address, data, model_value;
    int position, count;
    bit dirty;

    foreach (case_words[i])
      case_words[i] = OP_END;
    $readmemh(path, case_words);
    position    = 0;
    dirty       = 1'b0;
    case_number = 0;
    forever begin
      case (case_words[position])
        OP_END:
          break;
        OP_CASE: begin
          case_number = int'(case_words[position + 1]);
          position += 2;
        end
        OP_WRITE: begin
          if (!collect && !dirty)
            drain();
          address = case_words[position + 1];
          post_write(address[15:0], case_words[position + 2]);
          dirty = 1'b1;
          position += 3;
        end
        OP_READ: begin
          wait_posted();
          drain();
          address = case_words[position + 1];
          data    = case_words[position + 2];
          if (address[15:0] != REG_STATUS && address[15:0] != REG_CREDITS) begin
            model_value = model.model_read(address[15:0]);
            if (model_value !== data)
              fail($sformatf("%s case %0d: the scoreboard expects %08h from %04h, the reference model %08h",
                             path, case_number, model_value, address[15:0], data));
          end
          expect_register(address[15:0], data);
          position += 3;
        end
        OP_EVENT: begin
          if (dirty) begin
            drain();
            sync_pending();
            dirty = 1'b0;
          end
          stimulus.tag     = case_words[position + 1][15:0];
          stimulus.present = case_words[position + 2][7:0];
          for (int bank = 0; bank < BANKS; bank++)
            stimulus.key[bank] = case_words[position + 3 + bank];
          count = int'(case_words[position + 11]);
          expected.delete();
          for (int bank = 0; bank < BANKS; bank++) begin
            model.bank_lookup(bank, stimulus.key[bank], stimulus.present[bank], hits);
            foreach (hits[i])
              expected.push_back(hits[i]);
          end
          if (expected.size() != count)
            fail($sformatf("%s case %0d event %04h: the scoreboard expects %0d IDs, the reference model %0d",
                           path, case_number, stimulus.tag, expected.size(), count));
          for (int i = 0; i < count; i++)
            if (expected[i] !== case_words[position + 12 + i][15:0])
              fail($sformatf("%s case %0d event %04h: ID %0d differs between scoreboard and reference model",
                             path, case_number, stimulus.tag, i));
          if (collect)
            workload_events.push_back(stimulus);
          else
            send_queue.push_back(stimulus);
          file_events.push_back(stimulus);
          position += 12 + count;
        end
        OP_SYNC: begin
          drain();
          sync_pending();
          dirty = 1'b0;
          position += 1;
        end
        OP_IDLE: begin
          while (send_queue.size() > 0 || presenting)
            @(posedge core_clk);
          repeat (int'(case_words[position + 1])) @(posedge core_clk);
          position += 2;
        end
        OP_HOLD: begin
          hold_credits(int'(case_words[position + 1]));
          position += 2;
        end
        default:
          fail($sformatf("%s: unknown record %08h at word %0d", path, case_words[position], position));
      endcase
    end
    wait_posted();
    if (!collect)
      drain();
  endtask

  task automatic resend(int first, int count);
    stimulus_t stimulus;
    for (int i = first; i < first + count && i < file_events.size(); i++) begin
      stimulus     = file_events[i];
      stimulus.tag = next_tag;
      next_tag++;
      send_queue.push_back(stimulus);
    end
  endtask

  task automatic send_empty(int count, logic [7:0] present = 8'h00);
    stimulus_t stimulus;
    for (int i = 0; i < count; i++) begin
      stimulus.tag     = next_tag;
      stimulus.present = present;
      for (int bank = 0; bank < BANKS; bank++)
        stimulus.key[bank] = random32();
      next_tag++;
      send_queue.push_back(stimulus);
    end
  endtask

  // Rate of accepted events over a window, with ev_valid held high
  task automatic measure_rate(int warm, int cycles, output real rate);
    window_accepted = 0;
    window_latency  = 0;
    window_start    = core_cycle + longint'(warm);
    window_end      = window_start + longint'(cycles);
    while (core_cycle <= window_end)
      @(posedge core_clk);
    rate = real'(window_accepted) / real'(cycles);
  endtask

  // ===========================================================================
  // Reset sweeps
  // ===========================================================================

  localparam int OWN_OFFSETS   = 16;
  localparam int OTHER_OFFSETS = 8;

  // Waits the offset-th of count points spread from 1 ps after the last edge
  // to 1 ps before the next one. The caller is 1 ps after the edge.
  task automatic wait_offset(int period_ps, int offset, int count);
    core_clock.wait_ps(offset * (period_ps - 2) / (count - 1));
  endtask

  function automatic string phase_list(int phases [$]);
    string text;
    foreach (phases[i])
      text = {text, $sformatf(" %0d", phases[i])};
    return text;
  endfunction

  function automatic int core_phase();
    return int'((core_clock.now_ps() - core_clock.last_rise) % longint'(core_clock.generated));
  endfunction

  function automatic int mgmt_phase();
    return int'((core_clock.now_ps() - mgmt_rise) % longint'(MGMT_PERIOD_PS));
  endfunction

  // Core reset pulses in mid-traffic, with a beat and an event due at the
  // next edge, asserted first at points across the core_clk period and then
  // across the mgmt_clk period. Cleared root boundaries send every key to
  // root slot 7, so its pointers give each event up to eight IDs from banks
  // 0 and 6.
  task automatic core_reset_sweep();
    int phases [$];
    int tries;
    for (int step = 0; step < OWN_OFFSETS + OTHER_OFFSETS; step++) begin
      write_register(bank_base(0) + 16'h000F, 32'(make_pointer(4, 0)), 1'b0);
      write_register(bank_base(6) + 16'h000F, 32'(make_pointer(1 + step % 4, 1)));
      set_lookup(1'b1);
      traffic_mode = TRAFFIC_RANDOM;
      tries = 0;
      do begin
        @(posedge core_clk);
        #0.001;
        tries++;
        if (tries > 2000)
          fail("no transfer pending to reset against");
      end while (hit_valid !== 1'b1 || !ev_valid || ev_ready !== 1'b1);
      if (step < OWN_OFFSETS) begin
        wait_offset(core_clock.generated, step, OWN_OFFSETS);
      end else begin
        @(posedge mgmt_clk);
        #0.001;
        wait_offset(MGMT_PERIOD_PS, step - OWN_OFFSETS, OTHER_OFFSETS);
      end
      phases.push_back(core_phase());
      core_reset_assert();
      repeat (5) @(posedge core_clk);
      #0.05;
      core_reset_release();
    end
    note($sformatf("core reset sweep: %0d pulses at core_clk phases%s ps", phases.size(), phase_list(phases)));
    write_register(REG_CONTROL, 32'h1, 1'b0);
    drain();
    wait_credits_home();
    expect_credits(32'(credit_pool));
    expect_register(REG_STATUS, 32'h0);
  endtask

  // Management reset pulses with a read on its way, asserted first at
  // points across the mgmt_clk period and then across the core_clk period.
  // A read acknowledged before reg_ack falls returns its data.
  task automatic mgmt_reset_sweep(logic [15:0] address, logic [31:0] expected, int latency);
    int phases [$];
    int completed;
    completed = 0;
    for (int step = 0; step < OWN_OFFSETS + OTHER_OFFSETS; step++) begin
      background_access(1'b0, address, '0, 1'b1, 1'b0);
      repeat (1 + step % (latency + 2)) @(posedge mgmt_clk);
      #0.001;
      if (step < OWN_OFFSETS) begin
        wait_offset(MGMT_PERIOD_PS, step, OWN_OFFSETS);
      end else begin
        @(posedge core_clk);
        #0.001;
        wait_offset(core_clock.generated, step - OWN_OFFSETS, OTHER_OFFSETS);
      end
      phases.push_back(mgmt_phase());
      mgmt_reset_assert();
      wait_background(6);
      if (!background_aborted) begin
        completed++;
        if (background_rdata !== expected)
          fail($sformatf("read of %04h acknowledged as the management reset arrived gave %08h",
                         address, background_rdata));
      end
      wait (mgmt_reset_active);
      @(posedge mgmt_clk);
      #0.3;
      mgmt_reset_release();
      expect_register(address, expected);
    end
    note($sformatf("management reset sweep: %0d pulses, %0d reads acknowledged before reg_ack fell, at mgmt_clk phases%s ps",
                   phases.size(), completed, phase_list(phases)));
  endtask

  // Core reset well after a bank write, whose offset then reads as cleared
  // in every bank
  task automatic reset_after_write(logic [15:0] address);
    logic [15:0] target;
    logic [31:0] value;
    repeat (4) @(posedge mgmt_clk);
    core_reset_pulse(5, 1'b0, 1'b0);
    first_access();
    for (int bank = 0; bank < BANKS; bank++) begin
      target = bank_base(bank) | {4'h0, address[11:0]};
      read_register(target, value);
      if (value !== model.model_read(target))
        miss($sformatf("write of %04h completed before the core reset read back at %04h as %08h, not the cleared value",
                       address, target, value));
    end
  endtask

  function automatic void report_resets();
    if (entry_pulses == 0 && mgmt_pulses == 0)
      return;
    note($sformatf("reset entry: %0d core pulses (%0d with outputs falling after the fourth edge), %0d events lost and %0d beats taken before the fall, %0d management pulses (%0d with reg_ack falling after the fourth edge)",
                   entry_pulses, entry_late_falls, entry_events, entry_beats, mgmt_pulses, mgmt_late_falls));
  endfunction

  // ===========================================================================
  // Tests
  // ===========================================================================

  task automatic first_access();
    expect_register(REG_ID, ID_VALUE, 1'b0);
  endtask

  // Sustained workload: one-word lists, at most four IDs a bank and eight
  // an event, credits always available.
  task automatic test_workload();
    real rate;
    logic [31:0] data;
    credit_pool    = 40;
    credit_latency = 4;
    start_up();
    first_access();
    run_case_file("tests/cases/workload.hex", 1'b1);
    expect_register(REG_CONTROL, 32'h1);
    traffic_mode = TRAFFIC_WORKLOAD;
    fork
      measure_rate(200, 4000, rate);
      begin
        repeat (10) begin
          repeat (300) @(posedge core_clk);
          read_register(REG_STATUS, data);
          read_register(REG_CREDITS, data);
        end
      end
    join
    drain();
    $display("FIGURE events_per_cycle %0.4f", rate);
    $display("FIGURE latency_cycles %0d", window_latency);
    note($sformatf("workload: %0d events accepted in %0d cycles, %0d beats in all",
                   window_accepted, window_end - window_start, beats_seen));
    if (window_accepted < window_end - window_start)
      miss($sformatf("sustained rate %0.4f events per cycle, below one", rate));
    if (window_latency > 16)
      miss($sformatf("latency %0d cycles, above the limit of 16", window_latency));
    wait_credits_home();
    expect_credits(32'(credit_pool));
  endtask

  // Programming and readback of every table kind, the staging rules, the
  // address map and the lookup's use of the tables.
  task automatic test_tables();
    logic [15:0] address;
    logic [31:0] data;
    logic [15:0] written [$];
    credit_pool    = 16;
    credit_latency = 2;
    start_up();
    first_access();
    expect_register(REG_STATUS, 32'h0);
    expect_credits(32'd16);
    run_case_file("tests/cases/tables.hex", 1'b0);

    // CREDITS is read-only
    write_register(REG_CREDITS, 32'h0);
    expect_credits(32'd16);

    // Random accesses over the map against the scoreboard's own model
    for (int i = 0; i < 48; i++) begin
      address = 16'h8000 | 16'(random_below(8) << 12) | 16'(random32() & 32'h0FFF);
      if (random_percent(40))
        address[11:8] = 4'h0;
      if (random_percent(60)) begin
        write_register(address, random32());
        written.push_back(address);
      end else begin
        check_register(address);
      end
    end
    sync_pending();
    foreach (written[i])
      check_register(written[i]);

    // A node row is written by its word 6 alone.
    address = node_address(1, 33, 0);
    for (int word = 0; word < 6; word++)
      write_register(address + 16'(word), 32'hA000_0000 + 32'(word));
    for (int word = 0; word < 8; word++)
      check_register(address + 16'(word));
    write_register(address + 16'd6, 32'hA000_0006);
    for (int word = 0; word < 8; word++)
      check_register(address + 16'(word));

    // A core reset clears every table.
    core_reset_pulse(8, 1'b0, 1'b0);
    first_access();
    foreach (written[i])
      if (i % 3 == 0)
        check_register(written[i]);
    expect_register(REG_CONTROL, 32'h0);
    expect_credits(32'd16);

    run_case_file("tests/cases/order.hex", 1'b0);

    // Every second-level boundary bit both ways, from cleared tables
    core_reset_pulse(8, 1'b0, 1'b0);
    first_access();
    run_case_file("tests/cases/boundaries.hex", 1'b0);
    note($sformatf("tables: longest top or flop access %0d mgmt_clk cycles", longest_fast_access));
  endtask

  // Multi-word lists up to 64 words, bursts, and a nearly full hit FIFO
  task automatic test_multiword();
    credit_pool    = 63;
    credit_latency = 1;
    start_up();
    first_access();
    run_case_file("tests/cases/multiword.hex", 1'b0);

    // Throttled link: the hit FIFOs fill and hold the banks.
    set_credit_pool(3);
    credit_latency = 20;
    resend(0, 12);
    drain();

    // No credits at all while long events queue up
    set_credit_pool(12);
    credit_latency = 3;
    credit_hold = 1'b1;
    resend(5, 6);
    resend(0, 2);
    repeat (1500) @(posedge core_clk);
    credit_hold = 1'b0;
    resend(17, 20);
    drain();

    // Short events behind long ones at full credit
    set_credit_pool(40);
    credit_latency = 2;
    resend(0, 48);
    drain();

    // Every bank's hit FIFO filled by beats of one, two and three entries
    foreach (watermark_cover[bank])
      watermark_cover[bank] = '0;
    run_case_file("tests/cases/watermark.hex", 1'b0);
    foreach (watermark_cover[bank])
      if (watermark_cover[bank] != 3'b111)
        fail($sformatf("bank %0d: beats of sizes %03b filled its hit FIFO, not all three",
                       bank, watermark_cover[bank]));
    wait_credits_home();
    expect_credits(32'd40);
    note($sformatf("multiword: %0d events, %0d beats, largest latency %0d cycles",
                   completed_events, beats_seen, latency_max));
  endtask

  // Credit starvation, full rate at 3 + R credits, the limit of 63 and the
  // sticky overflow bit
  task automatic test_credits();
    real rate;
    longint beats_before;
    logic [31:0] data;
    credit_pool    = 0;
    credit_latency = 1;
    start_up();
    first_access();
    expect_credits(32'd0);
    for (int bank = 0; bank < BANKS; bank++) begin
      write_row(bank, KIND_LIST, 0, list_word(bank, 0, 0));
      write_register(bank_base(bank) + 16'h000F, 32'(make_pointer(1, 0)));
    end
    set_lookup(1'b1);

    // No credits: no beat at all, and the tag FIFO stops the events.
    send_empty(60);
    repeat (400) @(posedge core_clk);
    if (beats_seen != 0)
      fail("beats sent without credits");
    note($sformatf("credits: %0d events accepted with no credit", accepted_events));
    if (accepted_events > 40)
      fail($sformatf("%0d events accepted with no credit, more than the tag FIFO holds", accepted_events));

    // Inputs that pulse between edges change no output: ev_ready does not
    // follow ev_valid, hit_valid does not follow hit_credit, and reg_ack
    // does not follow reg_req.
    repeat (16) begin
      @(negedge core_clk);
      #0.1;
      ev_valid   = 1'b1;
      hit_credit = 1'b1;
      #0.2;
      ev_valid   = 1'b0;
      hit_credit = 1'b0;
    end
    repeat (4) begin
      @(negedge mgmt_clk);
      #0.5;
      reg_req = 1'b1;
      #1.0;
      reg_req = 1'b0;
    end
    if (beats_seen != 0)
      fail("a credit pulse between edges let a beat out");

    // One credit at a time, returned late
    set_credit_pool(1);
    credit_latency = 30;
    drain();

    // Full rate needs 4 + R credits, and 3 + R are not enough.
    for (int latency = 1; latency <= 6; latency += 5) begin
      credit_latency = latency;
      set_credit_pool(4 + latency);
      wait_credits_home();
      traffic_mode = TRAFFIC_RANDOM;
      present_all  = 0;
      limit_hits   = 1'b1;
      measure_rate(150, 400, rate);
      note($sformatf("credits: rate %0.3f with R = %0d and %0d credits", rate, latency, 4 + latency));
      if (rate < 1.0)
        miss($sformatf("rate %0.3f with R = %0d and 4 + R credits", rate, latency));
      drain();
      set_credit_pool(3 + latency);
      wait_credits_home();
      traffic_mode = TRAFFIC_RANDOM;
      measure_rate(150, 400, rate);
      note($sformatf("credits: rate %0.3f with R = %0d and %0d credits", rate, latency, 3 + latency));
      if (rate > 0.95)
        miss($sformatf("rate %0.3f with R = %0d and only 3 + R credits", rate, latency));
      drain();
    end

    // A pool of 63 under traffic never overflows.
    set_credit_pool(63);
    credit_latency = 1;
    wait_credits_home();
    expect_credits(32'd63);
    traffic_mode = TRAFFIC_RANDOM;
    repeat (600) @(posedge core_clk);
    drain();
    wait_credits_home();
    expect_credits(32'd63);
    expect_register(REG_STATUS, 32'h0);

    // A 64th credit in the cycle of a beat is kept, because the beat takes
    // its credit first.  The beat's own credit, returned with no beat, is
    // then dropped.
    credit_hold        = 1'b1;
    extra_credit_armed = 1'b1;
    send_empty(1);
    drain();
    if (last_latency != BEAT_CREDIT_LEAD + 2)
      fail($sformatf("bench error: the beat left %0d cycles after its event, so the 64th credit missed it",
                     last_latency));
    expect_credits(32'd63);
    expect_register(REG_STATUS, 32'h0);
    credit_hold = 1'b0;
    wait_credits_home();
    expect_credits(32'd63);
    expect_register(REG_STATUS, 32'h0001_0000);
    write_register(REG_STATUS, 32'h0001_0000);
    expect_register(REG_STATUS, 32'h0);

    // A credit past 63 is dropped and sets the sticky bit.
    credit_grant_left = 1;
    wait_credits_home();
    expect_credits(32'd63);
    expect_register(REG_STATUS, 32'h0001_0000);
    write_register(REG_STATUS, 32'h0);
    expect_register(REG_STATUS, 32'h0001_0000);
    write_register(REG_STATUS, 32'hFFFE_FFFF);
    expect_register(REG_STATUS, 32'h0001_0000);
    write_register(REG_STATUS, 32'h0001_0000);
    expect_register(REG_STATUS, 32'h0);
    credit_grant_left = 3;
    wait_credits_home();
    expect_register(REG_STATUS, 32'h0001_0000);
    expect_credits(32'd63);

    // The counter holds 63 and not 64: exactly 63 beats leave.
    credit_hold  = 1'b1;
    beats_before = beats_seen;
    send_empty(70);
    repeat (600) @(posedge core_clk);
    if (beats_seen - beats_before != 63)
      fail($sformatf("%0d beats left on 63 credits", beats_seen - beats_before));
    expect_credits(32'd0);
    credit_hold = 1'b0;
    drain();
    wait_credits_home();
    expect_credits(32'd63);
    write_register(REG_STATUS, 32'h0001_0000);
    expect_register(REG_STATUS, 32'h0);

    // Counter readings under traffic stay within what was granted.
    set_credit_pool(9);
    credit_latency = 7;
    traffic_mode   = TRAFFIC_RANDOM;
    present_all    = 100;
    limit_hits     = 1'b0;
    repeat (8) begin
      read_register(REG_CREDITS, data);
      if (data > 63)
        fail($sformatf("CREDITS read %0d", data));
    end
    drain();
    wait_credits_home();
    expect_credits(32'd9);
  endtask

  // Updates under traffic: flop writes, posted SRAM writes with PENDING,
  // LOOKUP_EN cleared under traffic
  task automatic test_updates();
    logic [31:0] data;
    logic [31:0] bounds [7];
    logic [15:0] address;
    int bank;
    credit_pool    = 40;
    credit_latency = 3;
    start_up();
    first_access();
    program_all(3, 1'b1, 8'h4A);
    set_lookup(1'b1);
    traffic_mode = TRAFFIC_RANDOM;
    limit_hits   = 1'b1;
    present_all  = 100;
    repeat (200) @(posedge core_clk);

    // Flop tables under traffic
    for (int i = 0; i < 24; i++) begin
      bank = random_below(BANKS);
      case (random_below(3))
        0: address = bank_base(bank) + 16'(random_below(7));
        1: address = bank_base(bank) + 16'h0008 + 16'(random_below(8));
        2: address = bank_base(bank) + 16'h0040 + 16'(random_below(8) * 8 + random_below(7));
        default: address = bank_base(bank) + 16'h0080 + 16'(random_below(64));
      endcase
      if (address[7])
        write_register(address, 32'(make_pointer(random_below(2), random_below(3))));
      else if (address[3:0] >= 4'h8 && address[7:4] == 4'h0)
        write_register(address, 32'(make_pointer(random_below(3), random_below(3))));
      else
        write_register(address, random32());
      check_register(address);
      check_register(REG_CONTROL);
    end

    // Every event now reads list level 1 of bank 3, so a posted write there
    // cannot land while the traffic lasts.  Software reads PENDING clear
    // before the next SRAM access, and top registers stay reachable.
    for (int r = 0; r < 8; r++)
      write_register(bank_base(3) + 16'h0008 + 16'(r), 32'(make_pointer(1 + random_below(2), random_below(3))));
    force_present = 8'h08;
    repeat (100) @(posedge core_clk);
    write_row(3, KIND_LIST, 1, ~list_word(3, 0, 1));
    repeat (12) begin
      read_register(REG_STATUS, data);
      if (!sram_posted[3])
        miss("a posted write landed under sustained traffic, though every event reads its SRAM");
      read_register(REG_CREDITS, data);
      check_register(REG_ID);
      check_register(REG_CONTROL);
      check_register(bank_base(3) + 16'h0008);
      check_register(bank_base(3) + 16'h0040);
      if (!sram_posted[3])
        break;
    end
    wait_bank_written(3);
    write_row(3, KIND_LIST, 2, ~list_word(3, 0, 2));
    check_register(REG_ID);
    wait_bank_written(3);
    write_row(3, KIND_LIST + 2, 0, ~list_word(3, 2, 0));

    // Then LOOKUP_EN cleared before the next SRAM access
    repeat (50) @(posedge core_clk);
    stop_lookups();
    force_present = 8'h00;
    for (int half = 0; half < 2; half++) begin
      check_register(row_address(3, KIND_LIST, 1) + 16'(half), 1'b0);
      check_register(row_address(3, KIND_LIST, 2) + 16'(half), 1'b0);
      check_register(row_address(3, KIND_LIST + 2, 0) + 16'(half), 1'b0);
    end
    expect_register(REG_STATUS, 32'h0);
    set_lookup(1'b1);
    traffic_mode = TRAFFIC_RANDOM;

    // Node row through the staging register under traffic
    repeat (100) @(posedge core_clk);
    sorted_bounds(32'h0, 32'hFFFF_FFFF, bounds);
    add_keys(6, bounds);
    for (int node = 0; node < 64; node += 9) begin
      wait_bank_written(6);
      write_node(6, node, bounds);
    end
    for (int i = 0; i < 6; i++)
      check_register(REG_CONTROL);
    stop_lookups();
    check_register(node_address(6, 63, 3), 1'b0);
    check_register(node_address(6, 0, 6), 1'b0);
    sync_pending();
    set_lookup(1'b1);
    traffic_mode = TRAFFIC_RANDOM;

    // One posted write in every bank, back to back
    repeat (100) @(posedge core_clk);
    for (int b = 0; b < BANKS; b++)
      write_row(b, KIND_POINTER_ROW, random_below(128), {4{make_pointer(1, random_below(3))}});
    for (int i = 0; i < 8; i++)
      read_register(REG_STATUS, data);
    for (int b = 0; b < BANKS; b++) begin
      wait_bank_written(b);
      write_row(b, KIND_LIST + 1, random_below(3), ~list_word(b, 1, 0));
    end
    repeat (200) @(posedge core_clk);
    sync_pending(4);

    // LOOKUP_EN cleared under traffic once more, with SRAM reads after
    repeat (50) @(posedge core_clk);
    stop_lookups();
    for (int b = 0; b < BANKS; b++)
      check_register(row_address(b, KIND_LIST + 1, random_below(3)) + 16'(random_below(2)), 1'b0);
    expect_register(REG_STATUS, 32'h0);
    wait_credits_home();
    expect_credits(32'(credit_pool));
    note($sformatf("updates: %0d events, longest top or flop access %0d mgmt_clk cycles",
                   completed_events, longest_fast_access));
  endtask

  // Core reset alone in mid-traffic
  task automatic test_core_reset();
    logic [31:0] value;
    int latency;
    realtime earliest;
    credit_pool    = 12;
    credit_latency = 3;
    credit_start   = 0;
    start_up();
    first_access();
    for (int bank = 0; bank < BANKS; bank++) begin
      write_row(bank, KIND_LIST, 0, list_word(bank, 0, 0));
      write_row(bank, KIND_LIST, 1, list_word(bank, 0, 1));
      for (int r = 0; r < 8; r++)
        write_register(bank_base(bank) + 16'h0008 + 16'(r), 32'(make_pointer(1 + random_below(4), random_below(2))));
    end
    read_register(bank_base(2) + 16'h0008, value);
    latency = last_access_cycles;
    set_lookup(1'b1);
    traffic_mode = TRAFFIC_RANDOM;
    repeat (200) @(posedge core_clk);

    // Request not yet in the core domain, credits toggling during the reset
    background_access(1'b0, bank_base(2) + 16'h0008, '0, 1'b0, 1'b0);
    core_reset_pulse(20, 1'b1, 1'b1);
    earliest = core_release_time + INIT_CYCLES * core_period_ns;
    wait_background(SLOW_ACCESS);
    if (last_ack_time < earliest)
      miss($sformatf("the read pending at the core reset was acknowledged %0.1f ns after the release, before the banks were initialized",
                     last_ack_time - core_release_time));
    if (background_rdata !== 32'h0)
      fail($sformatf("request pending at the core reset read %08h, not the cleared value", background_rdata));
    expect_register(REG_CONTROL, 32'h0);
    expect_register(REG_STATUS, 32'h0);
    expect_credits(32'(credit_pool));
    expect_register(bank_base(5) + 16'h000F, 32'h0);
    expect_register(row_address(3, KIND_LIST, 1) + 16'd1, 32'h0, 1'b0);

    // Writes completed well before the reset, to a flop table and an SRAM row
    write_register(bank_base(6) + 16'h000B, 32'(make_pointer(5, 9)));
    reset_after_write(bank_base(6) + 16'h000B);
    write_row(3, KIND_LIST + 1, 7, list_word(3, 1, 7));
    reset_after_write(row_address(3, KIND_LIST + 1, 7) + 16'd1);

    // Write raised just before the reset: it is performed after the
    // initialization, and events are sent in the first cycle ev_ready allows.
    set_lookup(1'b1);
    traffic_mode = TRAFFIC_RANDOM;
    repeat (100) @(posedge core_clk);
    background_access(1'b1, REG_CONTROL, 32'h1, 1'b0, 1'b0);
    wait (master_state == MASTER_REQUEST);
    #0.3;
    core_reset_assert();
    repeat (6) @(posedge core_clk);
    #0.05;
    core_reset_release();
    wait_background(SLOW_ACCESS);
    if (last_ack_time < core_release_time + INIT_CYCLES * core_period_ns)
      miss("the write raised just before the core reset was acknowledged before the initialization");
    repeat (20) @(posedge core_clk);
    if (first_accept_cycle < 0)
      miss("no event accepted after the LOOKUP_EN write pending at the core reset");
    expect_register(REG_CONTROL, 32'h1);

    // Write already performed when the reset arrives
    for (int bank = 0; bank < BANKS; bank++) begin
      write_row(bank, KIND_LIST + 1, 0, list_word(bank, 1, 0));
      write_register(bank_base(bank) + 16'h00BF, 32'(make_pointer(2, 0)));
    end
    set_lookup(1'b1);
    traffic_mode = TRAFFIC_RANDOM;
    repeat (100) @(posedge core_clk);
    background_access(1'b1, REG_CONTROL, 32'h1, 1'b0, 1'b0);
    repeat (latency > 2 ? latency - 2 : 1) @(posedge mgmt_clk);
    if (background_done)
      fail("bench error: the write finished before the core reset");
    core_reset_pulse(5, 1'b1, 1'b0);
    // The write completed just before the reset may be acknowledged early
    // with its effect lost, or performed again after initialization.
    wait_background(SLOW_ACCESS);
    repeat (20) @(posedge core_clk);
    if (last_ack_time < core_release_time + INIT_CYCLES * core_period_ns) begin
      note($sformatf("CONTROL write requested at %0.1f ns, reset at %0.1f ns, acknowledged at %0.1f ns with its effect lost",
                     last_request_time, core_reset_time, last_ack_time));
      if (first_accept_cycle >= 0)
        miss("an event was accepted although the early acknowledged LOOKUP_EN write was lost");
      expect_register(REG_CONTROL, 32'h0, 1'b0);
      set_lookup(1'b1);
    end else begin
      if (first_accept_cycle < 0)
        miss("no event accepted after the LOOKUP_EN write performed after initialization");
      expect_register(REG_CONTROL, 32'h1);
    end

    // Sticky overflow is lost at the reset, and an access in the first
    // management cycle after the release is not erased by the clearing.
    drain();
    wait_credits_home();
    credit_grant_left = CREDIT_LIMIT;
    wait_credits_home();
    expect_register(REG_STATUS, 32'h0001_0000);
    @(posedge mgmt_clk);
    #0.2;
    core_reset_assert();
    repeat (7) @(posedge core_clk);
    // The request is raised at the management edge before the core release.
    @(posedge mgmt_clk);
    #0.3;
    background_access(1'b1, bank_base(5) + 16'h000F, 32'(make_pointer(3, 16)), 1'b0, 1'b0);
    @(posedge mgmt_clk);
    core_reset_release();
    wait_background(SLOW_ACCESS);
    expect_register(bank_base(5) + 16'h000F, 32'(make_pointer(3, 16)));
    write_row(5, KIND_LIST, 16, list_word(5, 0, 16), 1'b0);
    sync_pending();
    expect_register(REG_STATUS, 32'h0);
    expect_credits(32'(credit_pool));
    set_lookup(1'b1);
    traffic_mode = TRAFFIC_RANDOM;
    repeat (300) @(posedge core_clk);
    drain();
    wait_credits_home();
    expect_credits(32'(credit_pool));

    core_reset_sweep();
    if (entry_events == 0 || entry_beats == 0)
      miss("no event or beat was transferred between a core reset's assertion and the fall of the outputs");

    // Test mode bypasses the reset synchronizers, so the counter takes the
    // credits of the first two edges after the release, which the
    // synchronizer drops in functional mode.
    @(posedge core_clk);
    #0.1;
    scan_mode    = 1'b1;
    credit_early = 2;
    credit_pool  = credit_pool + credit_early;
    core_reset_pulse(6, 1'b0, 1'b0);
    credit_early = 0;
    first_access();
    expect_credits(32'(credit_pool));
    set_lookup(1'b1);
    traffic_mode = TRAFFIC_RANDOM;
    repeat (300) @(posedge core_clk);
    if (first_accept_cycle < 0)
      miss("no event accepted in test mode");
    drain();
    wait_credits_home();
    expect_credits(32'(credit_pool));
    @(posedge core_clk);
    #0.1;
    scan_mode = 1'b0;
  endtask

  // Management reset alone in mid-traffic
  task automatic test_mgmt_reset();
    logic [31:0] value;
    logic [63:0] row;
    int latency;
    credit_pool    = 24;
    credit_latency = 2;
    start_up();
    first_access();

    // Bank 4 reads a list on every level for every event.
    for (int level = 0; level < LEVELS; level++) begin
      write_row(4, KIND_LIST + level, 0, list_word(4, level, 0));
      write_row(4, KIND_LIST + level, 1, list_word(4, level, 1));
    end
    for (int r = 0; r < 8; r++)
      write_register(bank_base(4) + 16'h0008 + 16'(r), 32'(make_pointer(1, 0)));
    for (int index = 7; index < 64; index += 8)
      write_register(bank_base(4) + 16'h0080 + 16'(index), 32'(make_pointer(1, 0)));
    for (int node = 7; node < 64; node += 8)
      write_row(4, KIND_POINTER_ROW, 2 * node + 1, {make_pointer(1, 0), 48'h0});
    for (int bank = 0; bank < 2; bank++) begin
      write_row(bank, KIND_LIST, 0, list_word(bank, 0, 0));
      for (int r = 0; r < 8; r++)
        write_register(bank_base(bank) + 16'h0008 + 16'(r), 32'(make_pointer(random_below(3), 0)));
    end
    write_register(bank_base(1) + 16'h0003, 32'h1111_1111);
    write_register(bank_base(2) + 16'h0004, 32'h2222_2222);
    read_register(bank_base(1) + 16'h0003, value);
    latency = last_access_cycles;
    set_lookup(1'b1);
    traffic_mode = TRAFFIC_RANDOM;
    present_all  = 100;
    repeat (200) @(posedge core_clk);

    // Reset while reg_ack is high, then a request in the first cycle after
    // the release
    background_access(1'b0, REG_ID, '0, 1'b1, 1'b0);
    wait (master_state == MASTER_RELEASE);
    #0.3;
    mgmt_reset_assert();
    repeat (3) @(posedge mgmt_clk);
    mgmt_release_and_request(1'b0, REG_CONTROL, '0, 1'b1);
    wait_background(FAST_ACCESS + 4);
    if (background_rdata !== 32'h1)
      fail($sformatf("first read after the management reset gave %08h", background_rdata));

    // Reset with a read on its way, at every phase of the crossing
    for (int delay = 1; delay <= latency + 2; delay++) begin
      background_access(1'b0, bank_base(1) + 16'h0003, '0, 1'b1, 1'b0);
      repeat (delay) @(posedge mgmt_clk);
      #0.3;
      mgmt_reset_assert();
      wait_background(6);
      // Requests are ignored while the reset is asserted.
      request_pulse_for(2, 1'b1);
      mgmt_release_and_request(1'b0, bank_base(2) + 16'h0004, '0, 1'b1);
      wait_background(FAST_ACCESS + 4);
      if (background_rdata !== 32'h2222_2222)
        fail($sformatf("read after a management reset at phase %0d gave %08h", delay, background_rdata));
      expect_register(REG_CONTROL, 32'h1);
    end

    mgmt_reset_sweep(bank_base(1) + 16'h0003, 32'h1111_1111, latency);

    // SRAM read held by sustained traffic, reset, then a write at once
    row = list_word(4, 1, 1);
    background_access(1'b0, row_address(4, KIND_LIST + 1, 1), '0, 1'b0, 1'b0);
    repeat (12) @(posedge mgmt_clk);
    if (background_done)
      fail("an SRAM read completed under sustained traffic");
    #0.3;
    mgmt_reset_assert();
    wait_background(6);
    repeat (2) @(posedge mgmt_clk);
    mgmt_release_and_request(1'b1, bank_base(4) + 16'h000F, 32'(make_pointer(2, 1)), 1'b0);
    repeat (30) @(posedge mgmt_clk);
    if (background_done)
      fail("the write after the management reset was acknowledged before the held read was performed");
    traffic_pause = 1'b1;
    repeat (40) @(posedge core_clk);
    traffic_pause = 1'b0;
    wait_background(SLOW_ACCESS);
    if (background_aborted)
      fail("bench error: the write after the reset was cut");
    repeat (100) @(posedge core_clk);
    expect_register(bank_base(4) + 16'h000F, 32'(make_pointer(2, 1)));
    check_register(REG_ID);
    stop_lookups();
    expect_register(row_address(4, KIND_LIST + 1, 1), row[31:0], 1'b0);
    set_lookup(1'b1);
    traffic_mode = TRAFFIC_RANDOM;
    repeat (200) @(posedge core_clk);
    drain();
    wait_credits_home();
    expect_credits(32'(credit_pool));
  endtask

  // Random mix of traffic, updates and link conditions
  task automatic test_random(int seed);
    logic [31:0] data;
    logic [15:0] address;
    int bank, rows;
    credit_pool    = random_range(1, 63);
    credit_latency = random_range(1, 12);
    start_up();
    first_access();
    rows = random_range(2, 5);
    program_all(rows, random_percent(50), 8'(random32() & random32()));
    set_lookup(1'b1);
    traffic_mode = TRAFFIC_RANDOM;
    traffic_gap  = random_range(0, 40);
    present_all  = random_range(0, 100);
    note($sformatf("random: seed %0d, pool %0d, return latency %0d, %0d list rows, gap %0d%%",
                   seed, credit_pool, credit_latency, rows, traffic_gap));

    for (int round = 0; round < 40; round++) begin
      bank = random_below(BANKS);
      case (random_below(10))
        0, 1, 2: begin
          address = bank_base(bank) + (random_percent(50) ? 16'h0008 + 16'(random_below(8))
                                                          : 16'h0080 + 16'(random_below(64)));
          write_register(address, 32'(make_pointer(random_below(4 * rows + 1), random_below(rows))));
        end
        3: write_register(bank_base(bank) + 16'(random_below(7)), random32());
        4: begin
          check_register(REG_ID);
          check_register(REG_CONTROL);
          read_register(REG_STATUS, data);
          check_register(bank_base(bank) + 16'h0040 + 16'(random_below(64)));
        end
        5: begin
          wait_bank_written(bank);
          write_row(bank, KIND_LIST + random_below(3), random_below(rows), {random32(), random32()});
        end
        6: begin
          stop_lookups();
          for (int i = 0; i < 3; i++)
            check_register(row_address(bank, KIND_LIST + random_below(3), random_below(rows)) + 16'(random_below(2)), 1'b0);
          set_lookup(1'b1);
          traffic_mode = TRAFFIC_RANDOM;
        end
        7: begin
          set_credit_pool(random_range(1, 63));
          credit_latency = random_range(1, 12);
        end
        8: begin
          credit_hold = 1'b1;
          repeat (random_range(20, 300)) @(posedge core_clk);
          credit_hold = 1'b0;
        end
        default: begin
          traffic_pause = 1'b1;
          repeat (random_range(1, 40)) @(posedge core_clk);
          traffic_pause = 1'b0;
        end
      endcase
      repeat (random_range(0, 150)) @(posedge core_clk);
    end
    sync_pending(4);
    drain();
    wait_credits_home();
    expect_credits(32'(credit_pool));
    expect_register(REG_STATUS, 32'h0);
    note($sformatf("random: %0d events, %0d beats, largest latency %0d cycles",
                   completed_events, beats_seen, latency_max));
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin : run
    int seed;
    core_period_ns = run_period_ns();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_seed(seed);
    case (test_name)
      "workload":   watchdog_cycles = 225_000;
      "multiword":  watchdog_cycles = 337_500;
      default:      watchdog_cycles = 225_000;
    endcase

    case (test_name)
      "workload":   test_workload();
      "tables":     test_tables();
      "multiword":  test_multiword();
      "credits":    test_credits();
      "updates":    test_updates();
      "core_reset": test_core_reset();
      "mgmt_reset": test_mgmt_reset();
      "random":     test_random(seed);
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    if (inflight.size() != 0)
      fail($sformatf("%0d events still in flight at the end", inflight.size()));
    note($sformatf("%s: %0d events, %0d beats, %0d core cycles", test_name, completed_events,
                   beats_seen, core_cycle));
    report_clocks();
    report_resets();
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
