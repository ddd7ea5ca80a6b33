deliberate fault: the lanes see the exclude bits one core_clk cycle after the other FILTER fields
run: range_exclude
expect: not judged or recorded as the pass rule gives, first: range 0 include to exclude, FILTER 0x31 to 0x35
diff -ruN a/rtl/dte_ingress.sv b/rtl/dte_ingress.sv
--- a/rtl/dte_ingress.sv
+++ b/rtl/dte_ingress.sv
@@ -90,10 +90,16 @@
     // an enabled range includes while its exclude bit is clear and excludes while it is set
     assign range0_hit = (p_addr >= range0_base) & (p_addr <= range0_limit);
     assign range1_hit = (p_addr >= range1_base) & (p_addr <= range1_limit);
-    assign range0_include = range0_enable & ~range0_exclude;
-    assign range1_include = range1_enable & ~range1_exclude;
-    assign range0_excluded = range0_enable & range0_exclude & range0_hit;
-    assign range1_excluded = range1_enable & range1_exclude & range1_hit;
+    logic range0_exclude_late;
+    logic range1_exclude_late;
+    always_ff @(posedge clk) begin
+        range0_exclude_late <= range0_exclude;
+        range1_exclude_late <= range1_exclude;
+    end
+    assign range0_include = range0_enable & ~range0_exclude_late;
+    assign range1_include = range1_enable & ~range1_exclude_late;
+    assign range0_excluded = range0_enable & range0_exclude_late & range0_hit;
+    assign range1_excluded = range1_enable & range1_exclude_late & range1_hit;
     assign range_included = ~(range0_include | range1_include) | (range0_include & range0_hit) | (range1_include & range1_hit);
     assign range_pass = range_included & ~range0_excluded & ~range1_excluded;
     assign selected = type_pass & range_pass;
