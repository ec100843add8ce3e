// =============================================================================
// indexer_tb_pkg.sv  Scoreboard, lookup and core clock of the testbenches
// =============================================================================

package indexer_tb_pkg;

  localparam int BANKS  = 8;
  localparam int LEVELS = 3;

  localparam logic [31:0] ID_VALUE = 32'h5250_4931;

  // Core clock period of a run without +period_ns
  localparam real DEFAULT_PERIOD_NS = 0.889;

  function automatic real run_period_ns();
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = DEFAULT_PERIOD_NS;
    return period;
  endfunction

  // ---------------------------------------------------------------------------
  // Address map
  // ---------------------------------------------------------------------------

  localparam logic [15:0] REG_ID      = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_STATUS  = 16'h0002;
  localparam logic [15:0] REG_CREDITS = 16'h0003;

  // Table kinds, the list kinds last
  localparam int KIND_UNMAPPED       = -1;
  localparam int KIND_TOP            = -2;
  localparam int KIND_ROOT_BOUND     = 0;
  localparam int KIND_ROOT_POINTER   = 1;
  localparam int KIND_LEVEL2_BOUND   = 2;
  localparam int KIND_LEVEL2_POINTER = 3;
  localparam int KIND_NODE           = 4;
  localparam int KIND_POINTER_ROW    = 5;
  localparam int KIND_LIST           = 6;
  localparam int KINDS               = 9;

  typedef logic [255:0] entry_t;
  typedef logic [15:0]  id_queue_t [$];

  function automatic logic [15:0] bank_base(int bank);
    return 16'h8000 + 16'(bank) * 16'h1000;
  endfunction

  function automatic bit is_sram(int kind);
    return kind >= KIND_NODE;
  endfunction

  function automatic logic [15:0] make_pointer(int count, int base);
    return {8'(count), 8'(base)};
  endfunction

  // Every list word of a bank gets its own IDs, as in the reference model.
  function automatic logic [15:0] unique_id(int bank, int level, int row, int lane);
    logic [15:0] value;
    value = 16'((bank << 12) | (level << 10) | ((row % 256) << 2) | lane);
    if (row % 2 == 1)
      value[15] = 1'b1;
    return value;
  endfunction

  function automatic logic [63:0] list_word(int bank, int level, int row);
    logic [63:0] value;
    for (int lane = 0; lane < 4; lane++)
      value[16*lane +: 16] = unique_id(bank, level, row, lane);
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------

  // The bench keeps its own generator, so that a seed gives the same run in
  // every simulator and from every start state.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random32() % 32'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit random_percent(int percent);
    return random_below(100) < percent;
  endfunction

  // ---------------------------------------------------------------------------
  // Address map decoding
  // ---------------------------------------------------------------------------

  function automatic void decode(input logic [15:0] address, output int bank, output int kind,
                                 output int index, output int word);
    logic [11:0] local_address;
    local_address = address[11:0];
    bank  = -1;
    kind  = KIND_UNMAPPED;
    index = 0;
    word  = 0;
    if (address[15:12] == 4'h0) begin
      kind  = KIND_TOP;
      index = int'(address);
      return;
    end
    if (!address[15])
      return;
    bank = int'(address[14:12]);
    if (local_address < 12'h007) begin
      kind  = KIND_ROOT_BOUND;
      index = int'(local_address);
    end else if (local_address >= 12'h008 && local_address < 12'h010) begin
      kind  = KIND_ROOT_POINTER;
      index = int'(local_address - 12'h008);
    end else if (local_address >= 12'h040 && local_address < 12'h080 && local_address[2:0] != 3'd7) begin
      kind  = KIND_LEVEL2_BOUND;
      index = int'(local_address - 12'h040);
    end else if (local_address >= 12'h080 && local_address < 12'h0C0) begin
      kind  = KIND_LEVEL2_POINTER;
      index = int'(local_address - 12'h080);
    end else if (local_address >= 12'h200 && local_address < 12'h400 && local_address[2:0] != 3'd7) begin
      kind  = KIND_NODE;
      index = int'((local_address - 12'h200) >> 3);
      word  = int'(local_address[2:0]);
    end else if (local_address >= 12'h400 && local_address < 12'h500) begin
      kind  = KIND_POINTER_ROW;
      index = int'((local_address - 12'h400) >> 1);
      word  = int'(local_address[0]);
    end else if (local_address >= 12'h800 && local_address < 12'hE00) begin
      kind  = KIND_LIST + int'((local_address - 12'h800) >> 9);
      index = int'(local_address[8:1]);
      word  = int'(local_address[0]);
    end
  endfunction

  function automatic bit is_commit(logic [15:0] address);
    int bank, kind, index, word;
    decode(address, bank, kind, index, word);
    if (kind == KIND_NODE)
      return word == 6;
    return is_sram(kind) && word == 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Scoreboard model
  // ---------------------------------------------------------------------------

  // The model is a class because Verilator expands plain functions at every
  // call, which made the bench too large to compile.
  class indexer_model;

    entry_t      shadow        [BANKS][KINDS][256];
    logic [31:0] staging       [BANKS][6];
    bit          staging_known [BANKS][6];
    bit          lookup_enable;

    // Every table change is logged until no event in flight can still see its
    // old value.  A change is committed once the datasheet guarantees that
    // events accepted from then on see it.
    typedef struct {
      int     bank;
      int     kind;
      int     index;
      entry_t old_value;
      entry_t new_value;
      bit     committed;
    } change_t;

    change_t changes [int];
    int      next_change = 0;

    function automatic void clear_tables();
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int kind = 0; kind < KINDS; kind++)
          for (int index = 0; index < 256; index++)
            shadow[bank][kind][index] = '0;
        for (int word = 0; word < 6; word++) begin
          staging[bank][word]       = '0;
          staging_known[bank][word] = 1'b0;
        end
      end
      lookup_enable = 1'b0;
      changes.delete();
    endfunction

    function automatic int first_uncommitted(int bank);
      foreach (changes[id])
        if (changes[id].bank == bank && !changes[id].committed)
          return id;
      return next_change;
    endfunction

    function automatic void commit_change(int id);
      if (changes.exists(id))
        changes[id].committed = 1'b1;
    endfunction

    // Commits the SRAM changes of a bank that were logged before a limit.
    function automatic void commit_sram(int bank, int limit);
      foreach (changes[id])
        if (id < limit && changes[id].bank == bank && is_sram(changes[id].kind))
          changes[id].committed = 1'b1;
    endfunction

    // Drops committed changes of each bank below that bank's floor.
    function automatic void prune_changes(int floor [BANKS]);
      int ids [$];
      foreach (changes[id])
        if (id < floor[changes[id].bank] && changes[id].committed)
          ids.push_back(id);
      foreach (ids[i])
        changes.delete(ids[i]);
    endfunction

    function automatic int log_change(int bank, int kind, int index, entry_t value);
      change_t change;
      int id;
      if (shadow[bank][kind][index] === value)
        return -1;
      change.bank      = bank;
      change.kind      = kind;
      change.index     = index;
      change.old_value = shadow[bank][kind][index];
      change.new_value = value;
      change.committed = 1'b0;
      id = next_change;
      next_change++;
      changes[id] = change;
      shadow[bank][kind][index] = value;
      return id;
    endfunction

    // Applies a register write to the shadow.  Returns the change it logged,
    // -1 for none, or -2 for a commit over staging words that the bench does
    // not know.
    function automatic int model_write(logic [15:0] address, logic [31:0] data);
      int bank, kind, index, word;
      entry_t value;
      decode(address, bank, kind, index, word);
      case (kind)
        KIND_TOP: begin
          if (address == REG_CONTROL)
            lookup_enable = data[0];
          return -1;
        end
        KIND_UNMAPPED:
          return -1;
        KIND_ROOT_BOUND, KIND_LEVEL2_BOUND:
          return log_change(bank, kind, index, entry_t'(data));
        KIND_ROOT_POINTER, KIND_LEVEL2_POINTER:
          return log_change(bank, kind, index, entry_t'(data[15:0]));
        KIND_NODE: begin
          if (word < 6) begin
            staging[bank][word]       = data;
            staging_known[bank][word] = 1'b1;
            return -1;
          end
          for (int k = 0; k < 6; k++)
            if (!staging_known[bank][k])
              return -2;
          value = '0;
          for (int k = 0; k < 6; k++)
            value[32*k +: 32] = staging[bank][k];
          value[192 +: 32] = data;
          return log_change(bank, kind, index, value);
        end
        default: begin
          if (word == 0) begin
            staging[bank][0]       = data;
            staging_known[bank][0] = 1'b1;
            return -1;
          end
          if (!staging_known[bank][0])
            return -2;
          value = '0;
          value[63:0] = {data, staging[bank][0]};
          return log_change(bank, kind, index, value);
        end
      endcase
    endfunction

    // Expected read data of every address but STATUS and CREDITS
    function automatic logic [31:0] model_read(logic [15:0] address);
      int bank, kind, index, word;
      entry_t value;
      decode(address, bank, kind, index, word);
      if (kind == KIND_TOP) begin
        if (address == REG_ID)
          return ID_VALUE;
        if (address == REG_CONTROL)
          return {31'b0, lookup_enable};
        return '0;
      end
      if (kind == KIND_UNMAPPED)
        return '0;
      value = shadow[bank][kind][index];
      return value[32*word +: 32];
    endfunction

    // Lookup

    // Table values that a lookup takes instead of the shadow, for the values
    // that an event in flight may still see.
    int     override_count = 0;
    int     override_kind  [32];
    int     override_index [32];
    entry_t override_value [32];

    function automatic entry_t table_value(int bank, int kind, int index);
      for (int i = 0; i < override_count; i++)
        if (override_kind[i] == kind && override_index[i] == index)
          return override_value[i];
      return shadow[bank][kind][index];
    endfunction

    function automatic int count_slot(int bank, int kind, int first, logic [31:0] key);
      int slot;
      entry_t value;
      slot = 0;
      for (int k = 0; k < 7; k++) begin
        value = table_value(bank, kind, first + k);
        if (value[31:0] <= key)
          slot++;
      end
      return slot;
    endfunction

    function automatic void bank_pointers(input int bank, input logic [31:0] key, output logic [15:0] pointers [3]);
      int root_slot, second_slot, third_slot, node;
      entry_t value;
      root_slot = count_slot(bank, KIND_ROOT_BOUND, 0, key);
      value = table_value(bank, KIND_ROOT_POINTER, root_slot);
      pointers[0] = value[15:0];
      second_slot = count_slot(bank, KIND_LEVEL2_BOUND, 8 * root_slot, key);
      node = 8 * root_slot + second_slot;
      value = table_value(bank, KIND_LEVEL2_POINTER, node);
      pointers[1] = value[15:0];
      value = table_value(bank, KIND_NODE, node);
      third_slot = 0;
      for (int k = 0; k < 7; k++)
        if (value[32*k +: 32] <= key)
          third_slot++;
      value = table_value(bank, KIND_POINTER_ROW, 2 * node + third_slot / 4);
      pointers[2] = value[16 * (third_slot % 4) +: 16];
    endfunction

    function automatic void bank_lookup(input int bank, input logic [31:0] key, input bit present,
                                        ref logic [15:0] hits [$]);
      logic [15:0] pointers [3];
      int counts [3];
      int words, depth;
      entry_t value;
      hits.delete();
      if (!present)
        return;
      bank_pointers(bank, key, pointers);
      depth = 1;
      for (int level = 0; level < LEVELS; level++) begin
        counts[level] = int'(pointers[level][15:8]);
        words = (counts[level] + 3) / 4;
        if (words > depth)
          depth = words;
      end
      for (int word = 0; word < depth; word++)
        for (int level = 0; level < LEVELS; level++) begin
          if (4 * word >= counts[level])
            continue;
          value = table_value(bank, KIND_LIST + level, (int'(pointers[level][7:0]) + word) % 256);
          for (int lane = 0; lane < 4; lane++)
            if (4 * word + lane < counts[level])
              hits.push_back(value[16*lane +: 16]);
        end
    endfunction

    function automatic int bank_hit_count(int bank, logic [31:0] key, bit present);
      logic [15:0] hits [$];
      bank_lookup(bank, key, present, hits);
      return hits.size();
    endfunction

    // Hit entries of a lookup as its bank writes them: {last, count, IDs in
    // lanes 3 to 0}.  Each list beat is packed into entries of four IDs, and
    // an event without hits gives one empty end entry.
    function automatic void bank_entry_list(input int bank, input logic [31:0] key, input bit present,
                                            ref logic [67:0] entries [$]);
      logic [15:0] pointers [3];
      logic [15:0] beat [$];
      logic [63:0] ids;
      int counts [3];
      int words, lane;
      entry_t value;
      entries.delete();
      words = 1;
      for (int level = 0; level < LEVELS; level++)
        counts[level] = 0;
      if (present) begin
        bank_pointers(bank, key, pointers);
        for (int level = 0; level < LEVELS; level++) begin
          counts[level] = int'(pointers[level][15:8]);
          if ((counts[level] + 3) / 4 > words)
            words = (counts[level] + 3) / 4;
        end
      end
      for (int word = 0; word < words; word++) begin
        beat.delete();
        for (int level = 0; level < LEVELS; level++) begin
          if (4 * word >= counts[level])
            continue;
          value = table_value(bank, KIND_LIST + level, (int'(pointers[level][7:0]) + word) % 256);
          for (lane = 0; lane < 4 && 4 * word + lane < counts[level]; lane++)
            beat.push_back(value[16*lane +: 16]);
        end
        if (beat.size() == 0)
          entries.push_back(68'h0);
        for (int first = 0; first < beat.size(); first += 4) begin
          ids = '0;
          for (lane = 0; lane < 4 && first + lane < beat.size(); lane++)
            ids[16*lane +: 16] = beat[first + lane];
          entries.push_back({1'b0, 3'(lane), ids});
        end
      end
      entries[entries.size() - 1][67] = 1'b1;
    endfunction

    // Hit entries that a lookup puts into its bank's hit FIFO.  Bit k - 1 of
    // sizes is set when one of its beats writes k entries.
    function automatic void bank_entries(input int bank, input logic [31:0] key, input bit present,
                                         output int entries, output logic [2:0] sizes);
      logic [15:0] pointers [3];
      int counts [3];
      int words, ids, written;
      entries = 0;
      sizes   = '0;
      words   = 1;
      for (int level = 0; level < LEVELS; level++)
        counts[level] = 0;
      if (present) begin
        bank_pointers(bank, key, pointers);
        for (int level = 0; level < LEVELS; level++) begin
          counts[level] = int'(pointers[level][15:8]);
          if ((counts[level] + 3) / 4 > words)
            words = (counts[level] + 3) / 4;
        end
      end
      for (int word = 0; word < words; word++) begin
        ids = 0;
        for (int level = 0; level < LEVELS; level++)
          if (counts[level] > 4 * word)
            ids += counts[level] - 4 * word > 4 ? 4 : counts[level] - 4 * word;
        written = ids == 0 ? 1 : (ids + 3) / 4;
        entries += written;
        sizes[written - 1] = 1'b1;
      end
    endfunction

    // Ends of the bank's part of an event's IDs that agree with got from
    // position start, over every mix of old and new values that the event may
    // see.  More than five open changes are taken in order only.
    function automatic void bank_match(input int bank, input logic [31:0] key, input bit present,
                                       input int first_uncertain, ref logic [15:0] got [$],
                                       input int start, ref int ends [$]);
      int     open_kind  [$];
      int     open_index [$];
      entry_t open_old   [$];
      entry_t open_new   [$];
      logic [15:0] hits [$];
      int choices, size, found, count;
      bit applied, same;
      ends.delete();
      foreach (changes[id])
        if (id >= first_uncertain && changes[id].bank == bank) begin
          open_kind.push_back(changes[id].kind);
          open_index.push_back(changes[id].index);
          open_old.push_back(changes[id].old_value);
          open_new.push_back(changes[id].new_value);
        end
      count   = open_kind.size();
      choices = count <= 5 ? (1 << count) : count + 1;
      // The first choice applies every change, the state that most events see.
      for (int choice = choices - 1; choice >= 0; choice--) begin
        // The latest applied change of an entry wins, else its oldest value.
        override_count = 0;
        for (int i = 0; i < count; i++) begin
          applied = count <= 5 ? choice[i] : i < choice;
          found = -1;
          for (int j = 0; j < override_count; j++)
            if (override_kind[j] == open_kind[i] && override_index[j] == open_index[i])
              found = j;
          if (found < 0 && override_count < 32) begin
            found = override_count;
            override_kind[found]  = open_kind[i];
            override_index[found] = open_index[i];
            override_value[found] = open_old[i];
            override_count++;
          end
          if (applied && found >= 0)
            override_value[found] = open_new[i];
        end
        bank_lookup(bank, key, present, hits);
        override_count = 0;
        size = hits.size();
        if (start + size > got.size())
          continue;
        same = 1'b1;
        for (int i = 0; i < size && same; i++)
          if (got[start + i] !== hits[i])
            same = 1'b0;
        foreach (ends[i])
          if (ends[i] == start + size)
            same = 1'b0;
        if (same)
          ends.push_back(start + size);
      end
    endfunction

  endclass

endpackage

// =============================================================================
// Core clock
// =============================================================================

module indexer_tb_clock (
  output logic clk = 1'b0
);

  timeunit 1ps;
  timeprecision 1ps;

  import indexer_tb_pkg::*;

  localparam int LONGEST_PS = 16_000;

  real    period_ns = DEFAULT_PERIOD_NS;
  int     period_ps = 889;
  int     error_ps  = 0;
  int     generated = 889;
  longint first_rise = -1;
  longint last_rise  = -1;
  longint rises      = 0;

  // Every delay below is a constant. With a delay read from a variable, the
  // simulation model of Verilator evaluates the design's flops in its active
  // region, which doubles the run time. The two speed grades' periods
  // therefore have generators of their own, and any other period is built
  // from binary steps, at the cost of a time slot for each step.
  task automatic wait_ps(int amount);
    if (amount[13]) #8192;
    if (amount[12]) #4096;
    if (amount[11]) #2048;
    if (amount[10]) #1024;
    if (amount[9]) #512;
    if (amount[8]) #256;
    if (amount[7]) #128;
    if (amount[6]) #64;
    if (amount[5]) #32;
    if (amount[4]) #16;
    if (amount[3]) #8;
    if (amount[2]) #4;
    if (amount[1]) #2;
    if (amount[0]) #1;
  endtask

  // +clock_error_ps lengthens the generated period alone, so that the check
  // below can be seen to fail.
  initial begin : generator
    period_ns = run_period_ns();
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    if (!$value$plusargs("clock_error_ps=%d", error_ps))
      error_ps = 0;
    generated = period_ps + error_ps;
    if (generated < 2 || generated > LONGEST_PS) begin
      $display("BENCH FAIL +period_ns=%0.4f is outside the core clock generator's range", period_ns);
      $finish;
    end
    case (generated)
      889:
        forever begin
          #444 clk = 1'b1;
          #445 clk = 1'b0;
        end
      800:
        forever begin
          #400 clk = 1'b1;
          #400 clk = 1'b0;
        end
      default:
        forever begin
          wait_ps(generated / 2);
          clk = 1'b1;
          wait_ps(generated - generated / 2);
          clk = 1'b0;
        end
    endcase
  end

  function automatic longint now_ps();
    return $time;
  endfunction

  // Period check
  always @(posedge clk) begin
    if (last_rise >= 0 && ((real'($time - last_rise) > period_ns * 1000.0 + 0.5)
                           || (real'($time - last_rise) < period_ns * 1000.0 - 0.5))) begin
      $display("BENCH FAIL core_clk period measured as %0.3f ns at %0.3f ns, +period_ns=%0.4f",
               real'($time - last_rise) / 1000.0, real'($time) / 1000.0, period_ns);
      $finish;
    end
    if (rises == 0)
      first_rise = $time;
    rises++;
    last_rise = $time;
  end

endmodule
