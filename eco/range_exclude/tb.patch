diff -ruN a/tb/cobh_dte_tb.sv b/tb/cobh_dte_tb.sv
--- a/tb/cobh_dte_tb.sv
+++ b/tb/cobh_dte_tb.sv
@@ -26,7 +26,7 @@
   localparam bit [11:0] ADDRESS_SYNC_INTERVAL = 12'h020;
   localparam bit [11:0] ADDRESS_TIMESTAMP_LOW = 12'h028;
   localparam bit [11:0] ADDRESS_TIMESTAMP_HIGH = 12'h02C;
-  localparam bit [31:0] ID_VALUE = 32'hC0B10001;
+  localparam bit [31:0] ID_VALUE = 32'hC0B10002;
 
   localparam int REGISTER_UNMAPPED = 0;
   localparam int REGISTER_ID = 1;
@@ -285,12 +285,17 @@
   bit [31:0]     reg_sync_interval = 32'h100;
   config_history history;
 
+  // a FILTER write is judged from its own edge on, with none of the two-cycle slack of other registers
+  bit            filter_edge_exact = 0;
+
   function automatic config_t mirror_config();
     config_t value;
     value.trace_enable = reg_control[0];
     value.core_enable = reg_control[15:8];
     value.range0_enable = reg_filter[0];
     value.range1_enable = reg_filter[1];
+    value.range0_exclude = reg_filter[2];
+    value.range1_exclude = reg_filter[3];
     value.trace_loads = reg_filter[4];
     value.trace_stores = reg_filter[5];
     value.range0_base = reg_range[0];
@@ -981,7 +986,7 @@
     control_before = reg_control;
     case ({address[11:2], 2'b00})
       ADDRESS_CONTROL: reg_control = merged & 32'h0000_FF01;
-      ADDRESS_FILTER: reg_filter = merged & 32'h0000_0033;
+      ADDRESS_FILTER: reg_filter = merged & 32'h0000_003F;
       ADDRESS_RANGE0_BASE: reg_range[0] = merged;
       ADDRESS_RANGE0_LIMIT: reg_range[1] = merged;
       ADDRESS_RANGE1_BASE: reg_range[2] = merged;
@@ -1008,7 +1013,7 @@
       default: return;
     endcase
     if (register_kind(address) == REGISTER_RW && {address[11:2], 2'b00} != ADDRESS_SYNC_INTERVAL) begin
-      history.change(at_edge, at_edge, mirror_config());
+      history.change(at_edge, at_edge, mirror_config(), filter_edge_exact && {address[11:2], 2'b00} == ADDRESS_FILTER);
       reclassify(at_edge);
     end
     for (int lane = 0; lane < 8; lane++)
@@ -3395,11 +3400,6 @@
   localparam int RANK_SETS = 16;
   localparam int RANK_SPACING = 8;
 
-  task automatic run_byte_ranks();
-    bring_up(0);
-    byte_ranks();
-  endtask
-
   // every lane restarts first, so that the tables start empty as the mirror does
   task automatic restart_all_lanes();
     ahb_write(ADDRESS_CONTROL, 32'h0000_0001);
@@ -3496,12 +3496,458 @@
     $display("byte ranks: %0d misses per lane from edge %0d to %0d", misses[0].size(), from, last);
   endtask
 
+  // revision 2 exclude ranges
+  localparam bit [31:0] BASE0 = 32'h1000_0000;
+  localparam bit [31:0] LIMIT0 = 32'h1000_00FF;
+  localparam bit [31:0] BASE1 = 32'h8000_0000;
+  localparam bit [31:0] LIMIT1 = 32'h8FFF_FFFF;
+
+  function automatic string outcome_text(byte outcome);
+    case (outcome)
+      LOOKED_UP: return "looked up";
+      COUNTED: return "counted in a drop or filter record";
+      SKIPPED: return "lost at a restart";
+      default: return "not accounted for";
+    endcase
+  endfunction
+
+  function automatic string classes_text(byte classes);
+    case (classes)
+      TRACED: return "traced";
+      FILTERED: return "filtered";
+      DISABLED: return "not traced, tracing disabled";
+      default: return $sformatf("of classes %0d", classes);
+    endcase
+  endfunction
+
+  // The record checks fail first and their errors crowd the log, so each step ends with a summary line of
+  // its own checks.
+  longint step_from = 0;
+  int     checked_accesses = 0;
+  int     wrong_accesses = 0;
+  string  first_wrong = "";
+
+  function automatic void step_summary(string step_name);
+    if (wrong_accesses == 0)
+      $display("%s, edges %0d to %0d: %0d accesses judged and recorded as the pass rule gives", step_name, step_from,
+               edge_count, checked_accesses);
+    else
+      $display("%s, edges %0d to %0d: %0d of %0d accesses not judged or recorded as the pass rule gives, first: %s",
+               step_name, step_from, edge_count, wrong_accesses, checked_accesses, first_wrong);
+    step_from = edge_count + 1;
+    checked_accesses = 0;
+    wrong_accesses = 0;
+    first_wrong = "";
+  endfunction
+
+  // checked once the lane is drained; a traced access that is counted was dropped
+  function automatic void expect_access(int lane, longint at_edge, byte classes, byte outcome, string label);
+    longint j;
+    string  message;
+    checked_accesses++;
+    j = access_at(lane, at_edge);
+    if (j < 0) begin
+      fail($sformatf("bench: %s has no lane %0d access at edge %0d", label, lane, at_edge));
+      return;
+    end
+    if (logs[lane].entry[j].classes != classes)
+      fail($sformatf("bench: %s: lane %0d access %0d (edge %0d, address 0x%08h) is %s by the bench's filter, expected %s",
+                     label, lane, j, at_edge, logs[lane].entry[j].address, classes_text(logs[lane].entry[j].classes),
+                     classes_text(classes)));
+    else if (logs[lane].entry[j].outcome != outcome) begin
+      message = $sformatf("%s: lane %0d access %0d (edge %0d, address 0x%08h, %s): expected %s, seen %s", label, lane, j,
+                          at_edge, logs[lane].entry[j].address, logs[lane].entry[j].store ? "store" : "load",
+                          outcome_text(outcome), outcome_text(logs[lane].entry[j].outcome));
+      wrong_accesses++;
+      if (wrong_accesses == 1)
+        first_wrong = message;
+      fail(message);
+    end
+  endfunction
+
+  // Each case lists its probes' verdicts, T traced and F filtered, worked out by hand for probes that are
+  // stores and loads in turn. The cases are data because Verilator copies a waiting task into every
+  // caller, and eighteen calls made the bench too slow to compile.
+  typedef struct {
+    string     label;
+    bit [31:0] filter;
+    bit [31:0] ranges [4];
+    bit [31:0] addresses [8];
+    string     verdicts;
+  } range_case_t;
+
+  range_case_t range_cases [$];
+
+  function automatic void range_case(string label, bit [31:0] filter, bit [31:0] ranges [4], bit [31:0] addresses [8],
+                                     string verdicts);
+    range_case_t entry;
+    entry.label = label;
+    entry.filter = filter;
+    entry.ranges = ranges;
+    entry.addresses = addresses;
+    entry.verdicts = verdicts;
+    range_cases.push_back(entry);
+  endfunction
+
+  function automatic void range_cases_fill();
+    range_cases.delete();
+    range_case("range 0 exclude", 32'h35, '{BASE0, LIMIT0, BASE1, LIMIT1},
+               '{BASE0 - 1, BASE0, LIMIT0, LIMIT0 + 1, 32'h0, 32'hFFFF_FFFF, BASE1, BASE0 + 32'h80}, "TFFTTTTF");
+    range_case("range 1 exclude", 32'h3A, '{BASE0, LIMIT0, BASE1, LIMIT1},
+               '{BASE1 - 1, BASE1, LIMIT1, LIMIT1 + 1, 32'h0, 32'hFFFF_FFFF, BASE0, BASE1 + 32'h100}, "TFFTTTTF");
+    range_case("range 0 include", 32'h31, '{BASE0, LIMIT0, BASE1, LIMIT1},
+               '{BASE0 - 1, BASE0, LIMIT0, LIMIT0 + 1, 32'h0, 32'hFFFF_FFFF, BASE1, BASE0 + 32'h80}, "FTTFFFFT");
+    range_case("range 1 include", 32'h32, '{BASE0, LIMIT0, BASE1, LIMIT1},
+               '{BASE1 - 1, BASE1, LIMIT1, LIMIT1 + 1, 32'h0, 32'hFFFF_FFFF, BASE0, BASE1 + 32'h100}, "FTTFFFFT");
+    range_case("both include", 32'h33, '{BASE0, LIMIT0, BASE1, LIMIT1},
+               '{BASE0 - 1, BASE0, LIMIT0 + 1, BASE1 - 1, BASE1, LIMIT1, LIMIT1 + 1, 32'hFFFF_FFFF}, "FTFFTTFF");
+    range_case("both exclude", 32'h3F, '{32'h0, 32'h0000_0FFF, 32'hFFFF_F000, 32'hFFFF_FFFF},
+               '{32'h0, 32'h0000_0FFF, 32'h0000_1000, BASE1, 32'hFFFF_EFFF, 32'hFFFF_F000, 32'hFFFF_FFFF, 32'h800},
+               "FFTTTFFF");
+    range_case("include 0 over exclude 1", 32'h3B, '{32'h1000_0000, 32'h1FFF_FFFF, 32'h1800_0000, 32'h27FF_FFFF},
+               '{32'h0FFF_FFFF, 32'h1000_0000, 32'h17FF_FFFF, 32'h1800_0000, 32'h1FFF_FFFF, 32'h2000_0000,
+                 32'h27FF_FFFF, 32'h2800_0000}, "FTTFFFFF");
+    range_case("exclude 0 over include 1", 32'h37, '{32'h1800_0000, 32'h27FF_FFFF, 32'h1000_0000, 32'h1FFF_FFFF},
+               '{32'h0FFF_FFFF, 32'h1000_0000, 32'h17FF_FFFF, 32'h1800_0000, 32'h1FFF_FFFF, 32'h2000_0000,
+                 32'h27FF_FFFF, 32'h2800_0000}, "FTTFFFFF");
+    range_case("include 0 with base above limit", 32'h31, '{32'h2000_0000, 32'h1FFF_FFFF, BASE1, LIMIT1},
+               '{32'h1FFF_FFFF, 32'h2000_0000, 32'h0, 32'hFFFF_FFFF, BASE1, LIMIT1, 32'h1FFF_FFFE, 32'h2000_0001},
+               "FFFFFFFF");
+    range_case("include 0 with base above limit, include 1", 32'h33, '{32'h2000_0000, 32'h1FFF_FFFF, BASE1, LIMIT1},
+               '{32'h1FFF_FFFF, 32'h2000_0000, 32'h0, 32'hFFFF_FFFF, BASE1, LIMIT1, 32'h1FFF_FFFE, 32'h2000_0001},
+               "FFFFTTFF");
+    range_case("exclude 0 with base above limit", 32'h35, '{32'h2000_0000, 32'h1FFF_FFFF, BASE1, LIMIT1},
+               '{32'h1FFF_FFFF, 32'h2000_0000, 32'h0, 32'hFFFF_FFFF, BASE1, LIMIT1, 32'h1FFF_FFFE, 32'h2000_0001},
+               "TTTTTTTT");
+    range_case("exclude 0 with base above limit, include 1", 32'h37, '{32'h2000_0000, 32'h1FFF_FFFF, BASE1, LIMIT1},
+               '{32'h1FFF_FFFF, 32'h2000_0000, 32'h0, 32'hFFFF_FFFF, BASE1, LIMIT1, 32'h1FFF_FFFE, 32'h2000_0001},
+               "FFFFTTFF");
+    range_case("exclude bit of disabled range 0", 32'h34, '{BASE0, LIMIT0, BASE1, LIMIT1},
+               '{BASE0 - 1, BASE0, LIMIT0, LIMIT0 + 1, BASE1, LIMIT1, 32'h0, 32'hFFFF_FFFF}, "TTTTTTTT");
+    range_case("exclude bit of disabled range 0, include 1", 32'h36, '{BASE0, LIMIT0, BASE1, LIMIT1},
+               '{BASE0 - 1, BASE0, LIMIT0, LIMIT0 + 1, BASE1, LIMIT1, LIMIT1 + 1, 32'h0}, "FFFFTTFF");
+    range_case("include 0, exclude bit of disabled range 1", 32'h39, '{BASE0, LIMIT0, BASE1, LIMIT1},
+               '{BASE0 - 1, BASE0, LIMIT0, LIMIT0 + 1, BASE1, LIMIT1, 32'h0, 32'hFFFF_FFFF}, "FTTFFFFF");
+    range_case("exclude bits of both disabled ranges", 32'h3C, '{BASE0, LIMIT0, BASE1, LIMIT1},
+               '{BASE0 - 1, BASE0, LIMIT0, LIMIT0 + 1, BASE1, LIMIT1, 32'h0, 32'hFFFF_FFFF}, "TTTTTTTT");
+    range_case("stores only, exclude 0", 32'h25, '{BASE0, LIMIT0, BASE1, LIMIT1},
+               '{BASE0 - 1, BASE0, LIMIT0, LIMIT0 + 1, 32'h0, 32'hFFFF_FFFF, BASE1, BASE1}, "TFFFTFTF");
+    range_case("loads only, exclude 1", 32'h1A, '{BASE0, LIMIT0, BASE1, LIMIT1},
+               '{BASE1 - 1, BASE1 - 1, BASE1, BASE1, LIMIT1 + 1, LIMIT1 + 1, 32'h0, 32'h0}, "FTFFFTFT");
+  endfunction
+
+  // one-byte values keep the misses short, so that the output keeps up with a probe every four cycles
+  task automatic range_table();
+    longint      probes [$];
+    string       labels [$];
+    byte         classes [$];
+    longint      t;
+    int          pc = 0;
+    range_case_t entry;
+    range_cases_fill();
+    foreach (range_cases[n]) begin
+      entry = range_cases[n];
+      program_ranges(entry.ranges[0], entry.ranges[1], entry.ranges[2], entry.ranges[3]);
+      ahb_write(ADDRESS_FILTER, entry.filter);
+      ahb_check(ADDRESS_FILTER);
+      step();
+      t = edge_count + 4;
+      for (int i = 0; i < 8; i++) begin
+        for (int lane = 0; lane < 8; lane++)
+          schedule(lane, t, i % 2 == 0, 2'd3, 12'(pc), entry.addresses[i], 64'(1 + random_below(255)));
+        probes.push_back(t);
+        labels.push_back($sformatf("%s, FILTER 0x%02h, address 0x%08h", entry.label, entry.filter, entry.addresses[i]));
+        classes.push_back(entry.verdicts[i] == "T" ? TRACED : FILTERED);
+        pc++;
+        t += 4;
+      end
+      while (edge_count < t)
+        step();
+    end
+
+    // the last filtered probes are accounted for by the next lookup
+    ahb_write(ADDRESS_FILTER, 32'h30);
+    step();
+    for (int lane = 0; lane < 8; lane++)
+      schedule(lane, edge_count + 4, 1, 2'd3, 12'(pc), 32'h0, 64'h5A);
+    drain();
+    foreach (probes[p])
+      for (int lane = 0; lane < 8; lane++)
+        expect_access(lane, probes[p], classes[p], classes[p] == TRACED ? LOOKED_UP : COUNTED, labels[p]);
+    step_summary("range table");
+  endtask
+
+  // Each lane is sampled in the two cycles before the write's edge, at it and in the two after, with
+  // addresses that the old and new settings judge apart. A mix of the fields of both settings would
+  // judge some of them apart from both.
+  typedef struct {
+    string     label;
+    bit [31:0] ranges [4];
+    bit [31:0] old_filter;
+    bit [31:0] new_filter;
+    bit [31:0] addresses [4];
+    bit [31:0] after;
+  } write_case_t;
+
+  write_case_t write_cases [$];
+
+  function automatic void write_case(string label, bit [31:0] ranges [4], bit [31:0] old_filter, bit [31:0] new_filter,
+                                     bit [31:0] addresses [4], bit [31:0] after);
+    write_case_t entry;
+    entry.label = label;
+    entry.ranges = ranges;
+    entry.old_filter = old_filter;
+    entry.new_filter = new_filter;
+    entry.addresses = addresses;
+    entry.after = after;
+    write_cases.push_back(entry);
+  endfunction
+
+  task automatic filter_write_between();
+    longint      q [$];
+    config_t     old_value [$];
+    config_t     new_value [$];
+    config_t     value;
+    bit          apart;
+    bit [31:0]   address;
+    byte         classes;
+    write_case_t entry;
+    write_cases.delete();
+    write_case("range 0 include to exclude", '{BASE0, LIMIT0, BASE1, LIMIT1}, 32'h31, 32'h35,
+               '{BASE0, LIMIT0 + 1, LIMIT0, BASE0 - 1}, LIMIT0 + 1);
+    write_case("range 0 exclude to include", '{BASE0, LIMIT0, BASE1, LIMIT1}, 32'h35, 32'h31,
+               '{BASE0, LIMIT0 + 1, LIMIT0, BASE0 - 1}, BASE0);
+    write_case("range 0 enabled as exclude", '{BASE0, LIMIT0, BASE1, LIMIT1}, 32'h30, 32'h35,
+               '{BASE0, LIMIT0 + 1, LIMIT0, 32'hFFFF_FFFF}, LIMIT0 + 1);
+    write_case("overlapping ranges swapped", '{32'h1000_0000, 32'h1FFF_FFFF, 32'h1800_0000, 32'h27FF_FFFF}, 32'h3B,
+               32'h37, '{32'h1000_0000, 32'h1800_0000, 32'h2000_0000, 32'h0}, 32'h2000_0000);
+
+    foreach (write_cases[n]) begin
+      entry = write_cases[n];
+      program_ranges(entry.ranges[0], entry.ranges[1], entry.ranges[2], entry.ranges[3]);
+      ahb_write(ADDRESS_FILTER, entry.old_filter);
+      value = history.current();
+      old_value.push_back(value);
+      value.range0_enable = entry.new_filter[0];
+      value.range1_enable = entry.new_filter[1];
+      value.range0_exclude = entry.new_filter[2];
+      value.range1_exclude = entry.new_filter[3];
+      new_value.push_back(value);
+      step();
+      q.push_back(quarter_at_or_after(edge_count + 17) + 8);
+      for (int lane = 0; lane < 8; lane++) begin
+        apart = 0;
+        for (int k = -2; k <= 2; k++) begin
+          address = entry.addresses[(lane + k + 4) % 4];
+          schedule(lane, q[n] + k, 1, 2'd3, 12'(random64()), address, random64());
+          if (k >= -1 && k <= 0)
+            apart |= classify(old_value[n], lane, 1, address) != classify(new_value[n], lane, 1, address);
+        end
+        schedule(lane, q[n] + 6, 0, 2'd3, 12'(random64()), entry.after, random64());
+        if (!apart)
+          fail($sformatf("bench: %s: lane %0d has no access at the write's edge or before it that the settings judge apart",
+                         entry.label, lane));
+      end
+      while (quarter_at_or_after(edge_count + 1) != q[n] - 8)
+        step();
+      ahb_write(ADDRESS_FILTER, entry.new_filter);
+      if (last_write_edge != q[n])
+        fail($sformatf("bench: %s: FILTER written at edge %0d, planned %0d", entry.label, last_write_edge, q[n]));
+      while (edge_count < q[n] + 8)
+        step();
+    end
+
+    drain();
+    foreach (write_cases[n])
+      for (int lane = 0; lane < 8; lane++)
+        for (int k = -2; k <= 2; k++) begin
+          classes = classify(k < 0 ? old_value[n] : new_value[n], lane, 1, write_cases[n].addresses[(lane + k + 4) % 4]);
+          expect_access(lane, q[n] + k, classes, classes == TRACED ? LOOKED_UP : COUNTED,
+                        $sformatf("%s, FILTER 0x%02h to 0x%02h at edge %0d, access %0d cycles %s it",
+                                  write_cases[n].label, write_cases[n].old_filter, write_cases[n].new_filter, q[n],
+                                  k < 0 ? -k : k, k < 0 ? "before" : "after"));
+        end
+    step_summary("FILTER writes between two accesses");
+  endtask
+
+  // Every lane fills its skid behind a full output stage with misses inside range 0, and range 0 turns
+  // from include to exclude. The skid's access keeps its judgement, and of the accesses around the write
+  // the ones that pass are dropped and the others filtered.
+  task automatic filter_write_in_stall();
+    longint    start;
+    longint    q;
+    longint    j;
+    longint    burst [8][$];
+    bit [31:0] around [5];
+    byte       classes [5];
+    int        looked_up [8];
+    string     label;
+    label = "FILTER write with the skid full";
+    around = '{BASE0, LIMIT0 + 1, BASE0 + 8, LIMIT0 + 1, LIMIT0};
+    classes = '{TRACED, FILTERED, FILTERED, TRACED, FILTERED};
+    program_ranges(BASE0, LIMIT0, BASE1, LIMIT1);
+    ahb_write(ADDRESS_FILTER, 32'h31);
+    ready_mode = READY_LOW;
+    step();
+    start = edge_count + 3;
+    for (int lane = 0; lane < 8; lane++) begin
+      schedule_misses(lane, 12'(random64()), start, 110, 3);
+      for (int i = 0; i < 110; i++)
+        burst[lane].push_back(start + 3 * i);
+    end
+    while (edge_count < start + 3 * 110)
+      step();
+    q = quarter_at_or_after(edge_count + 17) + 8;
+    for (int lane = 0; lane < 8; lane++)
+      for (int k = -2; k <= 2; k++)
+        schedule(lane, q + k, 1, 2'd3, 12'(random64()), around[k + 2], random64());
+    while (quarter_at_or_after(edge_count + 1) != q - 8)
+      step();
+    ahb_write(ADDRESS_FILTER, 32'h35);
+    if (last_write_edge != q)
+      fail($sformatf("bench: %s: FILTER written at edge %0d, planned %0d", label, last_write_edge, q));
+
+    // the stall ends, then one more lookup accounts for the counts
+    cycles(20);
+    ready_mode = READY_HIGH;
+    cycles(600);
+    step();
+    for (int lane = 0; lane < 8; lane++)
+      schedule(lane, edge_count + 4, 1, 2'd3, 12'(random64()), LIMIT0 + 1, random64());
+    drain();
+    for (int lane = 0; lane < 8; lane++) begin
+      looked_up[lane] = 0;
+      for (int i = 0; i < burst[lane].size(); i++) begin
+        j = access_at(lane, burst[lane][i]);
+        looked_up[lane] += j >= 0 && logs[lane].entry[j].outcome == LOOKED_UP;
+      end
+      if (looked_up[lane] < 3 + QUEUE_RECORDS + SKID_DEPTH || looked_up[lane] == burst[lane].size())
+        fail($sformatf("%s: lane %0d looked up %0d of the %0d misses of its burst, expected at least %0d and some dropped",
+                       label, lane, looked_up[lane], burst[lane].size(), 3 + QUEUE_RECORDS + SKID_DEPTH));
+      for (int k = -2; k <= 2; k++)
+        expect_access(lane, q + k, classes[k + 2], COUNTED,
+                      $sformatf("%s at edge %0d, access %0d cycles %s it", label, q, k < 0 ? -k : k,
+                                k < 0 ? "before" : "after"));
+    end
+    $display("%s at edge %0d: lanes 0 to 7 looked up %0d %0d %0d %0d %0d %0d %0d %0d of their %0d misses inside range 0, the last of each from its skid",
+             label, q, looked_up[0], looked_up[1], looked_up[2], looked_up[3], looked_up[4], looked_up[5], looked_up[6],
+             looked_up[7], burst[0].size());
+    step_summary(label);
+  endtask
+
+  // random traffic around the range edges while FILTER and the ranges change under it
+  task automatic filter_rewrites();
+    bit [31:0] filters [10] = '{32'h35, 32'h3B, 32'h37, 32'h3F, 32'h3E, 32'h1D, 32'h2F, 32'h39, 32'h3A, 32'h31};
+    program_ranges(BASE0, LIMIT0, BASE0 + 32'h80, BASE0 + 32'h17F);
+    for (int lane = 0; lane < 8; lane++) begin
+      traffic(lane, KIND_BOUNDARY, 40 + 7 * lane);
+      store_percent[lane] = 50;
+      outside_percent[lane] = 20;
+    end
+    ready_mode = READY_RANDOM;
+    ready_percent = 75;
+    foreach (filters[i]) begin
+      ahb_write(ADDRESS_FILTER, filters[i]);
+      cycles(100 + random_below(60));
+      if (i == 5)
+        program_ranges(BASE0 + 32'h100, BASE0 + 32'hFF, BASE0 + 32'h80, BASE0 + 32'h17F);
+    end
+  endtask
+
+  // dbg_rst_n alone clears both exclude bits, so once tracing is enabled again every address passes
+  task automatic exclude_dbg_reset();
+    longint    t;
+    bit [31:0] addresses [6];
+    addresses = '{BASE0, LIMIT0, BASE1, LIMIT1, 32'h0000_5555, 32'h0};
+    program_ranges(BASE0, LIMIT0, BASE1, LIMIT1);
+    ahb_write(ADDRESS_FILTER, 32'h3F);
+    for (int lane = 0; lane < 8; lane++) begin
+      traffic(lane, KIND_BOUNDARY, 30 + random_below(51));
+      outside_percent[lane] = 10;
+    end
+    ready_mode = READY_RANDOM;
+    ready_percent = 60;
+    cycles(300 + random_below(40));
+    dbg_reset_assert();
+    cycles(16);
+    dbg_reset_release();
+    first_cycle_accesses(edge_count + 1, 1);
+    dbg_release_transfers();
+    traffic_all(KIND_MIXED, 0);
+    ready_mode = READY_HIGH;
+    cycles(200);
+    ahb_write(ADDRESS_CONTROL, 32'h0000_FF01);
+    ahb_check(ADDRESS_FILTER);
+    cycles(60);
+    step();
+    t = edge_count + 4;
+    for (int i = 0; i < 6; i++)
+      for (int lane = 0; lane < 8; lane++)
+        schedule(lane, t + 4 * i, i % 2, 2'd3, 12'(random64()), addresses[i], random64());
+    drain();
+    for (int i = 0; i < 6; i++)
+      for (int lane = 0; lane < 8; lane++)
+        expect_access(lane, t + 4 * i, TRACED, LOOKED_UP, "after dbg_rst_n, with FILTER not yet written");
+    step_summary("dbg_rst_n in mid-traffic");
+  endtask
+
+  task automatic range_exclude();
+    step_from = edge_count + 1;
+    watchdog_edges = edge_count + 20000;
+    filter_edge_exact = 1;
+    ready_mode = READY_HIGH;
+    ahb_write(ADDRESS_SYNC_INTERVAL, 0);
+    restart_all_lanes();
+
+    // identification and the writable bits of FILTER
+    ahb_check(ADDRESS_ID);
+    ahb_write(ADDRESS_FILTER, 32'hFFFF_FFFF);
+    ahb_check(ADDRESS_FILTER);
+    ahb_write(ADDRESS_FILTER, 32'hFFFF_FF0C, 0);
+    ahb_check(ADDRESS_FILTER);
+    ahb_write(ADDRESS_FILTER, 32'h30);
+    ahb_check(ADDRESS_FILTER);
+
+    // every pass rule case, then writes between the accesses of each lane, into a full skid and under traffic.
+    // The restarts let the records of one step be decoded after a fault in the step before.
+    range_table();
+    restart_all_lanes();
+    filter_write_between();
+    restart_all_lanes();
+    filter_write_in_stall();
+    check_counters();
+    filter_rewrites();
+    drain();
+    check_counters();
+    $display("FILTER rewrites under random traffic, edges %0d to %0d: checked by the records and counters alone", step_from,
+             edge_count);
+    step_from = edge_count + 1;
+
+    // the debug reset alone, in mid-traffic
+    exclude_dbg_reset();
+    check_counters();
+    ahb_check(ADDRESS_ID);
+    ahb_check(ADDRESS_FILTER);
+    filter_edge_exact = 0;
+  endtask
+
   // run selection
   string test_name = "workload";
 
+  // a run after the first of a comma list goes on from where the one before it left off
+  function automatic void split_runs(string list, ref string parts [$]);
+    int from = 0;
+    for (int i = 0; i <= list.len(); i++)
+      if (i == list.len() || list[i] == ",") begin
+        parts.push_back(list.substr(from, i - 1));
+        from = i + 1;
+      end
+  endfunction
+
   initial begin
     int unsigned seed;
     int unsigned name_hash;
+    string       parts [$];
     seed = 1;
     name_hash = 0;
     for (int i = 0; i < 8; i++) begin
@@ -3535,28 +3981,41 @@
       setup_variables(lane, 24);
     end
     $display("run %s, seed %0d, core_clk period %0.3f ns", test_name, seed, period_ns);
-    case (test_name)
-      "workload": run_workload();
-      "stall": run_stall();
-      "overflow": run_overflow();
-      "filters": run_filters();
-      "enable": run_enable();
-      "disable_skid": run_disable_skid();
-      "sequences": run_sequences();
-      "resets": run_resets();
-      "reset_together": run_reset_together();
-      "div_sync": run_div_sync();
-      "ahb": run_ahb();
-      "counters": run_counters();
-      "issue_rate": run_issue_rate();
-      "issue_rate,byte_ranks": begin
-        run_issue_rate();
-        restart_all_lanes();
-        byte_ranks();
+    split_runs(test_name, parts);
+    foreach (parts[i]) begin
+      if (i > 0 && parts[i] != "byte_ranks" && parts[i] != "range_exclude") begin
+        fail($sformatf("run %s cannot follow another run", parts[i]));
+        break;
       end
-      "byte_ranks": run_byte_ranks();
-      default: fail($sformatf("unknown run %s", test_name));
-    endcase
+      case (parts[i])
+        "workload": run_workload();
+        "stall": run_stall();
+        "overflow": run_overflow();
+        "filters": run_filters();
+        "enable": run_enable();
+        "disable_skid": run_disable_skid();
+        "sequences": run_sequences();
+        "resets": run_resets();
+        "reset_together": run_reset_together();
+        "div_sync": run_div_sync();
+        "ahb": run_ahb();
+        "counters": run_counters();
+        "issue_rate": run_issue_rate();
+        "byte_ranks": begin
+          if (i == 0)
+            bring_up(0);
+          else
+            restart_all_lanes();
+          byte_ranks();
+        end
+        "range_exclude": begin
+          if (i == 0)
+            bring_up(0);
+          range_exclude();
+        end
+        default: fail($sformatf("unknown run %s", parts[i]));
+      endcase
+    end
     for (int lane = 0; lane < 8; lane++)
       $display("lane %0d: %0d accesses, %0d looked up, %0d hits, %0d dropped and %0d filtered in records, %0d restarts",
                lane, logs[lane].entry.size(), main[lane].lookups, main[lane].hit_count, main[lane].recorded_drops,
diff -ruN a/tb/dte_tb_pkg.sv b/tb/dte_tb_pkg.sv
--- a/tb/dte_tb_pkg.sv
+++ b/tb/dte_tb_pkg.sv
@@ -112,6 +112,8 @@
     bit [7:0]  core_enable;
     bit        range0_enable;
     bit        range1_enable;
+    bit        range0_exclude;
+    bit        range1_exclude;
     bit        trace_loads;
     bit        trace_stores;
     bit [31:0] range0_base;
@@ -129,34 +131,45 @@
   endfunction
 
   function automatic byte classify(config_t value, int lane, bit store, bit [31:0] address);
-    bit pass;
+    bit inside0;
+    bit inside1;
+    bit include0;
+    bit include1;
     if (!(value.trace_enable && value.core_enable[lane]))
       return DISABLED;
     if (store ? !value.trace_stores : !value.trace_loads)
       return FILTERED;
-    if (!value.range0_enable && !value.range1_enable)
+    inside0 = address >= value.range0_base && address <= value.range0_limit;
+    inside1 = address >= value.range1_base && address <= value.range1_limit;
+    include0 = value.range0_enable && !value.range0_exclude;
+    include1 = value.range1_enable && !value.range1_exclude;
+    if ((value.range0_enable && value.range0_exclude && inside0) || (value.range1_enable && value.range1_exclude && inside1))
+      return FILTERED;
+    if (!include0 && !include1)
       return TRACED;
-    pass = (value.range0_enable && address >= value.range0_base && address <= value.range0_limit)
-        || (value.range1_enable && address >= value.range1_base && address <= value.range1_limit);
-    return pass ? TRACED : FILTERED;
+    return (include0 && inside0) || (include1 && inside1) ? TRACED : FILTERED;
   endfunction
 
   // each change takes effect at some edge in [first, last], and an access sampled
-  // up to two edges after that may still be judged by the older setting.
+  // up to two edges after that may still be judged by the older setting. An exact
+  // change applies to the accesses sampled from its edge on and to no earlier one.
   class config_history;
     longint  first [$];
     longint  last [$];
+    longint  settled [$];
     config_t value [$];
 
     function new(config_t initial_value);
       first.push_back(-1000);
       last.push_back(-1000);
+      settled.push_back(-1000);
       value.push_back(initial_value);
     endfunction
 
-    function void change(longint first_edge, longint last_edge, config_t next);
+    function void change(longint first_edge, longint last_edge, config_t next, bit exact = 0);
       first.push_back(first_edge);
       last.push_back(last_edge);
+      settled.push_back(exact ? first_edge : last_edge + 3);
       value.push_back(next);
     endfunction
 
@@ -173,7 +186,7 @@
       for (int i = value.size() - 1; i >= 0; i--) begin
         if (at_edge >= first[i])
           result |= classify(value[i], lane, store, address);
-        if (at_edge > last[i] + 2)
+        if (at_edge >= settled[i])
           break;
       end
       return result;
