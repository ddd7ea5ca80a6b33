package dte_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 8;
  localparam int SKID_DEPTH = 1;
  localparam int QUEUE_RECORDS = 4;
  localparam int OUTPUT_WORDS = 130;
  localparam int COUNT_MAX = 65535;

  localparam byte TRACED = 8'd1;
  localparam byte FILTERED = 8'd2;
  localparam byte DISABLED = 8'd4;

  // outcome of an access as decoded
  localparam byte PENDING = 8'd0;
  localparam byte LOOKED_UP = 8'd1;
  localparam byte COUNTED = 8'd2;
  localparam byte SKIPPED = 8'd3;

  // lane counters as read over AHB-Lite, by word offset
  localparam int COUNTER_TRACED = 0;
  localparam int COUNTER_HITS = 1;
  localparam int COUNTER_DROPS = 2;
  localparam int COUNTERS = 3;

  function automatic string counter_name(int counter);
    case (counter)
      COUNTER_TRACED: return "TRACED";
      COUNTER_HITS: return "HITS";
      default: return "DROPS";
    endcase
  endfunction

  // Preload requests for the counter registers. A module bound into each lane
  // serves its own lane's requests and clears them, and only the simulator
  // bench binds it, so a request that stays pending means that it is absent.
  bit        preload_pending [LANES][COUNTERS];
  bit [31:0] preload_value [LANES][COUNTERS];

  int error_count = 0;
  string first_error = "";

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count == 40)
      $display("ERROR further errors are counted, not printed");
  endfunction

  // xorshift generator, so that every simulator sees the same stimulus
  longint unsigned random_state = 64'h2545F4914F6CDD1D;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9E3779B97F4A7C15 ^ ({32'd0, seed} * 64'hBF58476D1CE4E5B9);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic longint unsigned random64();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return random_state * 64'h2545F4914F6CDD1D;
  endfunction

  function automatic int random_below(int limit);
    longint unsigned draw;
    if (limit <= 0)
      return 0;
    draw = random64() >> 33;
    return int'(draw % longint'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic bit [6:0] set_index(bit [11:0] pc, bit [1:0] size);
    return pc[6:0] ^ {size, pc[11:7]};
  endfunction

  function automatic bit [63:0] mask_value(bit [63:0] data, bit [1:0] size);
    case (size)
      2'd0: return {56'd0, data[7:0]};
      2'd1: return {48'd0, data[15:0]};
      2'd2: return {32'd0, data[31:0]};
      default: return data;
    endcase
  endfunction

  function automatic bit [7:0] byte_mask(bit [63:0] value);
    bit [7:0] mask;
    for (int i = 0; i < 8; i++)
      mask[i] = value[8 * i +: 8] != 0;
    return mask;
  endfunction

  function automatic int ones(bit [7:0] mask);
    int count = 0;
    for (int i = 0; i < 8; i++)
      count += mask[i];
    return count;
  endfunction

  typedef struct packed {
    bit        trace_enable;
    bit [7:0]  core_enable;
    bit        range0_enable;
    bit        range1_enable;
    bit        trace_loads;
    bit        trace_stores;
    bit [31:0] range0_base;
    bit [31:0] range0_limit;
    bit [31:0] range1_base;
    bit [31:0] range1_limit;
  } config_t;

  function automatic config_t reset_config();
    config_t value;
    value = '0;
    value.trace_loads = 1;
    value.trace_stores = 1;
    return value;
  endfunction

  function automatic byte classify(config_t value, int lane, bit store, bit [31:0] address);
    bit pass;
    if (!(value.trace_enable && value.core_enable[lane]))
      return DISABLED;
    if (store ? !value.trace_stores : !value.trace_loads)
      return FILTERED;
    if (!value.range0_enable && !value.range1_enable)
      return TRACED;
    pass = (value.range0_enable && address >= value.range0_base && address <= value.range0_limit)
        || (value.range1_enable && address >= value.range1_base && address <= value.range1_limit);
    return pass ? TRACED : FILTERED;
  endfunction

  // each change takes effect at some edge in [first, last], and an access sampled
  // up to two edges after that may still be judged by the older setting.
  class config_history;
    longint  first [$];
    longint  last [$];
    config_t value [$];

    function new(config_t initial_value);
      first.push_back(-1000);
      last.push_back(-1000);
      value.push_back(initial_value);
    endfunction

    function void change(longint first_edge, longint last_edge, config_t next);
      first.push_back(first_edge);
      last.push_back(last_edge);
      value.push_back(next);
    endfunction

    function config_t current();
      return value[value.size() - 1];
    endfunction

    function longint last_change();
      return last[last.size() - 1];
    endfunction

    function byte classes(int lane, longint at_edge, bit store, bit [31:0] address);
      byte result = 0;
      for (int i = value.size() - 1; i >= 0; i--) begin
        if (at_edge >= first[i])
          result |= classify(value[i], lane, store, address);
        if (at_edge > last[i] + 2)
          break;
      end
      return result;
    endfunction
  endclass

  typedef struct {
    longint    at_edge;
    bit [63:0] value;
    bit [6:0]  index;
    bit        store;
    bit [31:0] address;
    byte       classes;
    byte       outcome;
    bit        hit;
    byte       code;
  } access_t;

  // accepted accesses of one lane between two core resets, by access number
  class access_log;
    int      lane;
    int      epoch;
    access_t entry [$];

    function new(int lane, int epoch);
      this.lane = lane;
      this.epoch = epoch;
    endfunction

    function void count_classes(longint from, longint to, output longint traced_min,
                                output longint traced_max, output longint filtered_max);
      traced_min = 0;
      traced_max = 0;
      filtered_max = 0;
      for (longint j = from; j < to; j++) begin
        if (entry[j].classes == TRACED)
          traced_min++;
        if ((entry[j].classes & TRACED) != 0)
          traced_max++;
        if ((entry[j].classes & FILTERED) != 0)
          filtered_max++;
      end
    endfunction
  endclass

  // whether the open classes can be split so that exactly need_traced of them are
  // traced and need_filtered filtered, the rest disabled
  function automatic bit counts_fit(longint need_traced, longint need_filtered, longint traced_or_filtered,
                                    longint traced_or_disabled, longint filtered_or_disabled, longint any);
    longint rest_traced;
    longint rest_filtered;
    longint more_traced;
    longint more_filtered;
    if (need_traced < 0 || need_filtered < 0)
      return 0;
    for (longint x = 0; x <= traced_or_filtered; x++) begin
      rest_traced = need_traced - x;
      rest_filtered = need_filtered - (traced_or_filtered - x);
      if (rest_traced < 0 || rest_filtered < 0)
        continue;
      more_traced = rest_traced > traced_or_disabled ? rest_traced - traced_or_disabled : 0;
      more_filtered = rest_filtered > filtered_or_disabled ? rest_filtered - filtered_or_disabled : 0;
      if (more_traced + more_filtered <= any)
        return 1;
    end
    return 0;
  endfunction

  class class_tally;
    longint traced;
    longint filtered;
    longint traced_or_filtered;
    longint traced_or_disabled;
    longint filtered_or_disabled;
    longint any;

    function void clear();
      traced = 0;
      filtered = 0;
      traced_or_filtered = 0;
      traced_or_disabled = 0;
      filtered_or_disabled = 0;
      any = 0;
    endfunction

    function void add(byte classes);
      case (classes)
        TRACED: traced++;
        FILTERED: filtered++;
        DISABLED: ;
        TRACED | FILTERED: traced_or_filtered++;
        TRACED | DISABLED: traced_or_disabled++;
        FILTERED | DISABLED: filtered_or_disabled++;
        default: any++;
      endcase
    endfunction

    function bit fits(longint drops, longint filters);
      return counts_fit(drops - traced, filters - filtered, traced_or_filtered, traced_or_disabled,
                        filtered_or_disabled, any);
    endfunction
  endclass

  // mirror of one lane's dictionary, fed with the lane's records in order
  class lane_decoder;
    string     name;
    int        lane;
    access_log log;
    access_log next_log;
    bit        epoch_pending;
    bit        active;
    bit        strict;
    bit        lost;
    bit [63:0] way0 [128];
    bit [63:0] way1 [128];
    bit        set_valid [128];
    bit        mru [128];
    longint    pointer;
    longint    pending_drops;
    longint    pending_filters;
    longint    lookups;
    longint    hit_count;
    longint    recorded_drops;
    longint    recorded_filters;
    longint    skipped_min;
    longint    skipped_max;
    longint    restarts;
    longint    largest_skip;
    int        split_restarts;
    longint    full_filter_records;
    bit        restart_due;
    longint    restart_numbers [$];
    bit        preloaded [COUNTERS];
    bit [31:0] preload_start [COUNTERS];
    longint    preload_from [COUNTERS];
    class_tally tally;

    function new(string name, int lane, access_log log, bit strict);
      this.name = name;
      this.lane = lane;
      tally = new();
      restarts = 0;
      split_restarts = 0;
      full_filter_records = 0;
      largest_skip = 0;
      fresh(log, strict);
    endfunction

    function void fresh(access_log log, bit strict);
      this.log = log;
      this.strict = strict;
      next_log = null;
      epoch_pending = 0;
      active = 0;
      lost = 0;
      pointer = 0;
      pending_drops = 0;
      pending_filters = 0;
      lookups = 0;
      hit_count = 0;
      recorded_drops = 0;
      recorded_filters = 0;
      skipped_min = 0;
      skipped_max = 0;
      restart_due = 0;
      for (int c = 0; c < COUNTERS; c++)
        preloaded[c] = 0;
      clear_table();
    endfunction

    function void clear_table();
      for (int i = 0; i < 128; i++) begin
        set_valid[i] = 0;
        mru[i] = 0;
        way0[i] = 0;
        way1[i] = 0;
      end
    endfunction

    // records are lost, start again at the next restart record
    function void resync();
      active = 0;
      strict = 0;
      lost = 1;
    endfunction

    function void core_reset_begin(access_log next);
      epoch_pending = 1;
      next_log = next;
      for (int c = 0; c < COUNTERS; c++)
        preloaded[c] = 0;
    endfunction

    // events counted so far, exact only while no restart has lost drops
    function longint count_of(int counter);
      case (counter)
        COUNTER_TRACED: return lookups;
        COUNTER_HITS: return hit_count;
        default: return recorded_drops + skipped_min;
      endcase
    endfunction

    // the register was loaded with value, and counts on from there
    function void preload(int counter, bit [31:0] value);
      if (!active || epoch_pending || lost || skipped_min != skipped_max)
        fail($sformatf("bench: %s %s preloaded while its count is not known exactly", name, counter_name(counter)));
      preloaded[counter] = 1;
      preload_start[counter] = value;
      preload_from[counter] = count_of(counter);
    endfunction

    function bit [31:0] counter_base(int counter);
      return preloaded[counter] ? preload_start[counter] - 32'(preload_from[counter]) : 32'd0;
    endfunction

    function string describe(longint number);
      access_t a;
      a = log.entry[number];
      return $sformatf("%s access %0d (edge %0d, set %0d, value 0x%016h)", name, number, a.at_edge, a.index, a.value);
    endfunction

    function void expected_record(longint number, output int code, output bit [7:0] mask, output bit [63:0] diff);
      bit [63:0] value;
      bit [63:0] first_way;
      bit [63:0] second_way;
      bit [6:0]  index;
      value = log.entry[number].value;
      index = log.entry[number].index;
      first_way = set_valid[index] ? way0[index] : 64'd0;
      second_way = set_valid[index] ? way1[index] : 64'd0;
      diff = value ^ first_way;
      mask = byte_mask(diff);
      if (value == first_way)
        code = 1;
      else if (value == second_way)
        code = 2;
      else
        code = 3;
    endfunction

    function string record_text(int code, bit [7:0] mask, bit [63:0] diff);
      case (code)
        1: return "hit in way 0";
        2: return "hit in way 1";
        default: return $sformatf("miss mask 0x%02h xor 0x%016h", mask, diff);
      endcase
    endfunction

    function void update_table(longint number);
      bit [63:0] value;
      bit [6:0]  index;
      bit        victim;
      int        code;
      bit [7:0]  mask;
      bit [63:0] diff;
      expected_record(number, code, mask, diff);
      value = log.entry[number].value;
      index = log.entry[number].index;
      if (code == 1) begin
        mru[index] = 0;
      end else if (code == 2) begin
        mru[index] = 1;
      end else begin
        victim = !mru[index];
        if (!set_valid[index]) begin
          way0[index] = 0;
          way1[index] = 0;
          set_valid[index] = 1;
        end
        if (victim)
          way1[index] = value;
        else
          way0[index] = value;
        mru[index] = victim;
      end
      log.entry[number].outcome = LOOKED_UP;
      log.entry[number].hit = code != 3;
      log.entry[number].code = 8'(code);
    endfunction

    function void record(int code, longint number, bit [7:0] mask, bit [63:0] diff, longint count, int nibble);
      if (epoch_pending && code == 6 && nibble == 0 && number <= next_log.entry.size()
          && (!active || number < pointer))
        fresh(next_log, 0);
      if (!active) begin
        if (code == 6)
          start(number);
        else if (strict)
          fail($sformatf("%s: record code %0d before the lane's first restart", name, code));
        return;
      end
      case (code)
        1, 2, 3: lookup(code, mask, diff);
        4: begin
          pending_drops += count;
          recorded_drops += count;
        end
        5: begin
          pending_filters += count;
          recorded_filters += count;
          full_filter_records += count == COUNT_MAX;
        end
        6: restart(number);
        default: ;
      endcase
    endfunction

    function void start(longint number);
      if (number > log.entry.size())
        fail($sformatf("%s: restart names access %0d but only %0d accesses were accepted",
                       name, number, log.entry.size()));
      pointer = number;
      pending_drops = 0;
      pending_filters = 0;
      clear_table();
      active = 1;
      restarts++;
      restart_numbers.push_back(number);
      restart_due = 0;
    endfunction

    function void restart(longint number);
      longint traced_min;
      longint traced_max;
      longint filtered_max;
      longint limit;
      if (number < pointer) begin
        fail($sformatf("%s: restart names access %0d, before access %0d that is not yet accounted for",
                       name, number, pointer));
        start(number);
        return;
      end
      limit = number < log.entry.size() ? number : log.entry.size();
      log.count_classes(pointer, limit, traced_min, traced_max, filtered_max);
      if (pending_drops > traced_max)
        fail($sformatf("%s: %0d drops recorded before the restart at access %0d, only %0d traced accesses since access %0d",
                       name, pending_drops, number, traced_max, pointer));
      if (pending_filters > filtered_max)
        fail($sformatf("%s: %0d filtered accesses recorded before the restart at access %0d, only %0d possible since access %0d",
                       name, pending_filters, number, filtered_max, pointer));
      skipped_min += traced_min > pending_drops ? traced_min - pending_drops : 0;
      skipped_max += traced_max > pending_drops ? traced_max - pending_drops : 0;
      if (number - pointer > largest_skip)
        largest_skip = number - pointer;
      for (longint j = pointer; j < limit; j++)
        log.entry[j].outcome = SKIPPED;
      if (number >= 1 && number < log.entry.size()
          && log.entry[number].index == log.entry[number - 1].index
          && log.entry[number].at_edge == log.entry[number - 1].at_edge + 1
          && log.entry[number].classes == TRACED && log.entry[number - 1].classes == TRACED
          && log.entry[number - 1].outcome == LOOKED_UP)
        split_restarts++;
      start(number);
    endfunction

    function void lookup(int code, bit [7:0] mask, bit [63:0] diff);
      longint    candidate = -1;
      longint    chosen = -1;
      int        expected_code;
      bit [7:0]  expected_mask;
      bit [63:0] expected_diff;
      tally.clear();
      for (longint j = pointer; j < log.entry.size(); j++) begin
        byte classes = log.entry[j].classes;
        if ((classes & TRACED) != 0 && tally.fits(pending_drops, pending_filters)) begin
          if (candidate < 0)
            candidate = j;
          expected_record(j, expected_code, expected_mask, expected_diff);
          if (expected_code == code && (code != 3 || (expected_mask == mask && expected_diff == diff))) begin
            chosen = j;
            break;
          end
        end
        tally.add(classes);
        if (tally.traced > pending_drops || tally.filtered > pending_filters)
          break;
      end
      if (chosen < 0) begin
        if (candidate < 0) begin
          fail($sformatf("%s: %s with %0d drops and %0d filtered pending matches no accepted access from %0d (%0d accepted)",
                         name, record_text(code, mask, diff), pending_drops, pending_filters, pointer,
                         log.entry.size()));
          return;
        end
        expected_record(candidate, expected_code, expected_mask, expected_diff);
        fail($sformatf("%s: expected %s, seen %s", describe(candidate),
                       record_text(expected_code, expected_mask, expected_diff), record_text(code, mask, diff)));
        chosen = candidate;
      end
      for (longint j = pointer; j < chosen; j++)
        log.entry[j].outcome = COUNTED;
      update_table(chosen);
      lookups++;
      if (code != 3)
        hit_count++;
      pointer = chosen + 1;
      pending_drops = 0;
      pending_filters = 0;
    endfunction

    // every accepted access must be accounted for once the lane is idle
    function void check_caught_up();
      if (!active)
        return;
      tally.clear();
      for (longint j = pointer; j < log.entry.size(); j++)
        tally.add(log.entry[j].classes);
      if (!tally.fits(pending_drops, pending_filters))
        fail($sformatf("%s: accesses %0d to %0d are not accounted for (%0d drops and %0d filtered pending, %0d of them traced)",
                       name, pointer, log.entry.size() - 1, pending_drops, pending_filters, tally.traced));
    endfunction

    function void check_counters(bit [31:0] traced_read, bit [31:0] hits_read, bit [31:0] drops_read);
      access_log counted;
      longint traced_min;
      longint traced_max;
      longint filtered_max;
      longint traced;
      longint hits;
      longint drops;
      longint since;
      bit     exact;
      bit [31:0] expected;
      bit [31:0] seen [COUNTERS];
      seen = '{traced_read, hits_read, drops_read};

      // preloaded counters first, each against its start value plus the events since
      exact = !(epoch_pending || lost || !active);
      for (int c = 0; c < COUNTERS; c++) begin
        if (!exact || !preloaded[c] || (c == COUNTER_DROPS && skipped_min != skipped_max))
          continue;
        since = count_of(c) - preload_from[c];
        expected = preload_start[c] + 32'(since);
        if (seen[c] != expected)
          fail($sformatf("%s: %s expected 0x%08h (0x%08h preloaded and %0d counted), seen 0x%08h", name, counter_name(c),
                         expected, preload_start[c], since, seen[c]));
      end
      traced = 32'(traced_read - counter_base(COUNTER_TRACED));
      hits = 32'(hits_read - counter_base(COUNTER_HITS));
      drops = 32'(drops_read - counter_base(COUNTER_DROPS));

      counted = epoch_pending ? next_log : log;
      counted.count_classes(0, counted.entry.size(), traced_min, traced_max, filtered_max);
      if (traced + drops < traced_min || traced + drops > traced_max)
        fail($sformatf("%s: TRACED %0d + DROPS %0d = %0d, but %0d to %0d accesses were traced",
                       name, traced, drops, traced + drops, traced_min, traced_max));
      if (hits > traced)
        fail($sformatf("%s: HITS %0d above TRACED %0d", name, hits, traced));
      if (!exact)
        return;
      if (traced != lookups)
        fail($sformatf("%s: TRACED expected %0d (hit and miss records), seen %0d", name, lookups, traced));
      if (hits != hit_count)
        fail($sformatf("%s: HITS expected %0d, seen %0d", name, hit_count, hits));
      if (drops < recorded_drops + skipped_min || drops > recorded_drops + skipped_max)
        fail($sformatf("%s: DROPS expected %0d to %0d (%0d in drop records, the rest lost at restarts), seen %0d",
                       name, recorded_drops + skipped_min, recorded_drops + skipped_max, recorded_drops, drops));
    endfunction
  endclass

endpackage
