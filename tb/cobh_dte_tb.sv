module cobh_dte_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dte_tb_pkg::*;

  localparam int KIND_MIXED = 0;
  localparam int KIND_HITS = 1;
  localparam int KIND_MISSES = 2;
  localparam int KIND_HAZARD = 3;
  localparam int KIND_BOUNDARY = 4;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTS = 3;

  localparam bit [11:0] ADDRESS_ID = 12'h000;
  localparam bit [11:0] ADDRESS_CONTROL = 12'h004;
  localparam bit [11:0] ADDRESS_FILTER = 12'h008;
  localparam bit [11:0] ADDRESS_RANGE0_BASE = 12'h010;
  localparam bit [11:0] ADDRESS_RANGE0_LIMIT = 12'h014;
  localparam bit [11:0] ADDRESS_RANGE1_BASE = 12'h018;
  localparam bit [11:0] ADDRESS_RANGE1_LIMIT = 12'h01C;
  localparam bit [11:0] ADDRESS_SYNC_INTERVAL = 12'h020;
  localparam bit [11:0] ADDRESS_TIMESTAMP_LOW = 12'h028;
  localparam bit [11:0] ADDRESS_TIMESTAMP_HIGH = 12'h02C;
  localparam bit [31:0] ID_VALUE = 32'hC0B10001;

  localparam int REGISTER_UNMAPPED = 0;
  localparam int REGISTER_ID = 1;
  localparam int REGISTER_RW = 2;
  localparam int REGISTER_TIMESTAMP = 3;
  localparam int REGISTER_COUNTER = 4;

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  // ports
  logic         core_clk = 0;
  logic         scan_clk = 0;
  logic         div_sync = 0;
  logic         core_rst_n = 0;
  logic         trace_rst_n = 0;
  logic         dbg_rst_n = 0;
  logic [7:0]   ret_valid = '0;
  logic [7:0]   ret_type = '0;
  logic [1:0]   ret_size [8];
  logic [11:0]  ret_pc [8];
  logic [31:0]  ret_addr [8];
  logic [63:0]  ret_data [8];
  logic         trace_valid;
  logic [127:0] trace_data;
  logic         trace_ready = 0;
  logic         ahb_hsel = 0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = '0;
  logic         ahb_hmastlock = 0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_mode = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // bus ready is the slave's own, unless another slave owns the data phase
  bit bus_override = 0;
  bit bus_forced = 1;
  assign ahb_hready = bus_override ? bus_forced : ahb_hreadyout;

  cobh_dte dut (
    .core_clk      (core_clk),
    .div_sync      (div_sync),
    .core_rst_n    (core_rst_n),
    .trace_rst_n   (trace_rst_n),
    .dbg_rst_n     (dbg_rst_n),
    .ret0_valid    (ret_valid[0]),
    .ret0_type     (ret_type[0]),
    .ret0_size     (ret_size[0]),
    .ret0_pc       (ret_pc[0]),
    .ret0_addr     (ret_addr[0]),
    .ret0_data     (ret_data[0]),
    .ret1_valid    (ret_valid[1]),
    .ret1_type     (ret_type[1]),
    .ret1_size     (ret_size[1]),
    .ret1_pc       (ret_pc[1]),
    .ret1_addr     (ret_addr[1]),
    .ret1_data     (ret_data[1]),
    .ret2_valid    (ret_valid[2]),
    .ret2_type     (ret_type[2]),
    .ret2_size     (ret_size[2]),
    .ret2_pc       (ret_pc[2]),
    .ret2_addr     (ret_addr[2]),
    .ret2_data     (ret_data[2]),
    .ret3_valid    (ret_valid[3]),
    .ret3_type     (ret_type[3]),
    .ret3_size     (ret_size[3]),
    .ret3_pc       (ret_pc[3]),
    .ret3_addr     (ret_addr[3]),
    .ret3_data     (ret_data[3]),
    .ret4_valid    (ret_valid[4]),
    .ret4_type     (ret_type[4]),
    .ret4_size     (ret_size[4]),
    .ret4_pc       (ret_pc[4]),
    .ret4_addr     (ret_addr[4]),
    .ret4_data     (ret_data[4]),
    .ret5_valid    (ret_valid[5]),
    .ret5_type     (ret_type[5]),
    .ret5_size     (ret_size[5]),
    .ret5_pc       (ret_pc[5]),
    .ret5_addr     (ret_addr[5]),
    .ret5_data     (ret_data[5]),
    .ret6_valid    (ret_valid[6]),
    .ret6_type     (ret_type[6]),
    .ret6_size     (ret_size[6]),
    .ret6_pc       (ret_pc[6]),
    .ret6_addr     (ret_addr[6]),
    .ret6_data     (ret_data[6]),
    .ret7_valid    (ret_valid[7]),
    .ret7_type     (ret_type[7]),
    .ret7_size     (ret_size[7]),
    .ret7_pc       (ret_pc[7]),
    .ret7_addr     (ret_addr[7]),
    .ret7_data     (ret_data[7]),
    .trace_valid   (trace_valid),
    .trace_data    (trace_data),
    .trace_ready   (trace_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks
  real period_ns = 1.111;
  real high_ns;
  real low_ns;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      core_clk = 1;
      #(high_ns);
      core_clk = 0;
    end
  end

  initial
    forever #5 scan_clk = !scan_clk;

  longint edge_count = 0;
  longint watchdog_edges = 100000;
  bit     verbose = 0;
  int     verbose_lane = 0;

  always @(posedge core_clk) begin
    edge_count = edge_count + 1;
    if (edge_count > watchdog_edges) begin
      $display("BENCH FAIL watchdog: run still going at core edge %0d", edge_count);
      $finish;
    end
  end

  // the cluster divide-by-4 wraps at edges where (edge - div_phase) % 4 is zero
  int div_phase = 0;
  bit div_pulses = 1;
  longint phase_checks_from = NEVER;

  function automatic bit is_quarter(longint at_edge);
    return ((at_edge + 64 - div_phase) % 4) == 0;
  endfunction

  function automatic bit is_half(longint at_edge);
    return ((at_edge + 64 - div_phase) % 2) == 0;
  endfunction

  function automatic longint quarter_at_or_after(longint at_edge);
    longint e = at_edge;
    while (!is_quarter(e))
      e++;
    return e;
  endfunction

  function automatic longint half_at_or_after(longint at_edge);
    longint e = at_edge;
    while (!is_half(e))
      e++;
    return e;
  endfunction

  function automatic longint quarters_between(longint from, longint to);
    longint count = 0;
    for (longint e = from + 1; e <= to; e++)
      count += is_quarter(e);
    return count;
  endfunction

  // a div_sync that disagrees with the block's phase is allowed only after trace_rst_n has been low for
  // 8 cycles and dbg_rst_n for 16, both still low. A pin changes between edges, so that needs 9 and 17
  // low samples. The driver keeps to this, and the check below flags any other disagreeing pulse.
  int     block_phase = -1;
  longint div_edge = 0;
  longint div_first_edge = NEVER;
  longint trace_low_samples = 0;
  longint dbg_low_samples = 0;

  function automatic bit div_window(longint trace_samples, longint dbg_samples);
    return trace_samples > 8 && dbg_samples > 16;
  endfunction

  function automatic bit div_window_next();
    return div_window(trace_rst_n === 1'b0 ? trace_low_samples + 1 : 0, dbg_rst_n === 1'b0 ? dbg_low_samples + 1 : 0);
  endfunction

  always @(posedge core_clk) begin
    div_edge++;
    trace_low_samples = trace_rst_n === 1'b0 ? trace_low_samples + 1 : 0;
    dbg_low_samples = dbg_rst_n === 1'b0 ? dbg_low_samples + 1 : 0;
    if (div_sync === 1'b1) begin
      if (div_first_edge == NEVER)
        div_first_edge = div_edge;
      if (block_phase != int'(div_edge % 4) && !div_window(trace_low_samples, dbg_low_samples))
        fail($sformatf("div_sync at core edge %0d disagrees with the divider phase (%0s) while trace_rst_n has been low for %0d edges and dbg_rst_n for %0d",
                       div_edge, block_phase < 0 ? "not yet loaded" : $sformatf("wrap at edges %0d mod 4", block_phase),
                       trace_low_samples, dbg_low_samples));
      block_phase = int'(div_edge % 4);
    end else if (div_sync !== 1'b0)
      fail($sformatf("div_sync unknown at core edge %0d", div_edge));
  end

  task automatic step();
    @(posedge core_clk);
    #0.05;
  endtask

  task automatic cycles(int count);
    repeat (count)
      step();
  endtask

  task automatic quarter_start();
    do begin
      @(posedge core_clk);
      #0.1;
    end while (!is_quarter(edge_count));
  endtask

  task automatic quarter_end();
    do
      @(negedge core_clk);
    while (!is_quarter(edge_count + 1));
  endtask

  // register mirror and configuration as the lanes see it
  bit [31:0]     reg_control = 0;
  bit [31:0]     reg_filter = 32'h30;
  bit [31:0]     reg_range [4];
  bit [31:0]     reg_sync_interval = 32'h100;
  config_history history;

  function automatic config_t mirror_config();
    config_t value;
    value.trace_enable = reg_control[0];
    value.core_enable = reg_control[15:8];
    value.range0_enable = reg_filter[0];
    value.range1_enable = reg_filter[1];
    value.trace_loads = reg_filter[4];
    value.trace_stores = reg_filter[5];
    value.range0_base = reg_range[0];
    value.range0_limit = reg_range[1];
    value.range1_base = reg_range[2];
    value.range1_limit = reg_range[3];
    return value;
  endfunction

  function automatic void mirror_reset();
    reg_control = 0;
    reg_filter = 32'h30;
    for (int i = 0; i < 4; i++)
      reg_range[i] = 0;
    reg_sync_interval = 32'h100;
  endfunction

  function automatic bit lane_stably_enabled(int lane, longint at_edge);
    config_t value;
    value = history.current();
    return value.trace_enable && value.core_enable[lane] && history.last_change() < at_edge - 400;
  endfunction

  // accesses, decoders and reset bookkeeping
  access_log   logs [8];
  access_log   pending_logs [8];
  lane_decoder main [8];
  lane_decoder late [8];
  int          epoch = 0;
  bit          lanes_accepting = 0;
  longint      lanes_accept_from = NEVER;
  longint      core_release_edge = 0;
  longint      trace_low_from = NEVER;
  longint      trace_low_until = NEVER;
  longint      ahb_reset_from = NEVER;
  longint      ahb_reset_until = NEVER;
  longint      dbg_fall_edge = 0;
  longint      dbg_accept_from = NEVER;
  longint      last_write_edge = -100;
  bit [11:0]   last_write_word = 0;
  bit          expect_sync_first = 0;
  int          late_start_sync = 3;
  bit          late_armed = 0;

  // restart causes not yet used, by the earliest core edge at which each can reach the lane. They are
  // forgotten at the end of a drain, when every restart that they ask for has been sent. After a lane or
  // trace reset the causes are not known until the next drain, because words may be lost with them.
  longint      restart_causes [8][$];
  bit          restart_causes_unknown [8];
  bit          enabled_since_drain [8];
  longint      filter_counts [8][$];

  function automatic bit lane_enabled(bit [31:0] control, int lane);
    return control[0] && control[8 + lane];
  endfunction

  function automatic void restart_causes_lost();
    for (int lane = 0; lane < 8; lane++)
      restart_causes_unknown[lane] = 1;
  endfunction

  function automatic void reclassify(longint from_edge);
    for (int lane = 0; lane < 8; lane++) begin
      for (int j = logs[lane].entry.size() - 1; j >= 0; j--) begin
        if (logs[lane].entry[j].at_edge < from_edge - 3)
          break;
        logs[lane].entry[j].classes = history.classes(lane, logs[lane].entry[j].at_edge, logs[lane].entry[j].store,
                                                      logs[lane].entry[j].address);
      end
    end
  endfunction

  // timestamp model: the value held after core edge e is ts_at(e), give or take the slacks
  bit        ts_known = 0;
  longint    ts_ref_edge = 0;
  bit [63:0] ts_ref_value = 0;
  int        ts_slack_low = 0;
  int        ts_slack_high = 0;
  bit [63:0] sync_floor = 0;
  bit        stale_active = 1;
  bit [63:0] stale_floor = 0;
  bit [63:0] stale_max = 64'hFFFF_FFFF_FFFF_FFFF;

  function automatic bit [63:0] ts_at(longint at_edge);
    return ts_ref_value + quarters_between(ts_ref_edge, at_edge);
  endfunction

  function automatic bit [63:0] ts_low_bound(longint at_edge);
    return ts_at(at_edge) - ts_slack_low;
  endfunction

  function automatic bit [63:0] ts_high_bound(longint at_edge);
    return ts_at(at_edge) + ts_slack_high;
  endfunction

  // traffic
  typedef struct {
    longint    at_edge;
    bit        store;
    bit [1:0]  size;
    bit [11:0] pc;
    bit [31:0] address;
    bit [63:0] data;
  } script_t;

  script_t   script [8][$];
  bit        traffic_on [8];
  int        traffic_rate [8];
  int        traffic_kind [8];
  int        store_percent [8];
  int        outside_percent [8];
  bit [11:0] var_pc [8][64];
  bit [1:0]  var_size [8][64];
  bit [63:0] var_value [8][64];
  bit [63:0] var_other [8][64];
  int        var_count [8];
  longint    miss_counter [8];
  bit [11:0] miss_pc [8];
  bit [11:0] hazard_pc [8];
  bit [63:0] hazard_pool [8][5];
  int        ready_mode = READY_LOW;
  int        ready_percent = 100;
  int        burst_left = 0;
  bit        burst_state = 1;

  function automatic bit [31:0] traced_address();
    case (random_below(3))
      0: return 32'h1000_0000 + random_below(32'h0100_0000);
      1: return 32'h8000_0000 + random_below(32'h0100_0000);
      default: return 32'h1800_0000 + {random_below(32'h0080_0000), 2'b00};
    endcase
  endfunction

  function automatic bit [31:0] outside_address();
    return chance(50) ? 32'h4000_0000 + random_below(32'h0100_0000) : 32'hF000_0000 + random_below(32'h0100_0000);
  endfunction

  function automatic bit [31:0] boundary_address();
    config_t value;
    value = history.current();
    case (random_below(12))
      0: return value.range0_base - 1;
      1: return value.range0_base;
      2: return value.range0_base + 1;
      3: return value.range0_limit - 1;
      4: return value.range0_limit;
      5: return value.range0_limit + 1;
      6: return value.range1_base - 1;
      7: return value.range1_base;
      8: return value.range1_limit;
      9: return value.range1_limit + 1;
      10: return chance(50) ? 32'h0000_0000 : 32'hFFFF_FFFF;
      default: return random64();
    endcase
  endfunction

  function automatic void setup_variables(int lane, int count);
    bit [4:0] high = 5'(random_below(32));
    var_count[lane] = count;
    for (int i = 0; i < 64; i++) begin
      var_pc[lane][i] = {high, 7'(i) ^ {2'b11, high}};
      var_size[lane][i] = 2'd3;
      var_value[lane][i] = random64();
      var_other[lane][i] = random64();
    end
    miss_pc[lane] = 12'(random_below(4096));
    hazard_pc[lane] = 12'(random_below(4096)) & 12'hF5E;
    hazard_pool[lane][0] = 0;
    hazard_pool[lane][1] = 64'h11;
    hazard_pool[lane][2] = 64'hFFFF_0000;
    hazard_pool[lane][3] = {32'd0, 32'(random64())};
    hazard_pool[lane][4] = random64();
  endfunction

  function automatic void make_access(int lane, output script_t access);
    int        pick;
    bit [63:0] value;
    access.at_edge = 0;
    access.store = chance(store_percent[lane]);
    access.address = chance(outside_percent[lane]) ? outside_address() : traced_address();
    case (traffic_kind[lane])
      KIND_HITS: begin
        pick = random_below(var_count[lane]);
        access.pc = var_pc[lane][pick];
        access.size = 2'd3;
        access.data = chance(30) ? var_other[lane][pick] : var_value[lane][pick];
      end
      KIND_MISSES: begin
        value = {8{8'(miss_counter[lane] % 255 + 1)}};
        miss_counter[lane]++;
        access.pc = miss_pc[lane];
        access.size = 2'd3;
        access.data = value;
      end
      KIND_HAZARD: begin
        pick = random_below(4);
        access.size = 2'd3;
        case (pick)
          0: access.pc = hazard_pc[lane];
          1: begin
            access.pc = hazard_pc[lane] ^ 12'h020;
            access.size = 2'd2;
          end
          2: access.pc = hazard_pc[lane] ^ 12'h081;
          default: access.pc = hazard_pc[lane] ^ 12'h004;
        endcase
        access.data = hazard_pool[lane][random_below(5)];
        if (chance(50))
          access.data[63:32] = access.size == 2'd3 ? access.data[63:32] : 32'(random64());
      end
      default: begin
        pick = random_below(var_count[lane]);
        access.pc = var_pc[lane][pick];
        access.size = var_size[lane][pick];
        if (traffic_kind[lane] == KIND_BOUNDARY)
          access.address = boundary_address();
        case (random_below(20))
          0, 1, 2, 3, 4, 5, 6, 7, 8: value = var_value[lane][pick];
          9, 10, 11, 12: value = var_value[lane][pick] + 64'(random_below(256) + 1);
          13, 14: value = var_other[lane][pick];
          15, 16: value = 0;
          17, 18: value = {32'h0000_7FFC, 32'(random64())};
          default: value = random64();
        endcase
        var_value[lane][pick] = value;
        if (random_below(16) == 0)
          var_size[lane][pick] = 2'(random_below(4));
        access.data = value;
      end
    endcase
  endfunction

  function automatic void schedule(int lane, longint at_edge, bit store, bit [1:0] size, bit [11:0] pc,
                                   bit [31:0] address, bit [63:0] data);
    script_t access;
    if (at_edge <= edge_count)
      fail($sformatf("bench: access for lane %0d scheduled at past edge %0d", lane, at_edge));
    access.at_edge = at_edge;
    access.store = store;
    access.size = size;
    access.pc = pc;
    access.address = address;
    access.data = data;
    script[lane].push_back(access);
  endfunction

  function automatic void log_access(int lane, longint at_edge, script_t access);
    access_t entry;
    if (!lanes_accepting || at_edge < lanes_accept_from)
      return;
    entry.at_edge = at_edge;
    entry.value = mask_value(access.data, access.size);
    entry.index = set_index(access.pc, access.size);
    entry.store = access.store;
    entry.address = access.address;
    entry.classes = history.classes(lane, at_edge, access.store, access.address);
    entry.outcome = PENDING;
    entry.hit = 0;
    entry.code = 0;
    if (verbose && lane == verbose_lane)
      $display("access lane %0d number %0d edge %0d set %0d value %016h classes %0d", lane, logs[lane].entry.size(),
               at_edge, entry.index, entry.value, entry.classes);
    logs[lane].entry.push_back(entry);
  endfunction

  function automatic bit next_ready();
    case (ready_mode)
      READY_HIGH: return 1;
      READY_LOW: return 0;
      READY_RANDOM: return chance(ready_percent);
      default: begin
        if (burst_left == 0) begin
          burst_state = !burst_state;
          burst_left = burst_state ? 20 + random_below(200) : 1 + random_below(60);
        end
        burst_left--;
        return burst_state;
      end
    endcase
  endfunction

  // inputs change 100 ps after an edge and are sampled at the next one
  function automatic void drive_step();
    longint  next = edge_count + 1;
    script_t access;
    bit      valid;
    div_sync = div_pulses && is_quarter(next) && (block_phase == int'(next % 4) || div_window_next());
    if (div_sync && block_phase != int'(next % 4))
      phase_checks_from = next + 4;
    for (int lane = 0; lane < 8; lane++) begin
      valid = 0;
      if (script[lane].size() > 0 && script[lane][0].at_edge <= next) begin
        access = script[lane].pop_front();
        valid = 1;
      end else if (traffic_on[lane] && chance(traffic_rate[lane])) begin
        make_access(lane, access);
        valid = 1;
      end
      if (valid) begin
        ret_valid[lane] = 1;
        ret_type[lane] = access.store;
        ret_size[lane] = access.size;
        ret_pc[lane] = access.pc;
        ret_addr[lane] = access.address;
        ret_data[lane] = access.data;
        if (access.size != 2'd3)
          ret_data[lane] = access.data | (random64() << (8 << access.size));
        log_access(lane, next, access);
      end else begin
        ret_valid[lane] = 0;
        ret_type[lane] = 1'(random64());
        ret_size[lane] = 2'(random64());
        ret_pc[lane] = 12'(random64());
        ret_addr[lane] = 32'(random64());
        ret_data[lane] = random64();
      end
    end
    if (is_half(edge_count))
      trace_ready = next_ready();
  endfunction

  always @(posedge core_clk) begin
    #0.1;
    drive_step();
  end

  // trace port monitor
  logic         last_trace_valid = 0;
  logic [127:0] last_trace_data = 0;
  logic         last_hreadyout = 1;
  logic         last_hresp = 0;
  logic [31:0]  last_hrdata = 0;
  bit           holding = 0;
  bit [127:0]   held_data = 0;
  longint       words_seen = 0;
  longint       sync_count = 0;
  longint       lane_words_since_sync = 0;
  int           syncs_owed = 0;
  int           syncs_optional = 0;
  longint       syncs_checked = 0;
  bit           interval_unknown = 1;
  bit [63:0]    interval_stamp = 0;
  bit           tracing_started = 0;
  longint       rate_from = NEVER;
  longint       rate_to = NEVER;
  longint       rate_half_edges = 0;
  longint       rate_words = 0;
  bit           capture_on = 0;
  int           capture_lane [$];
  int           capture_lookups [$];
  string        capture_codes [$];
  bit [123:0]   capture_payload [$];

  // a restart uses up the oldest cause that came before it, unless one of its counts had passed 65535
  function automatic void check_restart_cause(int lane, longint number);
    lane_decoder decoder;
    longint      limit;
    longint      traced_min;
    longint      traced_max;
    longint      filtered_max;
    longint      latest;
    decoder = main[lane];
    if (!decoder.active || decoder.epoch_pending || restart_causes_unknown[lane] || number < decoder.pointer)
      return;
    limit = number < decoder.log.entry.size() ? number : decoder.log.entry.size();
    decoder.log.count_classes(decoder.pointer, limit, traced_min, traced_max, filtered_max);
    if (traced_max - decoder.pending_drops > COUNT_MAX || filtered_max - decoder.pending_filters > COUNT_MAX)
      return;
    // the group that carries a restart is made within a few edges of the access it names
    latest = number < decoder.log.entry.size() ? decoder.log.entry[number].at_edge + 8 : edge_count;
    for (int k = 0; k < restart_causes[lane].size(); k++)
      if (restart_causes[lane][k] <= latest) begin
        restart_causes[lane].delete(k);
        return;
      end
    fail($sformatf("lane %0d: restart at access %0d without a cause, no reset, enable or sync word is left for it and accesses %0d to %0d hold only %0d filtered and %0d traced beyond their count records",
                   lane, number, decoder.pointer, limit - 1, filtered_max - decoder.pending_filters,
                   traced_max - decoder.pending_drops));
  endfunction

  function automatic void deliver(int lane, int code, longint number, bit [7:0] mask, bit [63:0] diff,
                                  longint count, int nibble);
    if (verbose && lane == verbose_lane)
      $display("record lane %0d at %0.3f ns: code %0d number %0d mask %02h diff %016h count %0d", lane, $realtime,
               code, number, mask, diff, count);
    if (code == 5)
      filter_counts[lane].push_back(count);
    if (code == 6)
      check_restart_cause(lane, number);
    main[lane].record(code, number, mask, diff, count, nibble);
    if (late_armed)
      late[lane].record(code, number, mask, diff, count, nibble);
  endfunction

  function automatic void lane_word(int lane, bit [123:0] payload);
    bit [3:0]  nibble [31];
    int        j = 0;
    int        code;
    int        length;
    int        lookups = 0;
    bit [7:0]  mask;
    bit [63:0] diff;
    longint    count;
    longint    number;
    int        position;
    string     codes = "";
    for (int i = 0; i < 31; i++)
      nibble[i] = payload[4 * i +: 4];
    if (nibble[0] == 0)
      fail($sformatf("lane %0d word without a record: 0x%031h", lane, payload));
    while (j < 31) begin
      code = nibble[j];
      if (code != 0)
        codes = {codes, codes == "" ? "" : " ", $sformatf("%0d", code)};
      case (code)
        0: begin
          for (int i = j + 1; i < 31; i++)
            if (nibble[i] != 0) begin
              fail($sformatf("lane %0d word has data after padding at nibble %0d: 0x%031h", lane, i, payload));
              break;
            end
          j = 31;
        end
        1, 2: begin
          deliver(lane, code, 0, 0, 0, 0, j);
          lookups++;
          j++;
        end
        3: begin
          if (j + 3 > 31) begin
            fail($sformatf("lane %0d miss record at nibble %0d spans two words", lane, j));
            return;
          end
          mask = {nibble[j + 2], nibble[j + 1]};
          length = 3 + 2 * ones(mask);
          if (mask == 0)
            fail($sformatf("lane %0d miss record with an empty byte mask", lane));
          if (j + length > 31) begin
            fail($sformatf("lane %0d miss record at nibble %0d (%0d nibbles) spans two words", lane, j, length));
            return;
          end
          diff = 0;
          position = j + 3;
          for (int b = 0; b < 8; b++)
            if (mask[b]) begin
              diff[8 * b +: 8] = {nibble[position + 1], nibble[position]};
              position += 2;
            end
          deliver(lane, 3, 0, mask, diff, 0, j);
          lookups++;
          j += length;
        end
        4, 5: begin
          if (j + 5 > 31) begin
            fail($sformatf("lane %0d count record at nibble %0d spans two words", lane, j));
            return;
          end
          count = {nibble[j + 4], nibble[j + 3], nibble[j + 2], nibble[j + 1]};
          if (count == 0)
            fail($sformatf("lane %0d %s record with count 0", lane, code == 4 ? "drop" : "filter"));
          deliver(lane, code, 0, 0, 0, count, j);
          j += 5;
        end
        6: begin
          if (j + 13 > 31) begin
            fail($sformatf("lane %0d restart record at nibble %0d spans two words", lane, j));
            return;
          end
          number = 0;
          for (int i = 12; i >= 1; i--)
            number = (number << 4) | nibble[j + i];
          deliver(lane, 6, number, 0, 0, 0, j);
          j += 13;
        end
        default: begin
          fail($sformatf("lane %0d record with unknown code %0d at nibble %0d: 0x%031h", lane, code, j, payload));
          return;
        end
      endcase
    end
    if (capture_on) begin
      capture_lane.push_back(lane);
      capture_lookups.push_back(lookups);
      capture_codes.push_back(codes);
      capture_payload.push_back(payload);
    end
  endfunction

  function automatic void sync_word(bit [127:0] data, longint at_edge);
    bit [63:0] stamp;
    stamp = data[63:0];
    sync_count++;
    if (!tracing_started)
      fail($sformatf("sync word with timestamp 0x%016h before tracing was first enabled", stamp));
    if (syncs_owed > 0 || syncs_optional > 0) begin
      if (syncs_owed > 0)
        syncs_owed--;
      else
        syncs_optional--;
      interval_unknown = 1;
    end else if (!interval_unknown && lane_words_since_sync != reg_sync_interval)
      fail($sformatf("sync word after %0d lane words, SYNC_INTERVAL is %0d", lane_words_since_sync,
                     reg_sync_interval));
    else begin
      syncs_checked += !interval_unknown;
      interval_unknown = 0;
    end
    // the FIFO can still hold sync words made before the last enable or interval change, and their
    // counts cover words that the interval did not count, so only a younger stamp restarts the check
    if (ts_known && stamp < interval_stamp)
      interval_unknown = 1;
    lane_words_since_sync = 0;
    if (data[123:64] != 0)
      fail($sformatf("sync word bits 123:64 not zero: 0x%032h", data));
    // a sync word made before a dbg_rst_n took effect carries the old count
    if (ts_known && stale_active && stamp >= stale_floor && stamp <= stale_max
        && (stamp < sync_floor || stamp > ts_high_bound(at_edge))) begin
    end else if (ts_known) begin
      if (stamp < sync_floor)
        fail($sformatf("sync word timestamp %0d below %0d", stamp, sync_floor));
      if (stamp > ts_high_bound(at_edge))
        fail($sformatf("sync word timestamp %0d above the count %0d at its transfer", stamp, ts_high_bound(at_edge)));
      sync_floor = stamp;
    end
    for (int lane = 0; lane < 8; lane++) begin
      if (lane_stably_enabled(lane, at_edge))
        main[lane].restart_due = 1;
      if (enabled_since_drain[lane] || lane_enabled(reg_control, lane))
        restart_causes[lane].push_back(-NEVER);
    end
    if (capture_on) begin
      capture_lane.push_back(8);
      capture_lookups.push_back(0);
      capture_codes.push_back("");
      capture_payload.push_back(0);
    end
    if (sync_count == late_start_sync)
      late_armed = 1;
  endfunction

  function automatic void word_moved(bit [127:0] data, longint at_edge);
    words_seen++;
    if (at_edge >= rate_from && at_edge < rate_to)
      rate_words++;
    if ($isunknown(data)) begin
      fail($sformatf("trace word with unknown bits: %032h", data));
      return;
    end
    if (expect_sync_first && data[127:124] != 4'd8)
      fail($sformatf("first word after trace reset has tag %0d, expected a sync word", data[127:124]));
    expect_sync_first = 0;
    if (data[127:124] == 4'd8)
      sync_word(data, at_edge);
    else if (data[127] == 0) begin
      lane_words_since_sync++;
      if (!interval_unknown && syncs_owed == 0 && syncs_optional == 0 && reg_control[0] && reg_sync_interval != 0
          && lane_words_since_sync > reg_sync_interval)
        fail($sformatf("%0d lane words without a sync word, SYNC_INTERVAL is %0d", lane_words_since_sync,
                       reg_sync_interval));
      lane_word(data[126:124], data[123:0]);
    end
    else
      fail($sformatf("trace word with unknown tag %0d", data[127:124]));
  endfunction

  function automatic void monitor_step();
    longint e = edge_count;
    if (e >= phase_checks_from) begin
      if (!is_half(e) && (trace_valid !== last_trace_valid || (trace_valid === 1'b1 && trace_data !== last_trace_data)))
        fail($sformatf("trace port output changed at core edge %0d, which is not a half_clk edge", e));
      if (!is_quarter(e) && (ahb_hreadyout !== last_hreadyout || ahb_hresp !== last_hresp))
        fail($sformatf("ahb_hreadyout or ahb_hresp changed at core edge %0d, which is not a quarter_clk edge", e));
      if (!is_quarter(e) && ahb_hreadyout === 1'b1 && last_hreadyout === 1'b1 && ahb_hrdata !== last_hrdata)
        fail($sformatf("ahb_hrdata changed at core edge %0d, which is not a quarter_clk edge", e));
    end
    last_trace_valid = trace_valid;
    last_trace_data = trace_data;
    last_hreadyout = ahb_hreadyout;
    last_hresp = ahb_hresp;
    last_hrdata = ahb_hrdata;
    if (e >= trace_low_from && e <= trace_low_until && trace_valid !== 1'b0)
      fail($sformatf("trace_valid is %b after edge %0d, inside the output stage's reset", trace_valid, e));
    if (e >= ahb_reset_from && e <= ahb_reset_until
        && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'd0))
      fail($sformatf("AHB outputs hreadyout %b hresp %b hrdata %h after edge %0d, inside the slave's reset",
                     ahb_hreadyout, ahb_hresp, ahb_hrdata, e));
    if (is_half(e + 1) && e >= phase_checks_from) begin
      if (e + 1 >= rate_from && e + 1 < rate_to)
        rate_half_edges++;
      if ($isunknown(trace_valid) && trace_rst_n === 1'b1 && e > trace_low_until)
        fail("trace_valid unknown");
      if (holding && trace_rst_n === 1'b1 && e > trace_low_until
          && (trace_valid !== 1'b1 || trace_data !== held_data))
        fail($sformatf("trace word withdrawn or changed while trace_ready was low (edge %0d)", e + 1));
      holding = 0;
      if (trace_valid === 1'b1) begin
        if (trace_ready)
          word_moved(trace_data, e + 1);
        else begin
          holding = 1;
          held_data = trace_data;
        end
      end
    end
  endfunction

  always @(negedge core_clk)
    monitor_step();

  // AHB-Lite master
  typedef struct {
    bit        select;
    bit [1:0]  trans;
    bit        write;
    bit [11:0] address;
    bit [2:0]  size;
    bit [31:0] wdata;
    int        other_waits;
    bit [31:0] rdata;
    bit        error;
    bit        error_early;
    int        waits;
    longint    address_edge;
    longint    data_edge;
  } ahb_xfer_t;

  ahb_xfer_t ahb_list [$];

  function automatic ahb_xfer_t transfer(bit write, bit [11:0] address, bit [31:0] wdata = 0, bit [2:0] size = 2);
    ahb_xfer_t x;
    x = '{default: 0};
    x.select = 1;
    x.trans = 2'b10;
    x.write = write;
    x.address = address;
    x.wdata = wdata;
    x.size = size;
    return x;
  endfunction

  function automatic int register_kind(bit [11:0] address);
    bit [11:0] word;
    word = {address[11:2], 2'b00};
    if (word == ADDRESS_ID)
      return REGISTER_ID;
    if (word == ADDRESS_CONTROL || word == ADDRESS_FILTER || (word >= ADDRESS_RANGE0_BASE && word <= ADDRESS_RANGE1_LIMIT)
        || word == ADDRESS_SYNC_INTERVAL)
      return REGISTER_RW;
    if (word == ADDRESS_TIMESTAMP_LOW || word == ADDRESS_TIMESTAMP_HIGH)
      return REGISTER_TIMESTAMP;
    if (word >= 12'h100 && word < 12'h180 && word[3:2] != 2'b11)
      return REGISTER_COUNTER;
    return REGISTER_UNMAPPED;
  endfunction

  function automatic bit [31:0] register_value(bit [11:0] address);
    case ({address[11:2], 2'b00})
      ADDRESS_ID: return ID_VALUE;
      ADDRESS_CONTROL: return reg_control;
      ADDRESS_FILTER: return reg_filter;
      ADDRESS_RANGE0_BASE: return reg_range[0];
      ADDRESS_RANGE0_LIMIT: return reg_range[1];
      ADDRESS_RANGE1_BASE: return reg_range[2];
      ADDRESS_RANGE1_LIMIT: return reg_range[3];
      ADDRESS_SYNC_INTERVAL: return reg_sync_interval;
      default: return 0;
    endcase
  endfunction

  function automatic bit [31:0] lane_mask(bit [1:0] offset, bit [2:0] size);
    case (size)
      3'd0: return 32'hFF << (8 * offset);
      3'd1: return offset[1] ? 32'hFFFF_0000 : 32'h0000_FFFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic void apply_write(bit [11:0] address, bit [2:0] size, bit [31:0] wdata, longint at_edge);
    bit [31:0] strobe;
    bit [31:0] merged;
    bit        was_enabled;
    bit [63:0] held;
    bit        high_known;
    bit [31:0] control_before;
    strobe = lane_mask(address[1:0], size);
    merged = (register_value(address) & ~strobe) | (wdata & strobe);
    was_enabled = reg_control[0];
    control_before = reg_control;
    case ({address[11:2], 2'b00})
      ADDRESS_CONTROL: reg_control = merged & 32'h0000_FF01;
      ADDRESS_FILTER: reg_filter = merged & 32'h0000_0033;
      ADDRESS_RANGE0_BASE: reg_range[0] = merged;
      ADDRESS_RANGE0_LIMIT: reg_range[1] = merged;
      ADDRESS_RANGE1_BASE: reg_range[2] = merged;
      ADDRESS_RANGE1_LIMIT: reg_range[3] = merged;
      ADDRESS_SYNC_INTERVAL: reg_sync_interval = merged & 32'h0000_FFFF;
      // the written half replaces the value held before the edge, which loses its increment and carry
      ADDRESS_TIMESTAMP_LOW: begin
        held = ts_at(at_edge - 1);
        high_known = ts_low_bound(at_edge - 1) >> 32 == ts_high_bound(at_edge - 1) >> 32;
        ts_ref_value = {held[63:32], (held[31:0] & ~strobe) | (wdata & strobe)};
        ts_ref_edge = at_edge;
        if (high_known && size == 3'd2) begin
          ts_slack_low = 0;
          ts_slack_high = 0;
        end
        sync_floor = 0;
      end
      ADDRESS_TIMESTAMP_HIGH: begin
        held = ts_at(at_edge - 1);
        ts_ref_value = {(held[63:32] & ~strobe) | (wdata & strobe), held[31:0]};
        ts_ref_edge = at_edge;
        sync_floor = 0;
      end
      default: return;
    endcase
    if (register_kind(address) == REGISTER_RW && {address[11:2], 2'b00} != ADDRESS_SYNC_INTERVAL) begin
      history.change(at_edge, at_edge, mirror_config());
      reclassify(at_edge);
    end
    for (int lane = 0; lane < 8; lane++)
      if (lane_enabled(reg_control, lane)) begin
        enabled_since_drain[lane] = 1;
        if (!lane_enabled(control_before, lane))
          restart_causes[lane].push_back(at_edge);
      end
    if (!was_enabled && reg_control[0] && ts_known)
      sync_floor = ts_low_bound(at_edge);
    if (!was_enabled && reg_control[0]) begin
      syncs_owed++;
      tracing_started = 1;
    end
    // the enable's sync word may still be waiting for room, and then never comes
    if (was_enabled && !reg_control[0]) begin
      syncs_optional += syncs_owed;
      syncs_owed = 0;
    end
    if ({address[11:2], 2'b00} == ADDRESS_SYNC_INTERVAL || (was_enabled && !reg_control[0]))
      interval_unknown = 1;
    if ({address[11:2], 2'b00} == ADDRESS_SYNC_INTERVAL || was_enabled != reg_control[0])
      interval_stamp = ts_known ? ts_high_bound(at_edge) : 0;
  endfunction

  function automatic void ahb_complete(int d);
    ahb_xfer_t x;
    int        kind;
    bit        raw;
    bit [31:0] strobe;
    x = ahb_list[d];
    if (!x.select)
      return;
    if (!x.trans[1]) begin
      if (x.waits != 0 || x.error)
        fail($sformatf("AHB idle or busy transfer at 0x%03h: %0d wait states, hresp %b", x.address, x.waits, x.error));
      return;
    end
    if (x.address_edge >= dbg_fall_edge && x.address_edge < dbg_accept_from) begin
      if (x.waits != 0 || x.error || x.rdata != 0)
        fail($sformatf("AHB transfer at 0x%03h during the slave's reset: %0d wait states, hresp %b, hrdata %h",
                       x.address, x.waits, x.error, x.rdata));
      return;
    end
    kind = register_kind(x.address);
    if (kind == REGISTER_UNMAPPED || x.size > 3'd2) begin
      if (!(x.error && x.error_early && x.waits == 1))
        fail($sformatf("AHB %s at 0x%03h size %0d: expected a two-cycle ERROR, seen %0d wait states, hresp %b then %b",
                       x.write ? "write" : "read", x.address, x.size, x.waits, x.error_early, x.error));
      return;
    end
    if (x.error || x.error_early)
      fail($sformatf("AHB %s at 0x%03h: unexpected ERROR", x.write ? "write" : "read", x.address));
    if (x.write) begin
      if (x.waits != 0)
        fail($sformatf("AHB write at 0x%03h: %0d wait states, expected none", x.address, x.waits));
      apply_write(x.address, x.size, x.wdata, x.data_edge);
      last_write_edge = x.data_edge;
      last_write_word = {x.address[11:2], 2'b00};
      return;
    end
    raw = x.address_edge == last_write_edge;
    if (kind == REGISTER_COUNTER) begin
      if (x.waits != 1)
        fail($sformatf("AHB counter read at 0x%03h%s: %0d wait states, expected one", x.address,
                       raw ? " right after a write" : "", x.waits));
    end else if (x.waits != (raw ? 1 : 0))
      fail($sformatf("AHB read at 0x%03h%s: %0d wait states, expected %0d", x.address,
                     raw ? " right after a write" : "", x.waits, raw ? 1 : 0));
    if (kind == REGISTER_ID || kind == REGISTER_RW) begin
      strobe = lane_mask(x.address[1:0], x.size);
      if ((x.rdata & strobe) != (register_value(x.address) & strobe))
        fail($sformatf("AHB read at 0x%03h size %0d: expected 0x%08h, seen 0x%08h", x.address, x.size,
                       register_value(x.address) & strobe, x.rdata & strobe));
    end
    if (kind == REGISTER_TIMESTAMP && ts_known)
      check_timestamp_read(x, raw);
  endfunction

  // the value held just before the edge that ends the address phase, or the written value right after a write
  function automatic void check_timestamp_read(ahb_xfer_t x, bit raw);
    bit [63:0] low;
    bit [63:0] high;
    bit [31:0] first;
    bit [31:0] last;
    bit [31:0] strobe;
    bit        upper;
    upper = x.address[2];
    if (raw && (last_write_word == ADDRESS_TIMESTAMP_LOW || last_write_word == ADDRESS_TIMESTAMP_HIGH)) begin
      low = ts_low_bound(x.address_edge);
      high = ts_high_bound(x.address_edge);
    end else begin
      low = ts_low_bound(x.address_edge - 1);
      high = ts_high_bound(raw ? x.address_edge : x.address_edge - 1);
    end
    first = upper ? low[63:32] : low[31:0];
    last = upper ? high[63:32] : high[31:0];
    strobe = lane_mask(x.address[1:0], x.size);
    if (first == last) begin
      if ((x.rdata & strobe) != (first & strobe))
        fail($sformatf("AHB read of TIMESTAMP_%0s at address edge %0d: expected 0x%08h, seen 0x%08h",
                       upper ? "HIGH" : "LOW", x.address_edge, first & strobe, x.rdata & strobe));
    end else if (x.size == 3'd2 && x.rdata - first > last - first)
      fail($sformatf("AHB read of TIMESTAMP_%0s at address edge %0d: expected 0x%08h to 0x%08h, seen 0x%08h",
                     upper ? "HIGH" : "LOW", x.address_edge, first, last, x.rdata));
  endfunction

  // one master process runs every transfer list, so its body is built once
  bit ahb_request = 0;

  always begin
    wait (ahb_request);
    ahb_execute();
    ahb_request = 0;
  end

  task automatic ahb_run();
    ahb_request = 1;
    wait (!ahb_request);
  endtask

  task automatic ahb_execute();
    int next = 0;
    int data = -1;
    int other = 0;
    bit ready;
    quarter_start();
    while (next < ahb_list.size() || data >= 0) begin
      if (next < ahb_list.size()) begin
        ahb_hsel = ahb_list[next].select;
        ahb_htrans = ahb_list[next].trans;
        ahb_hwrite = ahb_list[next].write;
        ahb_haddr = ahb_list[next].address;
        ahb_hsize = ahb_list[next].size;
      end else begin
        ahb_hsel = 0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'(random64());
        ahb_haddr = 12'(random64());
        ahb_hsize = 3'd2;
      end
      ahb_hburst = 3'(random64());
      ahb_hprot = 4'(random64());
      ahb_hmastlock = 1'(random64());
      ahb_hwdata = (data >= 0 && ahb_list[data].write) ? ahb_list[data].wdata : 32'(random64());
      bus_override = data >= 0 && !ahb_list[data].select;
      bus_forced = other == 0;
      quarter_end();
      ready = ahb_hready === 1'b1;
      if (data >= 0) begin
        if (ready) begin
          ahb_list[data].rdata = ahb_hrdata;
          ahb_list[data].error = ahb_hresp === 1'b1;
          ahb_list[data].data_edge = edge_count + 1;
          ahb_complete(data);
          data = -1;
        end else begin
          ahb_list[data].waits++;
          if (ahb_hresp === 1'b1)
            ahb_list[data].error_early = 1;
          if (other > 0)
            other--;
          if (ahb_list[data].waits > 16) begin
            fail($sformatf("AHB transfer at 0x%03h never completes", ahb_list[data].address));
            data = -1;
            next = ahb_list.size();
          end
        end
      end
      if (ready && next < ahb_list.size()) begin
        ahb_list[next].address_edge = edge_count + 1;
        data = next;
        other = ahb_list[next].other_waits;
        next++;
      end
      quarter_start();
    end
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    bus_override = 0;
  endtask

  task automatic ahb_write(bit [11:0] address, bit [31:0] value, bit [2:0] size = 2);
    ahb_list.delete();
    ahb_list.push_back(transfer(1, address, value, size));
    ahb_run();
  endtask

  task automatic ahb_read(bit [11:0] address, output bit [31:0] value, output longint at_edge);
    ahb_list.delete();
    ahb_list.push_back(transfer(0, address));
    ahb_run();
    value = ahb_list[0].rdata;
    at_edge = ahb_list[0].address_edge;
  endtask

  task automatic ahb_check(bit [11:0] address);
    bit [31:0] value;
    longint    at_edge;
    ahb_read(address, value, at_edge);
  endtask

  // resets
  task automatic core_reset_assert();
    core_rst_n = 0;
    $display("%0s from edge %0d", "core_rst_n low", edge_count + 1);
    restart_causes_lost();
    lanes_accepting = 0;
    epoch++;
    for (int lane = 0; lane < 8; lane++) begin
      pending_logs[lane] = new(lane, epoch);
      main[lane].core_reset_begin(pending_logs[lane]);
      late[lane].core_reset_begin(pending_logs[lane]);
    end
  endtask

  task automatic core_reset_release();
    core_rst_n = 1;
    $display("%0s from edge %0d", "core_rst_n high", edge_count + 1);
    restart_causes_lost();
    core_release_edge = edge_count + 1;
    lanes_accept_from = core_release_edge + 2;
    for (int lane = 0; lane < 8; lane++)
      logs[lane] = pending_logs[lane];
    lanes_accepting = 1;
  endtask

  task automatic trace_reset_assert();
    trace_rst_n = 0;
    $display("%0s from edge %0d", "trace_rst_n low", edge_count + 1);
    restart_causes_lost();
    trace_low_from = half_at_or_after(edge_count + 1) + 6;
    trace_low_until = NEVER;
    holding = 0;
    expect_sync_first = 0;
    interval_unknown = 1;
    syncs_owed = 0;
    syncs_optional = 0;
    for (int lane = 0; lane < 8; lane++) begin
      main[lane].resync();
      late[lane].resync();
    end
  endtask

  task automatic trace_reset_release();
    longint release_half;
    trace_rst_n = 1;
    $display("%0s from edge %0d", "trace_rst_n high", edge_count + 1);
    restart_causes_lost();
    release_half = half_at_or_after(edge_count + 1);
    trace_low_until = release_half + 4;
    // words still leave the port until the reset reaches the output stage, and a restart among them
    // is followed by words that the reset loses, so each decoder waits for a restart after the reset
    for (int lane = 0; lane < 8; lane++) begin
      main[lane].resync();
      late[lane].resync();
    end
    if (history.current().trace_enable) begin
      expect_sync_first = 1;
      syncs_owed++;
      if (ts_known)
        sync_floor = ts_low_bound(edge_count);
    end else if (history.last_change() >= edge_count + 1 && history.value[history.value.size() - 2].trace_enable)
      // TRACE_ENABLE may still be set when the output stage leaves its reset, because the change that
      // clears it (a dbg_rst_n or a write) has not surely reached the registers yet
      syncs_optional++;
  endtask

  task automatic dbg_reset_assert();
    longint fall;
    dbg_rst_n = 0;
    $display("%0s from edge %0d", "dbg_rst_n low", edge_count + 1);
    fall = edge_count + 1;
    dbg_fall_edge = fall;
    dbg_accept_from = NEVER;
    ahb_reset_from = quarter_at_or_after(fall) + 12;
    ahb_reset_until = NEVER;
    mirror_reset();
    interval_unknown = 1;
    syncs_optional += syncs_owed;
    syncs_owed = 0;
    stale_active = 1;
    stale_floor = ts_known ? sync_floor : 0;
    stale_max = ts_known ? ts_high_bound(fall + 20) : 64'hFFFF_FFFF_FFFF_FFFF;
    history.change(fall, fall + 16, reset_config());
    reclassify(fall);
    ts_known = 0;
  endtask

  task automatic dbg_reset_release();
    longint release_quarter;
    dbg_rst_n = 1;
    $display("%0s from edge %0d", "dbg_rst_n high", edge_count + 1);
    release_quarter = quarter_at_or_after(edge_count + 1);
    ahb_reset_until = release_quarter + 4;
    dbg_accept_from = release_quarter + 8;
    ts_known = 1;
    ts_ref_edge = release_quarter;
    ts_ref_value = 0;
    ts_slack_low = 3;
    ts_slack_high = 2;
    sync_floor = 0;
  endtask

  // pins are low from time zero and each is released after its own number of edges. The lane and trace
  // resets may end only once dbg_rst_n has been low for 16 edges after the first div_sync.
  task automatic power_on(int core_edges, int trace_edges, int dbg_edges);
    int longest;
    longest = core_edges > trace_edges ? core_edges : trace_edges;
    longest = dbg_edges > longest ? dbg_edges : longest;
    for (int e = 1; e <= longest; e++) begin
      step();
      if ((e == core_edges || e == trace_edges) && (e < div_first_edge + 16 || dbg_edges < div_first_edge + 16))
        fail($sformatf("bench: a lane or trace reset ends after edge %0d, before dbg_rst_n has been low for 16 edges after the first div_sync",
                       e));
      if (e == core_edges)
        core_reset_release();
      if (e == trace_edges) begin
        trace_reset_release();
        trace_low_from = trace_low_until - 4;
      end
      if (e == dbg_edges) begin
        dbg_reset_release();
        ahb_reset_from = ahb_reset_until - 4;
      end
    end
  endtask

  function automatic void decoders_fresh(bit strict);
    for (int lane = 0; lane < 8; lane++) begin
      main[lane].fresh(logs[lane], strict);
      late[lane].fresh(logs[lane], 0);
      late[lane].lost = 1;
    end
  endfunction

  // configuration tasks
  task automatic configure(bit [31:0] control, bit [31:0] filter, bit [15:0] sync_interval);
    ahb_write(ADDRESS_SYNC_INTERVAL, {16'd0, sync_interval});
    ahb_write(ADDRESS_FILTER, filter);
    ahb_write(ADDRESS_CONTROL, control);
  endtask

  task automatic program_ranges(bit [31:0] base0, bit [31:0] limit0, bit [31:0] base1, bit [31:0] limit1);
    ahb_list.delete();
    ahb_list.push_back(transfer(1, ADDRESS_RANGE0_BASE, base0));
    ahb_list.push_back(transfer(1, ADDRESS_RANGE0_LIMIT, limit0));
    ahb_list.push_back(transfer(1, ADDRESS_RANGE1_BASE, base1));
    ahb_list.push_back(transfer(1, ADDRESS_RANGE1_LIMIT, limit1));
    ahb_run();
  endtask

  function automatic void traffic(int lane, int kind, int rate);
    traffic_on[lane] = rate > 0;
    traffic_kind[lane] = kind;
    traffic_rate[lane] = rate;
  endfunction

  function automatic void traffic_all(int kind, int rate);
    for (int lane = 0; lane < 8; lane++)
      traffic(lane, kind, rate);
  endfunction

  function automatic void traffic_mixed(int low, int high);
    for (int lane = 0; lane < 8; lane++)
      traffic(lane, KIND_MIXED, low + random_below(high - low + 1));
  endfunction

  task automatic align_to(int offset);
    while (((edge_count + 1 + 64 - div_phase) % 4) != offset)
      step();
  endtask

  // wait until every record is out and check that every access is accounted for
  task automatic drain();
    int quiet = 0;
    int waited = 0;
    bit busy;
    traffic_all(KIND_MIXED, 0);
    do begin
      busy = 0;
      for (int lane = 0; lane < 8; lane++)
        busy |= script[lane].size() != 0;
      if (busy)
        step();
    end while (busy);
    ready_mode = READY_HIGH;
    while (quiet < 100 || waited < 150) begin
      step();
      waited++;
      quiet = trace_valid === 1'b1 ? 0 : quiet + 1;
      if (waited > 8000) begin
        fail("trace port never goes idle after traffic stops");
        break;
      end
    end
    for (int lane = 0; lane < 8; lane++) begin
      main[lane].check_caught_up();
      if (late[lane].active)
        late[lane].check_caught_up();
      if (main[lane].restart_due)
        fail($sformatf("lane %0d: no restart record after a sync word while its tracing was enabled", lane));
      restart_causes[lane].delete();
      restart_causes_unknown[lane] = core_rst_n !== 1'b1 || trace_rst_n !== 1'b1;
      enabled_since_drain[lane] = lane_enabled(reg_control, lane);
    end
    if (syncs_owed > 0)
      fail($sformatf("%0d sync words for an enable or a trace reset never came", syncs_owed));
    syncs_owed = 0;
    syncs_optional = 0;
  endtask

  task automatic check_counters();
    bit [31:0] traced;
    bit [31:0] hits;
    bit [31:0] drops;
    longint    at_edge;
    for (int lane = 0; lane < 8; lane++) begin
      ahb_read(12'h100 + 12'(16 * lane), traced, at_edge);
      ahb_read(12'h104 + 12'(16 * lane), hits, at_edge);
      ahb_read(12'h108 + 12'(16 * lane), drops, at_edge);
      main[lane].check_counters(traced, hits, drops);
    end
  endtask

  function automatic void check_looked_up(longint from, longint to, string phase);
    int reported = 0;
    for (int lane = 0; lane < 8; lane++)
      foreach (logs[lane].entry[j])
        if (logs[lane].entry[j].at_edge >= from && logs[lane].entry[j].at_edge < to
            && logs[lane].entry[j].outcome != LOOKED_UP && reported < 4) begin
          fail($sformatf("%s: lane %0d access %0d at edge %0d was not looked up (outcome %0d)", phase, lane, j,
                         logs[lane].entry[j].at_edge, logs[lane].entry[j].outcome));
          reported++;
        end
  endfunction

  function automatic void phase_summary(longint from, longint to, string phase);
    int looked_up;
    int hits;
    int counted;
    int skipped;
    for (int lane = 0; lane < 8; lane++) begin
      looked_up = 0;
      hits = 0;
      counted = 0;
      skipped = 0;
      foreach (logs[lane].entry[j])
        if (logs[lane].entry[j].at_edge >= from && logs[lane].entry[j].at_edge < to) begin
          looked_up += logs[lane].entry[j].outcome == LOOKED_UP;
          hits += logs[lane].entry[j].outcome == LOOKED_UP && logs[lane].entry[j].hit;
          counted += logs[lane].entry[j].outcome == COUNTED;
          skipped += logs[lane].entry[j].outcome == SKIPPED;
        end
      $display("%s: lane %0d, %0d looked up (%0d hits), %0d dropped or filtered, %0d lost at restarts", phase, lane,
               looked_up, hits, counted, skipped);
    end
  endfunction

  function automatic int lowest_rate(longint from, longint to);
    int lowest = 1000;
    int count;
    for (int lane = 0; lane < 8; lane++) begin
      count = 0;
      foreach (logs[lane].entry[j])
        if (logs[lane].entry[j].at_edge >= from && logs[lane].entry[j].at_edge < to
            && logs[lane].entry[j].outcome == LOOKED_UP)
          count++;
      if (count * 100 / (to - from) < lowest)
        lowest = count * 100 / (to - from);
    end
    return lowest;
  endfunction

  task automatic capture_start();
    capture_lane.delete();
    capture_lookups.delete();
    capture_codes.delete();
    capture_payload.delete();
    capture_on = 1;
  endtask

  function automatic longint access_at(int lane, longint at_edge);
    for (int j = logs[lane].entry.size() - 1; j >= 0; j--) begin
      if (logs[lane].entry[j].at_edge == at_edge)
        return j;
      if (logs[lane].entry[j].at_edge < at_edge)
        break;
    end
    return -1;
  endfunction

  function automatic bit only_hits(string codes);
    for (int i = 0; i < codes.len(); i++)
      if (codes[i] != "1" && codes[i] != "2" && codes[i] != " ")
        return 0;
    return 1;
  endfunction

  function automatic string code_text(int code);
    case (code)
      1: return "a hit in way 0";
      2: return "a hit in way 1";
      3: return "a miss";
      default: return "no record";
    endcase
  endfunction

  // checked once the lane is drained
  function automatic void expect_code(int lane, longint at_edge, int code, string label);
    longint j;
    j = access_at(lane, at_edge);
    if (j < 0)
      fail($sformatf("bench: %s has no lane %0d access at edge %0d", label, lane, at_edge));
    else if (logs[lane].entry[j].outcome != LOOKED_UP || logs[lane].entry[j].code != code)
      fail($sformatf("%s: lane %0d access %0d (edge %0d, value 0x%016h): expected %s, seen %s", label, lane, j,
                     at_edge, logs[lane].entry[j].value, code_text(code),
                     logs[lane].entry[j].outcome == LOOKED_UP ? code_text(logs[lane].entry[j].code)
                                                                : $sformatf("no record (outcome %0d)", logs[lane].entry[j].outcome)));
  endfunction

  // the sequences of each run

  // no word can have been lost before any traffic, so the decoders count exactly from the start
  task automatic bring_up(bit [15:0] sync_interval);
    power_on(40, 40, 40);
    decoders_fresh(1);
    cycles(8);
    configure(32'h0000_FF01, 32'h30, sync_interval);
    cycles(60);
  endtask

  task automatic run_workload();
    longint window_from;
    longint window_to;
    int     dictionary_rate;
    int     trace_rate;
    watchdog_edges = 40000;
    late_start_sync = 5;
    bring_up(64);
    program_ranges(32'h1000_0000, 32'h1FFF_FFFF, 32'h8000_0000, 32'h8FFF_FFFF);
    ahb_write(ADDRESS_FILTER, 32'h33);

    // mixed traffic with short output stalls
    for (int lane = 0; lane < 8; lane++) begin
      traffic(lane, KIND_MIXED, 30 + 8 * lane);
      store_percent[lane] = 35;
      outside_percent[lane] = 8;
    end
    ready_mode = READY_BURSTS;
    cycles(6000);

    // all-hit phase
    drain();
    ahb_write(ADDRESS_SYNC_INTERVAL, 0);
    ahb_write(ADDRESS_FILTER, 32'h30);
    cycles(100);
    for (int lane = 0; lane < 8; lane++) begin
      var_count[lane] = 48;
      outside_percent[lane] = 0;
      traffic(lane, KIND_HITS, 8);
    end
    cycles(1600);
    traffic_all(KIND_HITS, 100);
    cycles(600);
    window_from = edge_count + 1;
    cycles(2000);
    window_to = edge_count + 1;
    drain();
    phase_summary(window_from, window_to, "all-hit phase");
    check_looked_up(window_from, window_to, "all-hit phase with trace_ready high");
    dictionary_rate = lowest_rate(window_from, window_to);

    // saturated output
    ahb_write(ADDRESS_SYNC_INTERVAL, 128);
    traffic_all(KIND_MISSES, 100);
    cycles(600);
    rate_from = edge_count + 1;
    cycles(2400);
    rate_to = edge_count + 1;
    trace_rate = rate_half_edges == 0 ? 0 : int'(rate_words * 100 / rate_half_edges);

    // back-pressure with configuration changes
    ahb_write(ADDRESS_SYNC_INTERVAL, 32);
    traffic_mixed(30, 80);
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    cycles(1500);
    ahb_write(ADDRESS_FILTER, 32'h13);
    cycles(1000);
    ahb_write(ADDRESS_FILTER, 32'h30);
    cycles(500);
    drain();
    check_counters();
    for (int lane = 0; lane < 8; lane++)
      if (!late[lane].active)
        fail($sformatf("lane %0d: the decoder started at sync word %0d never found a restart", lane, late_start_sync));
    $display("FIGURE dictionary_rate_pct %0d", dictionary_rate);
    $display("FIGURE trace_rate_pct %0d", trace_rate);
    if (dictionary_rate < 100)
      fail($sformatf("dictionary rate %0d%%, expected 100%%", dictionary_rate));
    if (trace_rate < 100)
      fail($sformatf("trace rate %0d%% (%0d words in %0d half_clk cycles), expected 100%%", trace_rate, rate_words,
                     rate_half_edges));
  endtask

  // lane 0 against a stalled output; only the accesses in the output stage's 130 words, the lane's waiting
  // and open words, the formatter's group, the four queued groups and the skid may be looked up
  longint burst_value = 0;

  task automatic stall_burst(string phase, longint offsets [$], bit filtered_pairs, string shape);
    longint    start;
    longint    traced [$];
    longint    j;
    longint    output_held = 0;
    longint    lane_held = 0;
    longint    expected;
    longint    looked_up = 0;
    longint    total = 0;
    int        lane_words = 0;
    bit [11:0] pc;
    pc = 12'(random_below(4096));
    ready_mode = READY_LOW;
    step();
    start = edge_count + 3;
    foreach (offsets[i]) begin
      burst_value++;
      if (filtered_pairs)
        schedule(0, start + offsets[i] - 1, 0, 2'd3, pc ^ 12'h040, 32'h1000_0000, random64());
      schedule(0, start + offsets[i], 1, 2'd3, pc, 32'h1000_0000, {8{8'(burst_value % 255 + 1)}});
    end
    while (edge_count < start + offsets[offsets.size() - 1] + 60)
      step();
    foreach (offsets[i]) begin
      j = access_at(0, start + offsets[i]);
      if (j < 0)
        fail($sformatf("bench: %s access at edge %0d was not driven", phase, start + offsets[i]));
      else
        traced.push_back(j);
    end
    capture_start();
    drain();
    capture_on = 0;

    for (int i = 0; i < capture_lane.size(); i++)
      if (i < OUTPUT_WORDS)
        output_held += capture_lookups[i];
      else if (capture_lane[i] == 0 && lane_words < 2) begin
        lane_held += capture_lookups[i];
        lane_words++;
      end
    expected = output_held + lane_held + 1 + QUEUE_RECORDS + SKID_DEPTH;
    if (expected > traced.size())
      expected = traced.size();
    foreach (traced[k])
      looked_up += logs[0].entry[traced[k]].outcome == LOOKED_UP;
    $display("%s: %0d of %0d traced accesses looked up, %0d in the output stage's words and %0d in the lane's two words",
             phase, looked_up, traced.size(), output_held, lane_held);
    if (looked_up != expected)
      fail($sformatf("%s: expected %0d accesses looked up (%0d in the output stage's %0d words, %0d in the lane's waiting and open words, 1 group in the formatter, %0d in the queue, %0d in the skid), seen %0d",
                     phase, expected, output_held, OUTPUT_WORDS, lane_held, QUEUE_RECORDS, SKID_DEPTH, looked_up));
    foreach (traced[k])
      if ((logs[0].entry[traced[k]].outcome == LOOKED_UP) != (k < expected)) begin
        fail($sformatf("%s: traced access %0d of the burst (lane 0 access %0d) has outcome %0d", phase, k, traced[k],
                       logs[0].entry[traced[k]].outcome));
        break;
      end

    // a group never straddles two words
    for (int i = 0; i < capture_lane.size() && total < expected - 1; i++) begin
      if (capture_lane[i] != 0 || capture_lookups[i] == 0)
        continue;
      total += capture_lookups[i];
      if (capture_codes[i] != shape) begin
        fail($sformatf("%s: lane 0 word %0d out holds records %s, expected %s", phase, i, capture_codes[i], shape));
        break;
      end
    end
  endtask

  function automatic void schedule_misses(int lane, bit [11:0] pc, longint from, int count, int spacing);
    for (int i = 0; i < count; i++) begin
      burst_value++;
      schedule(lane, from + spacing * i, 1, 2'd3, pc, 32'h1000_0000, {8{8'(burst_value % 255 + 1)}});
    end
  endfunction

  // lane 0 alone with the output stalled: the enable's sync word, 64 lane words, the first interval sync
  // word and 64 more lane words fill the output stage, so the second interval sync word falls due while
  // it is full and must be the next word out
  task automatic interval_sync_while_full();
    longint syncs_before;
    longint checked_before;
    ready_mode = READY_LOW;
    ahb_write(ADDRESS_CONTROL, 32'h0000_0100);
    ahb_write(ADDRESS_SYNC_INTERVAL, 64);
    cycles(20);
    capture_start();
    syncs_before = sync_count;
    ahb_write(ADDRESS_CONTROL, 32'h0000_0101);
    schedule_misses(0, 12'(random_below(4096)), last_write_edge + 10, OUTPUT_WORDS + 10, 3);
    cycles(3 * (OUTPUT_WORDS + 10) + 80);
    checked_before = syncs_checked;
    drain();
    capture_on = 0;
    if (capture_lane.size() <= OUTPUT_WORDS || capture_lane[OUTPUT_WORDS] != 8)
      fail($sformatf("interval sync word due while the output stage is full: word %0d out is not a sync word",
                     OUTPUT_WORDS));
    if (sync_count - syncs_before != 3 || syncs_checked - checked_before != 1)
      fail($sformatf("interval sync word due while the output stage is full: %0d sync words, %0d checked against SYNC_INTERVAL, expected 3 and 1",
                     sync_count - syncs_before, syncs_checked - checked_before));
    ahb_write(ADDRESS_SYNC_INTERVAL, 0);
  endtask

  // the output stage holds 130 words of one miss each, lane 0 one more waiting and one open, and every
  // other lane its restart word waiting and one miss open. Tracing is then disabled and enabled again. The
  // enable's sync word must be the next word out, and in every lane the restart group that does not fit in
  // the open word waits in the formatter, so that of the accesses that follow the queue takes four and the
  // skid one.
  task automatic enable_while_full();
    longint    start;
    longint    opened;
    longint    first;
    longint    syncs_before;
    longint    j;
    int        held;
    int        looked_up;
    int        expected;
    bit [11:0] pc [8];
    for (int lane = 0; lane < 8; lane++)
      pc[lane] = 12'(random_below(4096));
    ready_mode = READY_LOW;
    step();
    start = edge_count + 3;
    schedule_misses(0, pc[0], start, OUTPUT_WORDS + 2, 3);
    cycles(3 * (OUTPUT_WORDS + 2) + 60);
    ahb_write(ADDRESS_CONTROL, 32'h0000_FF01);
    opened = last_write_edge + 40;
    for (int lane = 1; lane < 8; lane++)
      schedule_misses(lane, pc[lane], opened, 1, 1);
    cycles(60);
    ahb_write(ADDRESS_CONTROL, 32'h0000_FF00);
    cycles(8);
    syncs_before = sync_count;
    ahb_write(ADDRESS_CONTROL, 32'h0000_FF01);
    first = last_write_edge + 12;
    for (int lane = 0; lane < 8; lane++)
      schedule_misses(lane, pc[lane], first, 16, 1);
    cycles(60);
    capture_start();
    drain();
    capture_on = 0;
    held = 0;
    for (int i = 0; i < OUTPUT_WORDS + 2; i++) begin
      j = access_at(0, start + 3 * i);
      held += j >= 0 && logs[0].entry[j].outcome == LOOKED_UP;
    end
    for (int lane = 1; lane < 8; lane++) begin
      j = access_at(lane, opened);
      held += j >= 0 && logs[lane].entry[j].outcome == LOOKED_UP;
    end
    if (held != OUTPUT_WORDS + 9)
      fail($sformatf("enable while the output stage is full: %0d of the %0d misses before the enable looked up",
                     held, OUTPUT_WORDS + 9));
    if (capture_lane.size() <= OUTPUT_WORDS || capture_lane[OUTPUT_WORDS] != 8)
      fail($sformatf("enable while the output stage is full: word %0d out is not the enable's sync word", OUTPUT_WORDS));
    if (sync_count - syncs_before != 1)
      fail($sformatf("enable while the output stage is full: %0d sync words, expected one", sync_count - syncs_before));
    expected = QUEUE_RECORDS + SKID_DEPTH;
    for (int lane = 0; lane < 8; lane++) begin
      looked_up = 0;
      for (int i = 0; i < 16; i++) begin
        j = access_at(lane, first + i);
        if (j < 0) begin
          fail($sformatf("bench: no lane %0d access at edge %0d", lane, first + i));
          continue;
        end
        looked_up += logs[lane].entry[j].outcome == LOOKED_UP;
      end
      for (int i = 0; i < 16; i++) begin
        j = access_at(lane, first + i);
        if (j >= 0 && (logs[lane].entry[j].outcome == LOOKED_UP) != (i < expected)) begin
          fail($sformatf("enable while the output stage is full: lane %0d looked up %0d of the 16 accesses after its restart, expected the first %0d",
                         lane, looked_up, expected));
          break;
        end
      end
    end
  endtask

  task automatic run_stall();
    longint offsets [$];
    longint window_from;
    watchdog_edges = 30000;
    ready_mode = READY_LOW;
    bring_up(0);
    ahb_write(ADDRESS_CONTROL, 0);
    drain();
    ready_mode = READY_LOW;
    ahb_write(ADDRESS_CONTROL, 32'h0000_0101);
    cycles(150);

    // one 19-nibble miss per word, slow enough that only the full output stalls
    for (int i = 0; i < 200; i++)
      offsets.push_back(3 * i);
    stall_burst("stall capacity", offsets, 0, "3");
    check_counters();

    // two records per group: each store carries the filter count of the load before it
    ahb_write(ADDRESS_FILTER, 32'h20);
    stall_burst("stall capacity with filter counts", offsets, 1, "5 3");
    ahb_write(ADDRESS_FILTER, 32'h30);
    check_counters();

    // five accesses in six cycles while the output and the formatter are stalled
    for (int idle = 1; idle <= 5; idle++) begin
      offsets.delete();
      for (int i = 0; i < 132; i++)
        offsets.push_back(2 * i);
      for (int i = 0; i < 6; i++)
        if (i != idle)
          offsets.push_back(324 + i);
      offsets.push_back(350);
      offsets.push_back(370);
      offsets.push_back(371);
      stall_burst($sformatf("five accesses in six cycles, cycle %0d idle", idle), offsets, 0, "3");
    end
    check_counters();

    // sync words and a restart group while the output stage is full
    interval_sync_while_full();
    enable_while_full();
    check_counters();

    // full rate misses, then only filtered accesses after the stall
    ahb_write(ADDRESS_CONTROL, 32'h0000_FF01);
    ready_mode = READY_LOW;
    traffic(0, KIND_MISSES, 100);
    for (int lane = 1; lane < 8; lane++)
      traffic(lane, KIND_MIXED, 50);
    cycles(700);
    ahb_write(ADDRESS_FILTER, 32'h20);
    for (int lane = 0; lane < 8; lane++) begin
      store_percent[lane] = 0;
      traffic(lane, KIND_MIXED, 20);
    end
    cycles(300);
    ready_mode = READY_HIGH;
    cycles(400);
    drain();
    check_counters();

    // a stall with drops and then nothing at all
    ahb_write(ADDRESS_FILTER, 32'h30);
    ready_mode = READY_LOW;
    traffic_all(KIND_MISSES, 100);
    cycles(500);
    traffic_all(KIND_MIXED, 0);
    cycles(50);
    drain();

    // full rate hits on every core never drop while trace_ready is high
    for (int lane = 0; lane < 8; lane++) begin
      var_count[lane] = 40;
      store_percent[lane] = 40;
      traffic(lane, KIND_HITS, 10);
    end
    cycles(1200);
    traffic_all(KIND_HITS, 100);
    // the last cold misses of the warm-up still fill the output for about 400 cycles
    cycles(600);
    window_from = edge_count + 1;
    cycles(2000);
    drain();
    check_looked_up(window_from, edge_count, "full-rate hits with trace_ready high");

    // random back-pressure
    traffic_mixed(20, 100);
    ready_mode = READY_BURSTS;
    cycles(3000);
    drain();
    check_counters();
  endtask

  // in each of two long stalls one lane drops past 65535 and must restart. Half of the lanes filter past 65535
  // with an empty skid and must send the full count alone and go on counting. The other lanes first fill
  // their skid with misses, so that their filter count cannot leave, and must restart after the 65536th
  // filtered access. The second stall swaps the halves, so that every lane sends a full count alone.
  localparam int ROLE_DROPS = 0;
  localparam int ROLE_EMPTY_SKID = 1;
  localparam int ROLE_FULL_SKID = 2;

  function automatic int overflow_role(int lane, int stall);
    if (lane == stall)
      return ROLE_DROPS;
    return (lane + stall) % 2 == 1 ? ROLE_EMPTY_SKID : ROLE_FULL_SKID;
  endfunction

  task automatic run_overflow();
    longint restarts_before [8];
    longint drops_before [8];
    longint first [8];
    longint filtered;
    longint sum;
    longint overflow_access;
    longint restart_number;
    string  seen;
    watchdog_edges = 160000;
    bring_up(0);
    program_ranges(32'h1000_0000, 32'h1FFF_FFFF, 32'h8000_0000, 32'h8FFF_FFFF);
    configure(32'h0000_FF01, 32'h33, 0);
    cycles(50);
    drain();
    for (int stall = 0; stall < 2; stall++) begin
      for (int lane = 0; lane < 8; lane++) begin
        restarts_before[lane] = main[lane].restarts;
        drops_before[lane] = main[lane].recorded_drops + main[lane].skipped_min;
        main[lane].largest_skip = 0;
        first[lane] = logs[lane].entry.size();
        filter_counts[lane].delete();
        traffic(lane, overflow_role(lane, stall) == ROLE_EMPTY_SKID ? KIND_MIXED : KIND_MISSES, 100);
        outside_percent[lane] = overflow_role(lane, stall) == ROLE_EMPTY_SKID ? 100 : 0;
      end
      ready_mode = READY_LOW;
      cycles(600);
      for (int lane = 0; lane < 8; lane++)
        if (overflow_role(lane, stall) == ROLE_FULL_SKID) begin
          traffic(lane, KIND_MIXED, 100);
          outside_percent[lane] = 100;
        end
      cycles(67400);
      ready_mode = READY_HIGH;
      cycles(300);
      drain();

      for (int lane = 0; lane < 8; lane++) begin
        seen = "";
        sum = 0;
        for (int k = 0; k < filter_counts[lane].size(); k++) begin
          seen = {seen, $sformatf(" %0d", filter_counts[lane][k])};
          sum += filter_counts[lane][k];
        end
        if (seen == "")
          seen = " none";
        restart_number = main[lane].restart_numbers[main[lane].restart_numbers.size() - 1];
        case (overflow_role(lane, stall))
          ROLE_DROPS: begin
            if (main[lane].recorded_drops + main[lane].skipped_min - drops_before[lane] <= COUNT_MAX)
              fail($sformatf("bench: only %0d drops in the stall on lane %0d",
                             main[lane].recorded_drops + main[lane].skipped_min - drops_before[lane], lane));
            if (main[lane].restarts != restarts_before[lane] + 1 || main[lane].largest_skip <= COUNT_MAX)
              fail($sformatf("lane %0d: %0d restarts after more than %0d drops, expected one that covers more than %0d accesses (largest %0d)",
                             lane, main[lane].restarts - restarts_before[lane], COUNT_MAX, COUNT_MAX,
                             main[lane].largest_skip));
          end
          ROLE_EMPTY_SKID: begin
            filtered = 0;
            for (longint j = first[lane]; j < logs[lane].entry.size(); j++)
              filtered += logs[lane].entry[j].classes == FILTERED;
            if (filter_counts[lane].size() != 2 || filter_counts[lane][0] != COUNT_MAX
                || filter_counts[lane][1] != filtered - COUNT_MAX)
              fail($sformatf("lane %0d: filter records%s after %0d filtered accesses with an empty skid, expected %0d %0d",
                             lane, seen, filtered, COUNT_MAX, filtered - COUNT_MAX));
            if (main[lane].restarts != restarts_before[lane])
              fail($sformatf("lane %0d: %0d restarts while only its filter count grew", lane,
                             main[lane].restarts - restarts_before[lane]));
          end
          default: begin
            overflow_access = logs[lane].entry.size();
            for (longint j = logs[lane].entry.size() - 1; j >= first[lane]; j--)
              if (logs[lane].entry[j].classes != FILTERED) begin
                overflow_access = j + 1 + COUNT_MAX;
                break;
              end
            if (main[lane].restarts != restarts_before[lane] + 1 || restart_number <= overflow_access)
              fail($sformatf("lane %0d: %0d restarts behind a full skid, the last at access %0d, expected one after access %0d, the 65536th filtered",
                             lane, main[lane].restarts - restarts_before[lane], restart_number, overflow_access));
            filtered = 0;
            for (longint j = restart_number; j < logs[lane].entry.size(); j++)
              filtered += logs[lane].entry[j].classes == FILTERED;
            if (sum != filtered)
              fail($sformatf("lane %0d: filter records%s, expected %0d in all for the filtered accesses after the restart and none before it",
                             lane, seen, filtered));
          end
        endcase
      end
      check_counters();
    end

    // counts stay exact after the restarts
    for (int lane = 0; lane < 8; lane++) begin
      traffic(lane, KIND_MIXED, 60);
      outside_percent[lane] = 50;
    end
    ready_mode = READY_BURSTS;
    cycles(2000);
    drain();
    check_counters();
  endtask

  task automatic run_filters();
    watchdog_edges = 30000;
    bring_up(32);
    for (int lane = 0; lane < 8; lane++) begin
      traffic(lane, KIND_BOUNDARY, 40 + 7 * lane);
      store_percent[lane] = 50;
      outside_percent[lane] = 30;
    end
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    program_ranges(32'h1000_0000, 32'h1000_00FF, 32'h8000_0000, 32'h8FFF_FFFF);
    for (int step_number = 0; step_number < 14; step_number++) begin
      case (step_number)
        0: ahb_write(ADDRESS_FILTER, 32'h10);
        1: ahb_write(ADDRESS_FILTER, 32'h20);
        2: ahb_write(ADDRESS_FILTER, 32'h00);
        3: ahb_write(ADDRESS_FILTER, 32'h31);
        4: ahb_write(ADDRESS_FILTER, 32'h32);
        5: ahb_write(ADDRESS_FILTER, 32'h33);
        6: program_ranges(32'h1000_0000, 32'h8000_0010, 32'h8000_0000, 32'h8000_0000);
        7: ahb_write(ADDRESS_FILTER, 32'h12);
        8: program_ranges(32'h2000_0000, 32'h1FFF_FFFF, 32'h0000_0000, 32'hFFFF_FFFF);
        9: ahb_write(ADDRESS_FILTER, 32'h31);
        10: ahb_write(ADDRESS_FILTER, 32'h33);
        11: program_ranges(32'h0000_0000, 32'h0000_0000, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
        12: ahb_write(ADDRESS_FILTER, 32'h23);
        default: ahb_write(ADDRESS_FILTER, 32'h30);
      endcase
      cycles(500 + random_below(300));
      if (step_number % 5 == 4) begin
        drain();
        check_counters();
        for (int lane = 0; lane < 8; lane++)
          traffic(lane, KIND_BOUNDARY, 40 + 7 * lane);
      end
    end
    drain();
    check_counters();
  endtask

  // TRACE_ENABLE stays set while CORE_ENABLE drops the chosen lanes, because the sync word of a TRACE_ENABLE
  // rise would restart every lane and hide a missing restart. A stale table hits the filled set where a
  // cleared one misses, and misses value 0 where a cleared one hits.
  task automatic reenable_after_idle(bit [7:0] chosen, int idle_quarters);
    bit [11:0] pc [8];
    bit [63:0] first [8];
    bit [63:0] second [8];
    longint    restarts [8];
    longint    fill_edge;
    longint    enable_edge;
    longint    j;
    string     label;
    label = $sformatf("re-enable %0d quarter_clk cycles after an idle disable", idle_quarters);

    // fill one set per lane, the last access a hit
    step();
    fill_edge = edge_count + 2;
    for (int lane = 0; lane < 8; lane++) begin
      pc[lane] = 12'(random64());
      first[lane] = random64() | 64'h1;
      second[lane] = (random64() & ~64'h1) | 64'h100;
      schedule(lane, fill_edge, 0, 2'd3, pc[lane], 32'h1000_0000, first[lane]);
      schedule(lane, fill_edge + 4, 1, 2'd3, pc[lane], 32'h1000_0008, second[lane]);
      schedule(lane, fill_edge + 8, 0, 2'd3, pc[lane], 32'h1000_0000, first[lane]);
    end
    drain();
    for (int lane = 0; lane < 8; lane++) begin
      j = access_at(lane, fill_edge + 8);
      if (j < 0 || !logs[lane].entry[j].hit)
        fail($sformatf("%s: lane %0d access at edge %0d did not hit before the disable", label, lane, fill_edge + 8));
      restarts[lane] = main[lane].restarts;
    end

    // disable, idle transfers, enable
    ahb_list.delete();
    ahb_list.push_back(transfer(1, ADDRESS_CONTROL, {16'd0, ~chosen, 8'd1}));
    for (int i = 0; i < idle_quarters; i++) begin
      ahb_list.push_back(transfer(0, ADDRESS_ID));
      ahb_list[i + 1].trans = 2'b00;
    end
    ahb_list.push_back(transfer(1, ADDRESS_CONTROL, 32'h0000_FF01));
    ahb_run();
    $display("%s: lanes %08b disabled from edge %0d to edge %0d", label, chosen, ahb_list[0].data_edge,
             last_write_edge);
    if (last_write_edge - ahb_list[0].data_edge != 4 * (idle_quarters + 1))
      fail($sformatf("bench: %s: enable landed %0d core edges after the disable, planned %0d", label,
                     last_write_edge - ahb_list[0].data_edge, 4 * (idle_quarters + 1)));

    // the same set again
    enable_edge = last_write_edge + 8;
    for (int lane = 0; lane < 8; lane++) begin
      schedule(lane, enable_edge, 0, 2'd3, pc[lane], 32'h1000_0000, first[lane]);
      schedule(lane, enable_edge + 4, 0, 2'd3, pc[lane], 32'h1000_0000, 64'd0);
      schedule(lane, enable_edge + 8, 1, 2'd3, pc[lane], 32'h1000_0008, second[lane]);
    end
    drain();

    for (int lane = 0; lane < 8; lane++) begin
      j = access_at(lane, enable_edge);
      if (j < 0) begin
        fail($sformatf("bench: %s has no lane %0d access at edge %0d", label, lane, enable_edge));
        continue;
      end
      if (!chosen[lane]) begin
        if (main[lane].restarts != restarts[lane])
          fail($sformatf("%s: lane %0d stayed enabled but sent %0d restart records", label, lane,
                         main[lane].restarts - restarts[lane]));
        if (logs[lane].entry[j].outcome != LOOKED_UP || !logs[lane].entry[j].hit)
          fail($sformatf("%s: lane %0d stayed enabled, access %0d did not hit its kept table", label, lane, j));
        continue;
      end
      if (main[lane].restarts != restarts[lane] + 1)
        fail($sformatf("%s: lane %0d sent %0d restart records after the enable, expected one before access %0d",
                       label, lane, main[lane].restarts - restarts[lane], j));
      else if (main[lane].restart_numbers[main[lane].restart_numbers.size() - 1] != j)
        fail($sformatf("%s: lane %0d restart names access %0d, expected %0d, the first after the enable", label,
                       lane, main[lane].restart_numbers[main[lane].restart_numbers.size() - 1], j));
      expect_code(lane, enable_edge, 3, label);
      expect_code(lane, enable_edge + 4, 1, label);
      expect_code(lane, enable_edge + 8, 3, label);
    end
  endtask

  task automatic run_enable();
    longint q;
    longint j;
    longint last;
    int     idle_sweep [5] = '{0, 1, 2, 5, 40};
    watchdog_edges = 40000;
    bring_up(48);
    traffic_mixed(30, 90);
    ready_mode = READY_BURSTS;
    for (int i = 0; i < 40; i++) begin
      cycles(random_below(150));
      case (random_below(4))
        0: ahb_write(ADDRESS_CONTROL, {16'd0, 8'(random64()), 8'd1});
        1: ahb_write(ADDRESS_CONTROL, reg_control ^ 32'h1);
        2: ahb_write(ADDRESS_CONTROL, reg_control ^ (32'h100 << random_below(8)));
        default: ahb_write(ADDRESS_CONTROL, 32'h0000_FF01);
      endcase
    end
    ahb_write(ADDRESS_CONTROL, 32'h0000_FF01);
    drain();
    check_counters();

    // enable every lane, then disable every lane or all tracing while a traced store or a filtered load is
    // issued around the edge where tracing falls, six cycles after a traced store whose record is already in
    // the open word. Each lane sends exactly two words: its restart alone, closed after 32 cycles, and the
    // records of both accesses, which fit in one word that the disable closes once the later one is in it.
    ahb_write(ADDRESS_SYNC_INTERVAL, 0);
    ahb_write(ADDRESS_FILTER, 32'h20);
    ahb_write(ADDRESS_CONTROL, 32'h0000_0001);
    cycles(40);
    for (int d = 0; d <= 8; d++)
      for (int whole = 0; whole < 2; whole++)
        for (int filtered = 0; filtered < 2; filtered++) begin
          bit [11:0] pc;
          int        words;
          ready_mode = d % 2 == 0 ? READY_HIGH : READY_RANDOM;
          ready_percent = 50;
          capture_start();
          ahb_write(ADDRESS_CONTROL, 32'h0000_FF01);
          cycles(100);
          step();
          q = quarter_at_or_after(edge_count + 17) + 8;
          for (int lane = 0; lane < 8; lane++) begin
            pc = 12'(random64());
            schedule(lane, q - d - 6, 1, 2'd3, pc, 32'h1000_0000, 64'(1 + random_below(255)));
            schedule(lane, q - d, !filtered, 2'd3, pc ^ 12'h001, 32'h1000_0000, 64'(1 + random_below(255)));
          end
          while (quarter_at_or_after(edge_count + 1) != q - 8)
            step();
          ahb_write(ADDRESS_CONTROL, whole ? 32'h0000_FF00 : 32'h0000_0001);
          if (last_write_edge != q)
            fail($sformatf("bench: disable landed at edge %0d, planned %0d", last_write_edge, q));
          cycles(120);
          drain();
          capture_on = 0;
          for (int lane = 0; lane < 8; lane++) begin
            j = access_at(lane, q - d);
            if (j >= 0 && logs[lane].entry[j].classes == TRACED && logs[lane].entry[j].outcome != LOOKED_UP)
              fail($sformatf("disable with a late access: lane %0d access %0d at edge %0d, %0d before the disable, has no record",
                             lane, j, q - d, d));
            words = 0;
            foreach (capture_lane[i])
              words += capture_lane[i] == lane;
            if (words != 2)
              fail($sformatf("enable, then disable %0d cycles after a %s access: lane %0d sent %0d words, expected two",
                             d, filtered ? "filtered" : "traced", lane, words));
          end
        end
    ahb_write(ADDRESS_FILTER, 32'h30);
    ahb_write(ADDRESS_SYNC_INTERVAL, 48);

    // disable as the last word is offered, then enable again; every word must leave exactly once
    for (int d = 1; d <= 8; d++)
      for (int whole = 0; whole < 2; whole++) begin
        ready_mode = READY_HIGH;
        ahb_write(ADDRESS_CONTROL, 32'h0000_FF01);
        cycles(80);
        step();
        q = quarter_at_or_after(edge_count + 13) + 8;
        for (int i = 0; i < 3; i++)
          schedule(5, q - d - 4 * (2 - i), 0, 2'd3, 12'(random64()), 32'h1000_0000, random64() | 64'h1);
        capture_start();
        while (quarter_at_or_after(edge_count + 1) != q - 8)
          step();
        ahb_write(ADDRESS_CONTROL, whole ? 32'h0000_FF00 : 32'h0000_DF01);
        if (last_write_edge != q)
          fail($sformatf("bench: disable landed at edge %0d, planned %0d", last_write_edge, q));
        cycles(40 + random_below(40));
        ahb_write(ADDRESS_CONTROL, 32'h0000_FF01);
        step();
        last = edge_count + 2;
        for (int i = 0; i < 40; i++) begin
          schedule(5, last, 1, 2'd3, 12'(random64()), 32'h1000_0000, random64() | 64'h1);
          last += 1 + random_below(4);
        end
        while (edge_count < last)
          step();
        drain();
        capture_on = 0;
        for (int i = 0; i < 3; i++)
          expect_code(5, q - d - 4 * (2 - i), 3, "disable as a word is offered");
        // a sync word just before the disable can restart the lane, and the enable then sends a second
        // restart alone with the same number, so a word that holds only a restart may come twice
        for (int a = 0; a < capture_lane.size(); a++) begin
          int copies = 1;
          for (int b = a + 1; b < capture_lane.size(); b++)
            if (capture_lane[a] == 5 && capture_lane[b] == 5 && capture_payload[a] == capture_payload[b])
              copies++;
          if (copies > (capture_codes[a] == "6" ? 2 : 1))
            fail($sformatf("disable as a word is offered: lane 5 word 0x%031h sent %0d times", capture_payload[a], copies));
        end
      end
    ahb_write(ADDRESS_CONTROL, 32'h0000_FF01);
    traffic_mixed(50, 100);
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    cycles(1000);
    drain();
    check_counters();

    // re-enable after an idle disable, every lane chosen at least once
    ahb_write(ADDRESS_SYNC_INTERVAL, 0);
    foreach (idle_sweep[r]) begin
      bit [7:0] chosen;
      chosen = 8'(random64());
      chosen[r] = 1;
      if (r + 5 < 8)
        chosen[r + 5] = 1;
      reenable_after_idle(chosen, idle_sweep[r]);
    end
    check_counters();
  endtask

  // one lane fills the output stage with a miss per word, so that each other lane has two words, the
  // formatter's group and the queue's groups ahead of its skid. Each of those lanes then gets the misses of
  // its case, and tracing is disabled while its skid holds the last of them.
  typedef struct {
    int held;
    int drops;
    bit filtered;
  } skid_case_t;

  localparam int DISABLE_WHOLE = 0;
  localparam int DISABLE_CORES = 1;
  localparam int DISABLE_DRAINING = 2;
  localparam int DISABLE_EARLY = 3;

  task automatic disable_skid_round(int round, int kind, skid_case_t cases [$]);
    string      label;
    int         ahead;
    int         filler;
    int         longest;
    bit [7:0]   disabled;
    bit [4:0]   high;
    bit [11:0]  pc [8];
    skid_case_t lane_case [8];
    int         traced_count [8];
    longint     traced [8][$];
    int         loads [8];
    bit [63:0]  kept_value [8];
    longint     drops_before [8];
    longint     filters_before [8];
    longint     restarts_before [8];
    longint     first_restart;
    longint     start;
    longint     disable_at;
    longint     release_at;
    int         release_wait;
    longint     post_edge;
    longint     j;
    int         looked_up;
    int         words;
    int         last_word;
    int         count_nibbles;
    bit         apart;
    string      shape;
    bit [63:0]  value;

    ahead = 3 + QUEUE_RECORDS;
    filler = round % 7;
    if (filler >= 5)
      filler++;
    disabled = 8'hFF;
    if (kind != DISABLE_WHOLE) begin
      disabled = 8'(random64()) | 8'h20;
      disabled[filler] = 0;
    end
    case (kind)
      DISABLE_WHOLE: label = "TRACE_ENABLE";
      DISABLE_CORES: label = "CORE_ENABLE";
      DISABLE_DRAINING: label = "CORE_ENABLE as the stall ends";
      default: label = "CORE_ENABLE, enabled again during the stall";
    endcase
    label = $sformatf("disable with a held skid, round %0d (%s)", round, label);

    // each round uses a set of its own, so that every miss takes a whole word
    for (int lane = 0; lane < 8; lane++) begin
      high = 5'(random_below(32));
      pc[lane] = {high, 7'(round) ^ {2'b11, high}};
      drops_before[lane] = main[lane].recorded_drops;
      filters_before[lane] = main[lane].recorded_filters;
      restarts_before[lane] = main[lane].restarts;
      loads[lane] = 0;
    end

    // fill the output stage
    capture_start();
    ready_mode = READY_LOW;
    step();
    start = edge_count + 3;
    schedule_misses(filler, pc[filler], start, OUTPUT_WORDS + 2, 3);
    while (edge_count < start + 3 * (OUTPUT_WORDS + 2) + 30)
      step();

    // skid bursts
    start = edge_count + 4;
    longest = 0;
    for (int lane = 0; lane < 8; lane++) begin
      if (lane == filler)
        continue;
      lane_case[lane] = cases[(lane + round) % cases.size()];
      traced_count[lane] = ahead + lane_case[lane].held + lane_case[lane].drops;
      if (traced_count[lane] > longest)
        longest = traced_count[lane];
      for (int i = 0; i < traced_count[lane]; i++) begin
        burst_value++;
        value = {8{8'(burst_value % 255 + 1)}};
        if (lane_case[lane].filtered) begin
          schedule(lane, start + 3 * i - 1, 0, 2'd3, pc[lane] ^ 12'h040, 32'h1000_0000, random64());
          loads[lane]++;
        end
        schedule(lane, start + 3 * i, 1, 2'd3, pc[lane], 32'h1000_0000, value);
        if (i == ahead + lane_case[lane].held - 1)
          kept_value[lane] = value;
      end
    end
    j = start + 3 * longest + 6 + random_below(24);
    while (edge_count < j)
      step();
    for (int lane = 0; lane < 8; lane++)
      if (lane != filler)
        for (int i = 0; i < traced_count[lane]; i++) begin
          j = access_at(lane, start + 3 * i);
          if (j < 0)
            fail($sformatf("bench: %s: lane %0d access at edge %0d was not driven", label, lane, start + 3 * i));
          else
            traced[lane].push_back(j);
        end

    // disable while the skids are full, or with the stall ending around the write, then in some lanes
    // accesses that are not traced
    release_at = NEVER;
    release_wait = kind == DISABLE_DRAINING ? random_below(14) : -1;
    fork
      ahb_write(ADDRESS_CONTROL, kind == DISABLE_WHOLE ? 32'h0000_FF00 : {16'd0, ~disabled, 8'd1});
      if (release_wait >= 0) begin
        cycles(release_wait);
        ready_mode = READY_HIGH;
        release_at = edge_count;
      end
    join
    disable_at = last_write_edge;
    j = edge_count > disable_at + 2 ? edge_count : disable_at + 2;
    for (int lane = 0; lane < 8; lane++)
      if (disabled[lane] && lane != filler)
        for (int i = random_below(4); i > 0; i--)
          schedule(lane, j + 3 * i, 1, 2'd3, pc[lane] ^ 12'h100, 32'h1000_0000, random64());
    cycles(16 + random_below(32));

    // with the stall still on, the restart waits behind the skid, and a traced access is lost to it
    if (kind == DISABLE_EARLY) begin
      ahb_write(ADDRESS_CONTROL, 32'h0000_FF01);
      for (int lane = 0; lane < 8; lane++)
        if (disabled[lane] && chance(50))
          schedule(lane, last_write_edge + 4, 1, 2'd3, pc[lane], 32'h1000_0000, random64());
      cycles(8 + random_below(32));
    end
    $display("%s: filler lane %0d, lanes %08b disabled at edge %0d%s, lane 5 fills its skid with %0d and drops %0d%s",
             label, filler, disabled, disable_at,
             release_at == NEVER ? "" : $sformatf(" with the stall ended at edge %0d", release_at),
             lane_case[5].held, lane_case[5].drops, lane_case[5].filtered ? ", with filtered loads" : "");

    // release, then every access before the disable must be accounted for
    drain();
    capture_on = 0;
    for (int lane = 0; lane < 8; lane++) begin
      bit restarted;
      if (lane == filler)
        continue;
      restarted = kind == DISABLE_EARLY && disabled[lane];
      looked_up = 0;
      for (int k = 0; k < traced[lane].size(); k++)
        looked_up += logs[lane].entry[traced[lane][k]].outcome == LOOKED_UP;
      for (int k = 0; k < traced[lane].size(); k++)
        if ((logs[lane].entry[traced[lane][k]].outcome == LOOKED_UP) != (k < ahead + lane_case[lane].held)) begin
          fail($sformatf("%s: lane %0d looked up %0d of its %0d misses, expected the first %0d (%0d ahead of the skid, %0d in it)",
                         label, lane, looked_up, traced[lane].size(), ahead + lane_case[lane].held, ahead,
                         lane_case[lane].held));
          break;
        end
      if (restarted) begin
        if (main[lane].recorded_drops != drops_before[lane])
          fail($sformatf("%s: lane %0d sent %0d drops, expected none since its restart accounts for them", label,
                         lane, main[lane].recorded_drops - drops_before[lane]));
        if (main[lane].recorded_filters - filters_before[lane] != loads[lane] - (lane_case[lane].filtered ? lane_case[lane].drops : 0))
          fail($sformatf("%s: lane %0d sent %0d filtered, expected %0d", label, lane,
                         main[lane].recorded_filters - filters_before[lane],
                         loads[lane] - (lane_case[lane].filtered ? lane_case[lane].drops : 0)));
        continue;
      end
      if (main[lane].recorded_drops - drops_before[lane] != lane_case[lane].drops || main[lane].pending_drops != lane_case[lane].drops)
        fail($sformatf("%s: lane %0d sent %0d drops, %0d of them after its last lookup, expected %0d after it", label,
                       lane, main[lane].recorded_drops - drops_before[lane], main[lane].pending_drops,
                       lane_case[lane].drops));
      if (main[lane].recorded_filters - filters_before[lane] != loads[lane])
        fail($sformatf("%s: lane %0d sent %0d filtered, expected %0d", label, lane,
                       main[lane].recorded_filters - filters_before[lane], loads[lane]));
      if (main[lane].restarts != restarts_before[lane])
        fail($sformatf("%s: lane %0d sent a restart before it was enabled again", label, lane));

      // one group per word; the held counts join the last miss when they fit
      count_nibbles = 0;
      if (lane_case[lane].drops > 0)
        count_nibbles = lane_case[lane].filtered ? 10 : 5;
      apart = count_nibbles > 0 && 19 + (lane_case[lane].filtered ? 5 : 0) + count_nibbles > 31;
      words = 0;
      last_word = -1;
      foreach (capture_lane[i])
        if (capture_lane[i] == lane) begin
          words++;
          last_word = i;
        end
      if (lane_case[lane].drops == 0)
        shape = lane_case[lane].filtered ? "5 3" : "3";
      else
        shape = lane_case[lane].filtered ? "4 5" : "3 4";
      if (words != ahead + lane_case[lane].held + apart)
        fail($sformatf("%s: lane %0d sent %0d words, expected %0d", label, lane, words,
                       ahead + lane_case[lane].held + apart));
      else if (capture_codes[last_word] != shape)
        fail($sformatf("%s: lane %0d last word holds records %s, expected %s", label, lane, capture_codes[last_word],
                       shape));
    end

    // enable again; the first miss repeats the last value looked up before the disable
    if (kind != DISABLE_EARLY)
      ahb_write(ADDRESS_CONTROL, 32'h0000_FF01);
    step();
    post_edge = edge_count + 8;
    for (int lane = 0; lane < 8; lane++) begin
      schedule(lane, post_edge, 1, 2'd3, pc[lane], 32'h1000_0000, lane == filler ? random64() : kept_value[lane]);
      schedule_misses(lane, pc[lane] ^ 12'h200, post_edge + 3, 2, 3);
    end
    drain();
    for (int lane = 0; lane < 8; lane++) begin
      j = access_at(lane, post_edge);
      if (j < 0) begin
        fail($sformatf("bench: %s has no lane %0d access at edge %0d", label, lane, post_edge));
        continue;
      end
      for (int i = 0; i < 3; i++)
        if (logs[lane].entry[j + i].outcome != LOOKED_UP)
          fail($sformatf("%s: lane %0d access %0d after the enable has no record", label, lane, j + i));
      if (!disabled[lane]) begin
        if (main[lane].restarts != restarts_before[lane])
          fail($sformatf("%s: lane %0d stayed enabled but sent %0d restart records", label, lane,
                         main[lane].restarts - restarts_before[lane]));
        continue;
      end
      if (main[lane].restarts == restarts_before[lane]) begin
        fail($sformatf("%s: lane %0d sent no restart record after it was enabled again", label, lane));
        continue;
      end
      first_restart = main[lane].restart_numbers[main[lane].restart_numbers.size() - (main[lane].restarts - restarts_before[lane])];
      if (first_restart != j)
        fail($sformatf("%s: lane %0d restart names access %0d, expected %0d, the first after the enable", label, lane,
                       first_restart, j));
      else if (lane != filler)
        expect_code(lane, post_edge, 3, label);
    end
  endtask

  task automatic run_disable_skid();
    skid_case_t cases [$];
    bring_up(0);
    ahb_write(ADDRESS_FILTER, 32'h20);
    drain();

    // skid entries held at the disable, then a full skid with drops, and with filter counts
    for (int held = 1; held <= SKID_DEPTH; held++)
      cases.push_back('{held, 0, 0});
    cases.push_back('{SKID_DEPTH, 1, 0});
    cases.push_back('{SKID_DEPTH, 2 + random_below(7), 0});
    cases.push_back('{SKID_DEPTH, 1 + random_below(6), 1});
    watchdog_edges = edge_count + 1500 * 4 * cases.size() + 2000;

    // lane 5 meets every case under each kind of disable
    for (int kind = DISABLE_WHOLE; kind <= DISABLE_EARLY; kind++)
      for (int r = 0; r < cases.size(); r++)
        disable_skid_round(kind * cases.size() + r, kind, cases);
    check_counters();
  endtask

  task automatic fresh_set_round(int shift);
    bit [63:0] first;
    bit [63:0] second;
    bit [4:0]  high;
    bit [11:0] pc;
    longint    t;
    int        pattern;
    step();
    t = edge_count + 4;
    for (int s = 0; s < 128; s++) begin
      pattern = (s + shift) % 8;
      for (int lane = 0; lane < 8; lane++) begin
        high = 5'(random_below(32));
        pc = {high, 7'(s) ^ {2'b11, high}};
        first = 64'(1 + random_below(255)) << (8 * random_below(4));
        second = 64'(1 + random_below(255)) << (8 * (4 + random_below(4)));
        case (pattern)
          0: begin
            schedule(lane, t, 0, 3, pc, 32'h1000_0000, first);
            schedule(lane, t + 1, 1, 3, pc, 32'h1000_0008, 0);
          end
          1: begin
            schedule(lane, t, 0, 3, pc, 32'h1000_0000, first);
            schedule(lane, t + 2, 1, 3, pc, 32'h1000_0008, 0);
          end
          2: begin
            schedule(lane, t, 0, 3, pc, 32'h1000_0000, first);
            schedule(lane, t + 1, 0, 3, pc, 32'h1000_0008, first);
          end
          3: begin
            schedule(lane, t, 0, 3, pc, 32'h1000_0000, first);
            schedule(lane, t + 2, 0, 3, pc, 32'h1000_0008, first);
          end
          4: begin
            schedule(lane, t, 0, 3, pc, 32'h1000_0000, 0);
            schedule(lane, t + 1, 0, 3, pc, 32'h1000_0008, first);
            schedule(lane, t + 2, 0, 3, pc, 32'h1000_0010, 0);
          end
          5: begin
            schedule(lane, t, 0, 3, pc, 32'h1000_0000, first);
            schedule(lane, t + 1, 0, 3, pc, 32'h1000_0008, second);
            schedule(lane, t + 2, 0, 3, pc, 32'h1000_0010, first);
            schedule(lane, t + 3, 0, 3, pc, 32'h1000_0018, second);
          end
          6: begin
            schedule(lane, t, 0, 3, pc, 32'h1000_0000, first);
            schedule(lane, t + 1, 0, 2, pc ^ 12'h020, 32'h1000_0008, first);
            schedule(lane, t + 2, 0, 3, pc ^ 12'h081, 32'h1000_0010, {32'd0, first[31:0]});
          end
          default: begin
            schedule(lane, t, 0, 3, pc, 32'h1000_0000, first);
            schedule(lane, t + 1, 0, 3, pc ^ 12'h001, 32'h1000_0008, second);
            schedule(lane, t + 2, 0, 3, pc, 32'h1000_0010, 0);
            schedule(lane, t + 3, 0, 3, pc, 32'h1000_0010, first);
          end
        endcase
      end
      t += 4 + (s % 3);
    end
    while (edge_count < t + 2)
      step();
  endtask

  // lane 0 from its first access to set A, of value 1: A=1, B, A=1 for a restart in the middle, and
  // A=1, A=1, A=0, A=1 for a restart on a used set
  function automatic void restart_round(bit used_set, longint first, bit [11:0] pc);
    schedule(0, first, 0, 3, pc, 32'h1000_0000, 64'd1);
    if (!used_set) begin
      schedule(0, first + 1, 1, 3, pc ^ 12'h001, 32'h1000_0008, random64() | 64'h1);
      schedule(0, first + 2, 0, 3, pc, 32'h1000_0000, 64'd1);
    end else begin
      schedule(0, first + 1, 1, 3, pc, 32'h1000_0008, 64'd1);
      schedule(0, first + 2, 0, 3, pc, 32'h1000_0000, 64'd0);
      schedule(0, first + 5, 0, 3, pc, 32'h1000_0000, 64'd1);
    end
  endfunction

  // a SYNC_INTERVAL write of 1 forces a sync word once a lane word has passed since the last one, and a
  // write of 0 at the next quarter edge keeps it to one. The interface does not state how many edges the
  // sync word takes to reach a lane, so each round is placed at eight offsets from the first write's data
  // edge, and at any fixed delay in that window exactly one of them lands.
  task automatic forced_restart_round(bit used_set, int offset, output longint first);
    bit [11:0] pc;
    longint    write_edge;
    int        waited = 0;
    pc = 12'(random64());

    // two misses that take 1 out of set A; they do not fit one word, so a lane word closes
    step();
    schedule(0, edge_count + 2, 0, 3, pc, 32'h1000_0000, random64() | 64'h0101_0101_0101_0101);
    schedule(0, edge_count + 3 + random_below(2), 0, 3, pc, 32'h1000_0000, random64() | 64'h0101_0101_0101_0101);
    while ((lane_words_since_sync == 0 || script[0].size() != 0) && waited < 100) begin
      step();
      waited++;
    end
    if (lane_words_since_sync == 0)
      fail("bench: no lane word since the last sync word, so the write cannot force one");

    // the address phase ends one quarter cycle after the next quarter edge, the data phase one later
    write_edge = quarter_at_or_after(edge_count + 1) + 8;
    first = write_edge + offset;
    restart_round(used_set, first, pc);
    ahb_list.delete();
    ahb_list.push_back(transfer(1, ADDRESS_SYNC_INTERVAL, 1));
    ahb_list.push_back(transfer(1, ADDRESS_SYNC_INTERVAL, 0));
    ahb_run();
    if (ahb_list[0].data_edge != write_edge)
      fail($sformatf("bench: SYNC_INTERVAL written at edge %0d, planned %0d", ahb_list[0].data_edge, write_edge));
    while (edge_count < first + 16)
      step();
  endtask

  // a round lands when its first access misses, it and the next three are looked up, and a restart falls
  // between it and the next one
  function automatic void count_landings(longint starts [$], bit used_set [$], output int middle, output int used);
    bit     restarted [longint];
    bit     whole;
    longint first;
    middle = 0;
    used = 0;
    foreach (main[0].restart_numbers[k])
      restarted[main[0].restart_numbers[k]] = 1;
    foreach (starts[i]) begin
      first = access_at(0, starts[i]);
      whole = first >= 0;
      for (int k = 0; k < 4 && whole; k++)
        whole = first + k < logs[0].entry.size() && logs[0].entry[first + k].outcome == LOOKED_UP;
      if (!whole || !restarted.exists(first + 1) || restarted.exists(first) || logs[0].entry[first].code != 3)
        continue;
      if (!used_set[i]) begin
        middle++;
        expect_code(0, starts[i] + 2, 3, "restart in the middle, last access");
      end else begin
        used++;
        expect_code(0, starts[i] + 1, 3, "restart on a used set, restart access");
        expect_code(0, starts[i] + 2, 1, "restart on a used set, value 0");
        if (!restarted.exists(first + 2) && !restarted.exists(first + 3))
          expect_code(0, starts[i] + 5, 2, "restart on a used set, value 1 again");
      end
    end
  endfunction

  task automatic run_sequences();
    longint    t;
    longint    first;
    longint    starts [$];
    bit        used_set [$];
    bit [11:0] pc;
    int        middle_landings;
    int        used_landings;
    int        split_landings;
    int        spread_middle;
    int        spread_used;
    watchdog_edges = 40000;
    bring_up(0);
    ready_mode = READY_HIGH;

    // first update then zero, in fresh sets, one cycle apart and with one idle cycle between
    step();
    t = edge_count + 4;
    for (int lane = 0; lane < 8; lane++) begin
      pc = 12'(random64());
      schedule(lane, t, 0, 3, pc, 32'h1000_0000, 64'd1);
      schedule(lane, t + 1, 0, 3, pc, 32'h1000_0008, 64'd0);
      schedule(lane, t + 4, 0, 3, pc ^ 12'h001, 32'h1000_0000, 64'd1);
      schedule(lane, t + 6, 0, 3, pc ^ 12'h001, 32'h1000_0008, 64'd0);
    end
    cycles(20);
    drain();
    for (int lane = 0; lane < 8; lane++) begin
      expect_code(lane, t, 3, "first update then zero");
      expect_code(lane, t + 1, 1, "first update then zero in the next cycle");
      expect_code(lane, t + 4, 3, "first update then zero");
      expect_code(lane, t + 6, 1, "first update then zero after an idle cycle");
    end
    ahb_write(ADDRESS_CONTROL, 32'h0000_0001);
    cycles(20);
    ahb_write(ADDRESS_CONTROL, 32'h0000_FF01);
    cycles(60);

    // first accesses to fresh sets, each set of each lane in every pattern; one-byte values keep the
    // records short, so that the output keeps up and every access is looked up
    t = edge_count + 1;
    for (int round = 0; round < 8; round++) begin
      fresh_set_round(round);
      cycles(40);
      ahb_write(ADDRESS_CONTROL, 32'h0000_0001);
      cycles(20);
      ahb_write(ADDRESS_CONTROL, 32'h0000_FF01);
      cycles(60);
    end
    first = edge_count;
    drain();
    check_looked_up(t, first, "first accesses to fresh sets");
    check_counters();

    // forced sync words on lanes 0 and 1, with lane 1's words in between
    ahb_write(ADDRESS_CONTROL, 32'h0000_0301);
    ahb_write(ADDRESS_SYNC_INTERVAL, 0);
    traffic(1, KIND_MISSES, 6);
    cycles(50);
    for (int round = 0; round < 64; round++) begin
      forced_restart_round(round % 2, (round / 2) % 8 - 2, t);
      starts.push_back(t);
      used_set.push_back(round % 2);
    end
    drain();
    count_landings(starts, used_set, middle_landings, used_landings);
    split_landings = main[0].split_restarts;
    if (middle_landings < 3 || used_landings < 3)
      fail($sformatf("bench: only %0d restarts landed in the middle and %0d on a used set", middle_landings,
                     used_landings));
    if (split_landings < 3)
      fail($sformatf("only %0d restarts fell between two accesses to one set in consecutive cycles", split_landings));

    // frequent sync words, spread by lane 1's random words, in the same rounds. The interval must exceed
    // the number of enabled lanes, because every sync word adds one restart word per lane.
    ahb_write(ADDRESS_SYNC_INTERVAL, 3);
    traffic(1, KIND_MISSES, 6);
    cycles(50);
    starts.delete();
    used_set.delete();
    step();
    t = edge_count + 2;
    for (int i = 0; i < 400; i++) begin
      pc = 12'(random64());
      schedule(0, t, 0, 3, pc, 32'h1000_0000, random64() | 64'h100);
      schedule(0, t + 1 + random_below(2), 0, 3, pc, 32'h1000_0000, random64() | 64'h100);
      restart_round(i % 2, t + 4, pc);
      starts.push_back(t + 4);
      used_set.push_back(i % 2);
      t += 11 + random_below(12);
    end
    while (edge_count < t + 2)
      step();
    drain();
    count_landings(starts, used_set, spread_middle, spread_used);
    $display("sequences: forced sync words: %0d restarts in the middle, %0d on a used set, %0d between two accesses to one set in consecutive cycles",
             middle_landings, used_landings, split_landings);
    $display("sequences: frequent sync words: %0d restarts in the middle, %0d on a used set, %0d between two accesses to one set in consecutive cycles",
             spread_middle, spread_used, main[0].split_restarts - split_landings);
    traffic(1, KIND_MIXED, 0);

    // same-set hazards on every lane
    ahb_write(ADDRESS_SYNC_INTERVAL, 16);
    ahb_write(ADDRESS_CONTROL, 32'h0000_FF01);
    traffic_all(KIND_HAZARD, 85);
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    cycles(4000);
    drain();
    check_counters();
  endtask

  function automatic void first_cycle_accesses(longint at_edge, int count);
    for (int lane = 0; lane < 8; lane++)
      for (int i = 0; i < count; i++)
        schedule(lane, at_edge + i, 0, 3, 12'(random64()), 32'h1000_0000, random64());
  endfunction

  task automatic dbg_release_transfers();
    bit [31:0] value;
    longint    at_edge;
    ahb_list.delete();
    ahb_list.push_back(transfer(1, ADDRESS_RANGE0_LIMIT, 32'h0000_5555));
    ahb_list.push_back(transfer(1, ADDRESS_RANGE1_LIMIT, 32'h0000_6666));
    ahb_run();
    if (ahb_list[0].address_edge != dbg_accept_from - 4 || ahb_list[1].address_edge != dbg_accept_from)
      fail($sformatf("bench: release transfers sampled at edges %0d and %0d, planned %0d and %0d",
                     ahb_list[0].address_edge, ahb_list[1].address_edge, dbg_accept_from - 4, dbg_accept_from));
    ahb_check(ADDRESS_RANGE0_LIMIT);
    ahb_check(ADDRESS_RANGE1_LIMIT);
    ahb_check(ADDRESS_ID);
    ahb_check(ADDRESS_CONTROL);
    ahb_check(ADDRESS_FILTER);
    ahb_check(ADDRESS_SYNC_INTERVAL);
    ahb_read(ADDRESS_TIMESTAMP_LOW, value, at_edge);
  endtask

  task automatic run_resets();
    longint release_edge;
    watchdog_edges = 40000;
    bring_up(64);
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 4; offset++) begin
        traffic_mixed(30, 80);
        ready_mode = offset % 2 == 0 ? READY_BURSTS : READY_RANDOM;
        ready_percent = 70;
        cycles(400 + random_below(50));
        align_to(offset);
        case (kind)
          0: begin
            core_reset_assert();
            cycles(8);
            core_reset_release();
            release_edge = edge_count + 1;
            first_cycle_accesses(release_edge, 3);
          end
          1: begin
            trace_reset_assert();
            cycles(8);
            trace_reset_release();
            first_cycle_accesses(edge_count + 1, 1);
          end
          default: begin
            dbg_reset_assert();
            cycles(16);
            dbg_reset_release();
            first_cycle_accesses(edge_count + 1, 1);
            dbg_release_transfers();
            configure(32'h0000_FF01, 32'h30, 64);
          end
        endcase
        cycles(400);
        drain();
        check_counters();
      end
  endtask

  task automatic together(int order, int ready);
    int     start [3];
    int     length [3];
    bit     low [3];
    int     last;
    int     released;
    length[0] = 8;
    length[1] = 8;
    length[2] = 16;
    for (int i = 0; i < 3; i++)
      start[i] = order == 0 ? 0 : random_below(4);
    traffic_mixed(40, 100);
    ready_mode = ready;
    ready_percent = 50;
    cycles(300 + random_below(100));
    align_to(order % 4);
    last = 0;
    for (int i = 0; i < 3; i++)
      if (start[i] + length[i] > last)
        last = start[i] + length[i];
    released = 0;
    for (int c = 0; c <= last; c++) begin
      if (c == start[0])
        core_reset_assert();
      if (c == start[1])
        trace_reset_assert();
      if (c == start[2])
        dbg_reset_assert();
      if (c == start[0] + length[0]) begin
        core_reset_release();
        first_cycle_accesses(edge_count + 1, 3);
        released++;
      end
      if (c == start[1] + length[1]) begin
        trace_reset_release();
        released++;
      end
      if (c == start[2] + length[2])
        dbg_reset_release();
      if (released == 2) begin
        decoders_fresh(1);
        released++;
      end
      if (c < last)
        step();
    end
    dbg_release_transfers();
    configure(32'h0000_FF01, 32'h30, 40);
    cycles(300);
    drain();
    check_counters();
  endtask

  // the first div_sync comes at edge 17, once trace_rst_n and dbg_rst_n have been low long enough for a new
  // phase. The trace and lane resets end 16 edges later and ahead of dbg_rst_n, so no sync word may leave
  // before tracing is enabled.
  task automatic run_reset_together();
    watchdog_edges = 40000;
    div_phase = 1;
    ready_mode = READY_HIGH;
    power_on(34, 33, 37);
    if (block_phase != div_phase)
      fail("bench: no div_sync before the resets ended");
    cycles(8);
    configure(32'h0000_FF01, 32'h30, 40);
    for (int offset = 0; offset < 4; offset++)
      together(0 * 4 + offset, offset % 2 == 0 ? READY_RANDOM : READY_LOW);
    for (int i = 0; i < 4; i++)
      together(4 + i, READY_BURSTS);
  endtask

  // a new divider phase while both resets are held, once they have been low for their minimum times;
  // in odd rounds trace_rst_n falls eight cycles after dbg_rst_n, so that both windows open together
  task automatic run_div_sync();
    watchdog_edges = 30000;
    bring_up(64);
    for (int i = 0; i < 4; i++) begin
      traffic_mixed(30, 70);
      ready_mode = READY_RANDOM;
      ready_percent = 70;
      cycles(500);
      step();
      dbg_reset_assert();
      if (i % 2 == 1)
        cycles(8);
      trace_reset_assert();
      cycles(4);
      div_phase = (div_phase + (i == 3 ? 2 : i + 1)) % 4;
      phase_checks_from = NEVER;
      cycles(i % 2 == 1 ? 16 : 24);
      if (block_phase != div_phase)
        fail($sformatf("bench: the divider phase %0d was not loaded while both resets were low", div_phase));
      trace_reset_release();
      dbg_reset_release();
      dbg_release_transfers();
      configure(32'h0000_FF01, 32'h30, 64);
      cycles(600);
      drain();
      check_counters();
    end

    // the counter keeps its phase without pulses, and a pulse that agrees changes nothing
    div_pulses = 0;
    traffic_mixed(30, 90);
    ready_mode = READY_BURSTS;
    cycles(1500);
    div_pulses = 1;
    cycles(1500);
    drain();
    check_counters();
  endtask

  task automatic run_ahb();
    bit [31:0] value;
    bit [31:0] first_low;
    bit [31:0] second_low;
    bit [31:0] high_before;
    bit [31:0] high_after;
    longint    first_edge;
    longint    second_edge;
    longint    at_edge;
    bit [11:0] unmapped [10];
    watchdog_edges = 30000;
    power_on(40, 40, 40);
    decoders_fresh(1);
    cycles(8);

    // reset values
    for (int i = 0; i < 12; i++)
      ahb_check(12'(4 * i) == 12'h00C || 12'(4 * i) == 12'h024 ? 12'h000 : 12'(4 * i));
    for (int lane = 0; lane < 8; lane++)
      for (int k = 0; k < 3; k++) begin
        ahb_read(12'h100 + 12'(16 * lane + 4 * k), value, at_edge);
        if (value != 0)
          fail($sformatf("counter at 0x%03h is %0d after reset", 12'h100 + 16 * lane + 4 * k, value));
      end

    // every register written and read back, all bits
    for (int pass = 0; pass < 3; pass++) begin
      bit [31:0] pattern;
      pattern = pass == 0 ? 32'hFFFF_FFFF : pass == 1 ? 32'hA5A5_5A5A : 32'h0;
      ahb_write(ADDRESS_CONTROL, pattern & 32'hFFFF_FFFE);
      ahb_write(ADDRESS_FILTER, pattern);
      ahb_write(ADDRESS_RANGE0_BASE, pattern ^ 32'h1);
      ahb_write(ADDRESS_RANGE0_LIMIT, pattern ^ 32'h2);
      ahb_write(ADDRESS_RANGE1_BASE, pattern ^ 32'h4);
      ahb_write(ADDRESS_RANGE1_LIMIT, pattern ^ 32'h8);
      ahb_write(ADDRESS_SYNC_INTERVAL, pattern);
      ahb_write(ADDRESS_ID, pattern);
      for (int i = 0; i < 9; i++)
        ahb_check(12'(4 * i) == 12'h00C ? 12'h020 : 12'(4 * i));
    end

    // byte and halfword writes and reads
    ahb_write(ADDRESS_RANGE0_BASE, 32'h0);
    for (int b = 0; b < 4; b++) begin
      ahb_write(ADDRESS_RANGE0_BASE + 12'(b), 32'(8'h11 * (b + 1)) << (8 * b), 0);
      ahb_check(ADDRESS_RANGE0_BASE);
    end
    ahb_write(ADDRESS_RANGE1_BASE + 12'd2, 32'hBEEF_0000, 1);
    ahb_write(ADDRESS_RANGE1_BASE, 32'h0000_CAFE, 1);
    ahb_check(ADDRESS_RANGE1_BASE);
    ahb_write(ADDRESS_CONTROL + 12'd1, 32'h0000_3C00, 0);
    ahb_check(ADDRESS_CONTROL);
    for (int b = 0; b < 4; b++) begin
      ahb_list.delete();
      ahb_list.push_back(transfer(0, ADDRESS_RANGE0_BASE + 12'(b), 0, 0));
      ahb_run();
    end
    ahb_list.delete();
    ahb_list.push_back(transfer(0, ADDRESS_RANGE1_BASE + 12'd2, 0, 1));
    ahb_run();

    // misaligned transfers act as if the low address bits were zero
    ahb_write(ADDRESS_RANGE0_LIMIT + 12'd1, 32'h1357_9BDF);
    ahb_check(ADDRESS_RANGE0_LIMIT);
    ahb_write(ADDRESS_RANGE0_LIMIT + 12'd3, 32'hA5C3_0000, 1);
    ahb_check(ADDRESS_RANGE0_LIMIT);
    ahb_write(ADDRESS_RANGE0_LIMIT + 12'd1, 32'h0000_4242, 1);
    ahb_check(ADDRESS_RANGE0_LIMIT);
    ahb_list.delete();
    ahb_list.push_back(transfer(0, ADDRESS_RANGE0_LIMIT + 12'd2));
    ahb_list.push_back(transfer(0, ADDRESS_RANGE0_LIMIT + 12'd3, 0, 1));
    ahb_list.push_back(transfer(0, ADDRESS_CONTROL + 12'd3));
    ahb_list.push_back(transfer(1, ADDRESS_SYNC_INTERVAL + 12'd2, 32'h0000_0077));
    ahb_list.push_back(transfer(0, ADDRESS_SYNC_INTERVAL + 12'd1));
    ahb_list.push_back(transfer(0, 12'h00E));
    ahb_list.push_back(transfer(1, 12'h026, 32'hFFFF_FFFF, 1));
    ahb_list.push_back(transfer(0, ADDRESS_ID + 12'd1, 0, 1));
    ahb_run();

    // error responses, and no effect from the write
    unmapped = '{12'h00C, 12'h024, 12'h030, 12'h0FC, 12'h10C, 12'h17C, 12'h180, 12'h200, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      ahb_list.delete();
      ahb_list.push_back(transfer(1, unmapped[i], 32'hFFFF_FFFF));
      ahb_list.push_back(transfer(0, unmapped[i]));
      ahb_list.push_back(transfer(0, ADDRESS_ID));
      ahb_run();
    end
    ahb_list.delete();
    ahb_list.push_back(transfer(1, ADDRESS_RANGE0_LIMIT, 32'h1234_5678, 3));
    ahb_list.push_back(transfer(0, ADDRESS_RANGE0_LIMIT, 0, 3));
    ahb_list.push_back(transfer(1, ADDRESS_CONTROL, 32'h0000_FF01, 3'd4));
    ahb_list.push_back(transfer(0, ADDRESS_RANGE0_LIMIT));
    ahb_list.push_back(transfer(0, ADDRESS_CONTROL));
    ahb_run();

    // read after write, back to back, with and without the same address
    for (int i = 0; i < 4; i++) begin
      ahb_list.delete();
      ahb_list.push_back(transfer(1, ADDRESS_RANGE1_LIMIT, random64()));
      ahb_list.push_back(transfer(0, i % 2 == 0 ? ADDRESS_RANGE1_LIMIT : ADDRESS_RANGE0_BASE));
      ahb_list.push_back(transfer(1, ADDRESS_FILTER, random64()));
      ahb_list.push_back(transfer(1, ADDRESS_SYNC_INTERVAL, random64()));
      ahb_list.push_back(transfer(0, ADDRESS_SYNC_INTERVAL));
      ahb_list.push_back(transfer(0, ADDRESS_FILTER));
      ahb_list.push_back(transfer(1, ADDRESS_RANGE0_BASE, random64()));
      ahb_list.push_back(transfer(0, 12'h104 + 12'(16 * i)));
      ahb_run();
    end

    // idle and busy transfers, other slaves and their wait states
    ahb_write(ADDRESS_RANGE0_BASE, 32'h0BAD_F00D);
    ahb_list.delete();
    ahb_list.push_back(transfer(1, ADDRESS_RANGE0_BASE, 32'h1111_1111));
    ahb_list[0].trans = 2'b00;
    ahb_list.push_back(transfer(1, ADDRESS_RANGE0_BASE, 32'h2222_2222));
    ahb_list[1].trans = 2'b01;
    ahb_list.push_back(transfer(1, ADDRESS_RANGE0_BASE, 32'h3333_3333));
    ahb_list[2].select = 0;
    ahb_list[2].other_waits = 3;
    ahb_list.push_back(transfer(1, ADDRESS_RANGE0_LIMIT, 32'h4444_4444));
    ahb_list.push_back(transfer(0, ADDRESS_RANGE0_BASE));
    ahb_list[4].select = 0;
    ahb_list[4].other_waits = 2;
    ahb_list.push_back(transfer(0, ADDRESS_RANGE0_LIMIT));
    ahb_list.push_back(transfer(0, ADDRESS_RANGE0_BASE));
    ahb_run();

    // timestamp: exact count, load, carry and the high-low-high read
    ahb_read(ADDRESS_TIMESTAMP_LOW, first_low, first_edge);
    cycles(4 * 37 + random_below(4));
    ahb_read(ADDRESS_TIMESTAMP_LOW, second_low, second_edge);
    if (second_low - first_low != 32'(quarters_between(first_edge, second_edge)))
      fail($sformatf("timestamp advanced by %0d between reads %0d quarter_clk cycles apart", second_low - first_low,
                     quarters_between(first_edge, second_edge)));
    ahb_write(ADDRESS_TIMESTAMP_HIGH, 32'h0000_1234);
    ahb_write(ADDRESS_TIMESTAMP_LOW, 32'hFFFF_FFF0);
    for (int i = 0; i < 3; i++) begin
      ahb_read(ADDRESS_TIMESTAMP_HIGH, high_before, at_edge);
      ahb_read(ADDRESS_TIMESTAMP_LOW, value, at_edge);
      ahb_read(ADDRESS_TIMESTAMP_HIGH, high_after, at_edge);
      cycles(4 * 3);
    end
    if (high_after != 32'h0000_1235)
      fail($sformatf("TIMESTAMP_HIGH after the low half wrapped: expected 0x00001235, seen 0x%08h", high_after));

    // a timestamp read right after a timestamp write returns the written value
    ahb_list.delete();
    ahb_list.push_back(transfer(1, ADDRESS_TIMESTAMP_LOW, 32'h7FFF_FFFE));
    ahb_list.push_back(transfer(0, ADDRESS_TIMESTAMP_LOW));
    ahb_list.push_back(transfer(0, ADDRESS_TIMESTAMP_LOW));
    ahb_list.push_back(transfer(1, ADDRESS_TIMESTAMP_HIGH, 32'h0000_00AB));
    ahb_list.push_back(transfer(0, ADDRESS_TIMESTAMP_HIGH));
    ahb_list.push_back(transfer(0, ADDRESS_TIMESTAMP_LOW));
    ahb_run();
    if (ahb_list[1].rdata != 32'h7FFF_FFFE || ahb_list[4].rdata != 32'h0000_00AB)
      fail($sformatf("timestamp reads right after writes: 0x%08h and 0x%08h, expected the written 0x7ffffffe and 0x000000ab",
                     ahb_list[1].rdata, ahb_list[4].rdata));

    // sync word stamps after a load, then counters after traffic
    ahb_write(ADDRESS_TIMESTAMP_HIGH, 32'hABCD_0000);
    ahb_write(ADDRESS_TIMESTAMP_LOW, 32'h0000_0100);
    ready_mode = READY_HIGH;
    program_ranges(0, 0, 0, 0);
    configure(32'h0000_FF01, 32'h30, 16);
    traffic_mixed(20, 60);
    cycles(1500);
    if (sync_count < 2)
      fail($sformatf("only %0d sync words seen", sync_count));
    drain();
    check_counters();
    ahb_list.delete();
    for (int lane = 0; lane < 8; lane++) begin
      ahb_list.push_back(transfer(0, 12'h100 + 12'(16 * lane)));
      ahb_list.push_back(transfer(1, 12'h104 + 12'(16 * lane), 32'hFFFF_FFFF));
    end
    ahb_run();
    check_counters();
  endtask

  // Every counter is loaded just below a carry boundary and then moved across it. The lanes' counters are
  // loaded by the module that the simulator bench binds into each lane, the timestamp by AHB-Lite writes.
  localparam int CARRY_HITS = 6;
  localparam int CARRY_MISSES = 48;

  task automatic load_counters(output bit served);
    for (int lane = 0; lane < 8; lane++)
      for (int c = 0; c < COUNTERS; c++)
        preload_pending[lane][c] = 1;
    cycles(2);
    served = 1;
    for (int lane = 0; lane < 8; lane++)
      for (int c = 0; c < COUNTERS; c++)
        served &= !preload_pending[lane][c];
    if (!served) begin
      fail("counter preloads not served: the preload module is not bound into the lanes");
      return;
    end
    for (int lane = 0; lane < 8; lane++)
      for (int c = 0; c < COUNTERS; c++)
        main[lane].preload(c, preload_value[lane][c]);
  endtask

  // hits first, then misses into a stalled output until every lane drops
  task automatic counter_round(int bit_index, output bit served);
    int        distance [8][COUNTERS];
    longint    from;
    longint    moved;
    bit [11:0] pc;
    for (int lane = 0; lane < 8; lane++)
      for (int c = 0; c < COUNTERS; c++) begin
        distance[lane][c] = 1 + random_below(bit_index == 1 ? 2 : 3);
        preload_value[lane][c] = 32'((64'd1 << bit_index) - 64'(distance[lane][c]));
      end
    load_counters(served);
    if (!served)
      return;
    ready_mode = READY_LOW;
    step();
    from = edge_count + 2;
    for (int lane = 0; lane < 8; lane++) begin
      pc = miss_pc[lane] ^ 12'h001;
      for (int i = 0; i < CARRY_HITS; i++)
        schedule(lane, from + i, 0, 2'd3, pc, 32'h1000_0000, var_value[lane][0]);
      schedule_misses(lane, miss_pc[lane], from + CARRY_HITS, CARRY_MISSES, 1);
    end
    cycles(CARRY_HITS + CARRY_MISSES + 4);
    drain();
    for (int lane = 0; lane < 8; lane++)
      for (int c = 0; c < COUNTERS; c++) begin
        moved = main[lane].count_of(c) - main[lane].preload_from[c];
        if (moved < distance[lane][c])
          fail($sformatf("bench: lane %0d %s moved by %0d, short of the %0d that carry into bit %0d", lane,
                         counter_name(c), moved, distance[lane][c], bit_index));
      end
    check_counters();
  endtask

  // the high-low-high read comes at least one increment after the carry
  task automatic timestamp_carry(int bit_index);
    bit [63:0] start;
    int        distance;
    longint    loaded;
    distance = 1 + random_below(bit_index == 1 ? 2 : 3);
    start = (bit_index == 64 ? 64'd0 : 64'd1 << bit_index) - 64'(distance);
    ahb_list.delete();
    ahb_list.push_back(transfer(1, ADDRESS_TIMESTAMP_HIGH, start[63:32]));
    ahb_list.push_back(transfer(1, ADDRESS_TIMESTAMP_LOW, start[31:0]));
    ahb_run();
    loaded = ahb_list[1].data_edge;
    if (!ts_known || ts_slack_low != 0 || ts_slack_high != 0)
      fail($sformatf("bench: timestamp not known exactly after loading 0x%016h", start));
    cycles(4 * (distance + 1 + random_below(3)));
    ahb_list.delete();
    ahb_list.push_back(transfer(0, ADDRESS_TIMESTAMP_HIGH));
    ahb_list.push_back(transfer(0, ADDRESS_TIMESTAMP_LOW));
    ahb_list.push_back(transfer(0, ADDRESS_TIMESTAMP_HIGH));
    ahb_run();
    if (quarters_between(loaded, ahb_list[0].address_edge - 1) <= distance)
      fail($sformatf("bench: timestamp read before its carry into bit %0d", bit_index));
  endtask

  task automatic run_counters();
    bit        served = 1;
    bit [31:0] value;
    longint    at_edge;
    watchdog_edges = 60000;
    bring_up(0);
    drain();
    for (int k = 1; k <= 64; k++)
      timestamp_carry(k);
    for (int k = 1; k <= 32 && served; k++)
      counter_round(k, served);
    if (!served)
      return;

    // a core reset clears every bit
    for (int lane = 0; lane < 8; lane++)
      for (int c = 0; c < COUNTERS; c++)
        preload_value[lane][c] = 32'hFFFF_FFFF;
    load_counters(served);
    core_reset_assert();
    cycles(8);
    core_reset_release();
    cycles(4);
    for (int lane = 0; lane < 8; lane++)
      for (int c = 0; c < COUNTERS; c++) begin
        ahb_read(12'h100 + 12'(16 * lane + 4 * c), value, at_edge);
        if (value != 0)
          fail($sformatf("lane %0d %s reads 0x%08h after a core reset", lane, counter_name(c), value));
      end
    drain();
    check_counters();

    // and a debug reset every timestamp bit from 3 up; the low ones are within the model's slack
    for (int pass = 0; pass < 2; pass++) begin
      ahb_write(ADDRESS_TIMESTAMP_HIGH, pass == 0 ? 32'hFFFF_FFFF : 32'h0);
      ahb_write(ADDRESS_TIMESTAMP_LOW, pass == 0 ? 32'hFFFF_FF00 : 32'h0000_00F8);
      dbg_reset_assert();
      cycles(16);
      dbg_reset_release();
      cycles(16);
      ahb_list.delete();
      ahb_list.push_back(transfer(0, ADDRESS_TIMESTAMP_HIGH));
      ahb_list.push_back(transfer(0, ADDRESS_TIMESTAMP_LOW));
      ahb_list.push_back(transfer(0, ADDRESS_TIMESTAMP_HIGH));
      ahb_run();
    end
    drain();
  endtask

  // lane 0 alone, output never stalled
  task automatic run_issue_rate();
    longint from;
    longint to;
    int     fewest;
    int     most;
    int     checked;
    watchdog_edges = 20000;
    bring_up(0);
    ready_mode = READY_HIGH;
    ahb_write(ADDRESS_CONTROL, 32'h0000_0101);
    var_count[0] = 4;
    for (int gap = 1; gap <= 4; gap++) begin
      traffic(0, KIND_HITS, 0);
      cycles(150);
      step();
      for (int i = 0; i < 4; i++)
        schedule(0, edge_count + 2 + 8 * i, 0, 3, var_pc[0][i], 32'h1000_0000, var_value[0][i]);
      cycles(50);
      step();
      from = edge_count + 2;
      for (int i = 0; i < 300; i++)
        schedule(0, from + gap * i, 0, 3, var_pc[0][i % 4], 32'h1000_0000, var_value[0][i % 4]);
      capture_start();
      cycles(300 * gap + 10);
      drain();
      capture_on = 0;
      phase_summary(from, edge_count, $sformatf("one access every %0d cycles", gap));
      check_looked_up(from, edge_count, $sformatf("one access every %0d cycles with trace_ready high", gap));
      // a word takes every hit placed within 31 cycles of its first and none after 32
      fewest = 30 / gap + 1 > 31 ? 31 : 30 / gap + 1;
      most = 32 / gap + 1 > 31 ? 31 : 32 / gap + 1;
      checked = 0;
      for (int i = 2; i + 2 < capture_lane.size(); i++)
        if (capture_lane[i] == 0 && capture_lookups[i] > 0 && only_hits(capture_codes[i])) begin
          checked++;
          if (capture_lookups[i] < fewest || capture_lookups[i] > most) begin
            fail($sformatf("one access every %0d cycles: a word holds %0d hits, expected %0d to %0d", gap,
                           capture_lookups[i], fewest, most));
            break;
          end
        end
      if (checked < 5)
        fail($sformatf("bench: only %0d words checked at gap %0d", checked, gap));
    end

    // single lane at full word rate, a word closed at either parity of the half edges
    for (int parity = 0; parity < 2; parity++) begin
      cycles(100);
      step();
      from = half_at_or_after(edge_count + 2) + parity;
      for (int i = 0; i < 300; i++)
        schedule(0, from + 2 * i, 0, 3, miss_pc[0], 32'h1000_0000, {8{8'(i % 255 + 1)}});
      rate_words = 0;
      rate_half_edges = 0;
      rate_from = from + 60;
      rate_to = from + 560;
      cycles(620);
      drain();
      check_looked_up(from, from + 600, $sformatf("a 19-nibble miss every second cycle, parity %0d", parity));
      $display("one word every half_clk cycle, parity %0d: %0d words in %0d half_clk cycles", parity, rate_words,
               rate_half_edges);
      if (rate_words + 1 < rate_half_edges)
        fail($sformatf("single lane at full rate, parity %0d: %0d words in %0d half_clk cycles", parity, rate_words,
                       rate_half_edges));
    end
    rate_from = NEVER;
    rate_to = NEVER;

    // filter count and miss stay together
    ahb_write(ADDRESS_FILTER, 32'h20);
    cycles(20);
    step();
    from = edge_count + 3;
    for (int i = 0; i < 60; i++) begin
      schedule(0, from + 4 * i, 0, 3, miss_pc[0] ^ 12'h040, 32'h1000_0000, random64());
      schedule(0, from + 4 * i + 1, 1, 3, miss_pc[0], 32'h1000_0000, {8{8'(i % 255 + 1)}});
    end
    capture_start();
    cycles(250);
    drain();
    capture_on = 0;
    for (int i = 0; i < capture_lane.size(); i++)
      if (capture_lane[i] == 0 && capture_codes[i] != "5 3") begin
        fail($sformatf("a store after a filtered load: lane 0 word holds records %s, expected 5 3", capture_codes[i]));
        break;
      end
    ahb_write(ADDRESS_FILTER, 32'h30);
    check_counters();
  endtask

  // the non-zero bytes of one miss's difference against way 0, for a given byte mask. In the first pass every
  // byte has four bits set and no two are equal, so a byte ORed into a wrong slot always changes that slot.
  function automatic bit [63:0] rank_difference(bit [7:0] mask, bit distinct);
    bit [7:0]  pool [$];
    bit [63:0] difference = 0;
    int        pick;
    for (int b = 1; b < 256; b++)
      if ($countones(b) == 4)
        pool.push_back(8'(b));
    for (int i = 0; i < 8; i++)
      if (mask[i]) begin
        if (distinct) begin
          pick = random_below(pool.size());
          difference[8 * i +: 8] = pool[pick];
          pool.delete(pick);
        end else begin
          difference[8 * i +: 8] = 8'(1 + random_below(255));
        end
      end
    return difference;
  endfunction

  // every non-zero byte mask twice on every lane, in random order, against a mirror of way 0 of sixteen sets.
  // Each byte i is then seen at every rank from 0 to i, with every placement of the bytes below it.
  localparam int RANK_SETS = 16;
  localparam int RANK_SPACING = 8;

  task automatic run_byte_ranks();
    bring_up(0);
    byte_ranks();
  endtask

  // every lane restarts first, so that the tables start empty as the mirror does
  task automatic restart_all_lanes();
    ahb_write(ADDRESS_CONTROL, 32'h0000_0001);
    cycles(20);
    ahb_write(ADDRESS_CONTROL, 32'h0000_FF01);
    cycles(60);
  endtask

  task automatic byte_ranks();
    bit [11:0] pc [RANK_SETS];
    bit [63:0] way0 [RANK_SETS];
    bit [63:0] way1 [RANK_SETS];
    bit        mru [RANK_SETS];
    bit [7:0]  masks [$];
    bit [7:0]  swap;
    bit [63:0] difference;
    bit [63:0] value;
    bit [4:0]  high;
    longint    from;
    longint    t;
    longint    last;
    longint    misses [8][$];
    int        pick;
    int        set;
    int        rank_seen [8][8];
    watchdog_edges = edge_count + 20000;
    ready_mode = READY_HIGH;
    step();
    from = edge_count + 4;
    last = from;

    // schedule
    for (int lane = 0; lane < 8; lane++) begin
      for (int s = 0; s < RANK_SETS; s++) begin
        high = 5'(random_below(32));
        pc[s] = {high, 7'(8 * s + lane) ^ {2'b11, high}};
        way0[s] = 0;
        way1[s] = 0;
        mru[s] = 0;
      end
      masks.delete();
      for (int pass = 0; pass < 2; pass++)
        for (int m = 1; m < 256; m++)
          masks.push_back(8'(m));
      for (int j = 0; j < 255; j++) begin
        pick = j + random_below(255 - j);
        swap = masks[j];
        masks[j] = masks[pick];
        masks[pick] = swap;
        pick = 255 + j + random_below(255 - j);
        swap = masks[255 + j];
        masks[255 + j] = masks[pick];
        masks[pick] = swap;
      end

      t = from + lane;
      foreach (masks[n]) begin
        set = n % RANK_SETS;
        do begin
          difference = rank_difference(masks[n], n < 255);
          value = way0[set] ^ difference;
        end while (value == way1[set]);
        schedule(lane, t, 0, 3, pc[set], 32'h1000_0000 + 32'(8 * n), value);
        misses[lane].push_back(t);
        for (int i = 0; i < 8; i++)
          if (masks[n][i])
            rank_seen[i][$countones(masks[n] & ((8'd1 << i) - 8'd1))]++;

        // the victim is the way that is not MRU
        if (mru[set])
          way0[set] = value;
        else
          way1[set] = value;
        mru[set] = !mru[set];
        t += RANK_SPACING;
      end
      if (t > last)
        last = t;
    end
    for (int i = 0; i < 8; i++)
      for (int r = 0; r <= i; r++)
        if (rank_seen[i][r] == 0)
          fail($sformatf("bench: byte %0d never scheduled at rank %0d", i, r));

    // check
    while (edge_count < last)
      step();
    drain();
    check_looked_up(from, last, "byte ranks with trace_ready high");
    for (int lane = 0; lane < 8; lane++)
      foreach (misses[lane, n])
        expect_code(lane, misses[lane][n], 3, "byte ranks");
    check_counters();
    $display("byte ranks: %0d misses per lane from edge %0d to %0d", misses[0].size(), from, last);
  endtask

  // run selection
  string test_name = "workload";

  initial begin
    int unsigned seed;
    int unsigned name_hash;
    seed = 1;
    name_hash = 0;
    for (int i = 0; i < 8; i++) begin
      ret_size[i] = 0;
      ret_pc[i] = 0;
      ret_addr[i] = 0;
      ret_data[i] = 0;
      traffic_on[i] = 0;
      traffic_rate[i] = 0;
      traffic_kind[i] = KIND_MIXED;
      store_percent[i] = 30;
      outside_percent[i] = 0;
      miss_counter[i] = 0;
    end
    for (int i = 0; i < 4; i++)
      reg_range[i] = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    verbose = $value$plusargs("verbose=%d", verbose_lane);
    for (int i = 0; i < test_name.len(); i++)
      name_hash = name_hash * 31 + test_name[i];
    random_seed(seed ^ name_hash);
    history = new(reset_config());
    for (int lane = 0; lane < 8; lane++) begin
      logs[lane] = new(lane, 0);
      pending_logs[lane] = logs[lane];
      main[lane] = new($sformatf("lane %0d", lane), lane, logs[lane], 1);
      late[lane] = new($sformatf("lane %0d (decoder from a later sync word)", lane), lane, logs[lane], 0);
      late[lane].lost = 1;
      setup_variables(lane, 24);
    end
    $display("run %s, seed %0d, core_clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": run_workload();
      "stall": run_stall();
      "overflow": run_overflow();
      "filters": run_filters();
      "enable": run_enable();
      "disable_skid": run_disable_skid();
      "sequences": run_sequences();
      "resets": run_resets();
      "reset_together": run_reset_together();
      "div_sync": run_div_sync();
      "ahb": run_ahb();
      "counters": run_counters();
      "issue_rate": run_issue_rate();
      "issue_rate,byte_ranks": begin
        run_issue_rate();
        restart_all_lanes();
        byte_ranks();
      end
      "byte_ranks": run_byte_ranks();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    for (int lane = 0; lane < 8; lane++)
      $display("lane %0d: %0d accesses, %0d looked up, %0d hits, %0d dropped and %0d filtered in records, %0d restarts",
               lane, logs[lane].entry.size(), main[lane].lookups, main[lane].hit_count, main[lane].recorded_drops,
               main[lane].recorded_filters, main[lane].restarts);
    $display("FIGURE cycles %0d", edge_count);
    $display("run %s: %0d words, %0d sync words (%0d checked against SYNC_INTERVAL), %0d errors", test_name, words_seen,
             sync_count, syncs_checked, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    $finish;
  end

endmodule
