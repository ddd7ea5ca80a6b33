diff -ruN a/rtl/cobh_dte.sv b/rtl/cobh_dte.sv
--- a/rtl/cobh_dte.sv
+++ b/rtl/cobh_dte.sv
@@ -137,6 +137,8 @@
     logic [31:0] range0_base;
     logic [31:0] range0_limit;
     logic        range1_enable;
+    logic        range0_exclude;
+    logic        range1_exclude;
     logic [31:0] range1_base;
     logic [31:0] range1_limit;
     logic [15:0] sync_interval;
@@ -168,6 +170,8 @@
         .range0_base    (range0_base),
         .range0_limit   (range0_limit),
         .range1_enable  (range1_enable),
+        .range0_exclude (range0_exclude),
+        .range1_exclude (range1_exclude),
         .range1_base    (range1_base),
         .range1_limit   (range1_limit),
         .sync_interval  (sync_interval),
@@ -221,6 +225,8 @@
         .range0_base     (range0_base),
         .range0_limit    (range0_limit),
         .range1_enable   (range1_enable),
+        .range0_exclude  (range0_exclude),
+        .range1_exclude  (range1_exclude),
         .range1_base     (range1_base),
         .range1_limit    (range1_limit),
         .half_edge_last  (half_edge_last),
diff -ruN a/rtl/dte_debug.sv b/rtl/dte_debug.sv
--- a/rtl/dte_debug.sv
+++ b/rtl/dte_debug.sv
@@ -26,6 +26,8 @@
     output logic [31:0]  range0_base,
     output logic [31:0]  range0_limit,
     output logic         range1_enable,
+    output logic         range0_exclude,
+    output logic         range1_exclude,
     output logic [31:0]  range1_base,
     output logic [31:0]  range1_limit,
     output logic [15:0]  sync_interval,
@@ -46,7 +48,7 @@
     localparam logic [9:0] INDEX_TIMESTAMP_LOW  = 10'h00A;
     localparam logic [9:0] INDEX_TIMESTAMP_HIGH = 10'h00B;
 
-    localparam logic [31:0] ID_VALUE = 32'hC0B10001;
+    localparam logic [31:0] ID_VALUE = 32'hC0B10002;
 
     // address phase decode
     logic [9:0] address_index;
@@ -176,7 +178,7 @@
     logic [31:0] sync_interval_value;
 
     assign control_value = {16'd0, core_enable, 7'd0, trace_enable};
-    assign filter_value = {26'd0, trace_stores, trace_loads, 2'd0, range1_enable, range0_enable};
+    assign filter_value = {26'd0, trace_stores, trace_loads, range1_exclude, range0_exclude, range1_enable, range0_enable};
     assign sync_interval_value = {16'd0, sync_interval};
 
     always_ff @(posedge clk) begin
@@ -185,6 +187,8 @@
             core_enable <= 8'd0;
             range0_enable <= 1'b0;
             range1_enable <= 1'b0;
+            range0_exclude <= 1'b0;
+            range1_exclude <= 1'b0;
             trace_loads <= 1'b1;
             trace_stores <= 1'b1;
             range0_base <= 32'd0;
@@ -201,6 +205,8 @@
             if (write_filter & write_strobe[0]) begin
                 range0_enable <= hwdata[0];
                 range1_enable <= hwdata[1];
+                range0_exclude <= hwdata[2];
+                range1_exclude <= hwdata[3];
                 trace_loads <= hwdata[4];
                 trace_stores <= hwdata[5];
             end
diff -ruN a/rtl/dte_ingress.sv b/rtl/dte_ingress.sv
--- a/rtl/dte_ingress.sv
+++ b/rtl/dte_ingress.sv
@@ -22,6 +22,8 @@
     input  logic [31:0] range0_base,
     input  logic [31:0] range0_limit,
     input  logic        range1_enable,
+    input  logic        range0_exclude,
+    input  logic        range1_exclude,
     input  logic [31:0] range1_base,
     input  logic [31:0] range1_limit,
     input  logic        half_edge_last,
@@ -74,15 +76,26 @@
 
     // filters
     logic type_pass;
-    logic range0_pass;
-    logic range1_pass;
+    logic range0_hit;
+    logic range1_hit;
+    logic range0_include;
+    logic range1_include;
+    logic range0_excluded;
+    logic range1_excluded;
+    logic range_included;
     logic range_pass;
     logic selected;
 
     assign type_pass = p_type ? trace_stores : trace_loads;
-    assign range0_pass = range0_enable & (p_addr >= range0_base) & (p_addr <= range0_limit);
-    assign range1_pass = range1_enable & (p_addr >= range1_base) & (p_addr <= range1_limit);
-    assign range_pass = ~(range0_enable | range1_enable) | range0_pass | range1_pass;
+    // an enabled range includes while its exclude bit is clear and excludes while it is set
+    assign range0_hit = (p_addr >= range0_base) & (p_addr <= range0_limit);
+    assign range1_hit = (p_addr >= range1_base) & (p_addr <= range1_limit);
+    assign range0_include = range0_enable & ~range0_exclude;
+    assign range1_include = range1_enable & ~range1_exclude;
+    assign range0_excluded = range0_enable & range0_exclude & range0_hit;
+    assign range1_excluded = range1_enable & range1_exclude & range1_hit;
+    assign range_included = ~(range0_include | range1_include) | (range0_include & range0_hit) | (range1_include & range1_hit);
+    assign range_pass = range_included & ~range0_excluded & ~range1_excluded;
     assign selected = type_pass & range_pass;
 
     // value masked to size
diff -ruN a/rtl/dte_lane.sv b/rtl/dte_lane.sv
--- a/rtl/dte_lane.sv
+++ b/rtl/dte_lane.sv
@@ -22,6 +22,8 @@
     input  logic [31:0]  range0_base,
     input  logic [31:0]  range0_limit,
     input  logic         range1_enable,
+    input  logic         range0_exclude,
+    input  logic         range1_exclude,
     input  logic [31:0]  range1_base,
     input  logic [31:0]  range1_limit,
 
@@ -80,6 +82,8 @@
         .range0_base     (range0_base),
         .range0_limit    (range0_limit),
         .range1_enable   (range1_enable),
+        .range0_exclude  (range0_exclude),
+        .range1_exclude  (range1_exclude),
         .range1_base     (range1_base),
         .range1_limit    (range1_limit),
         .half_edge_last  (half_edge_last),
