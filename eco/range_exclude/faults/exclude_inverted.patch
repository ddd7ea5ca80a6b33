deliberate fault: each exclude range takes the addresses outside it instead of those inside
run: range_exclude
expect: not judged or recorded as the pass rule gives, first: range 0 exclude, FILTER 0x35
diff -ruN a/rtl/dte_ingress.sv b/rtl/dte_ingress.sv
--- a/rtl/dte_ingress.sv
+++ b/rtl/dte_ingress.sv
@@ -92,8 +92,8 @@
     assign range1_hit = (p_addr >= range1_base) & (p_addr <= range1_limit);
     assign range0_include = range0_enable & ~range0_exclude;
     assign range1_include = range1_enable & ~range1_exclude;
-    assign range0_excluded = range0_enable & range0_exclude & range0_hit;
-    assign range1_excluded = range1_enable & range1_exclude & range1_hit;
+    assign range0_excluded = range0_enable & range0_exclude & ~range0_hit;
+    assign range1_excluded = range1_enable & range1_exclude & ~range1_hit;
     assign range_included = ~(range0_include | range1_include) | (range0_include & range0_hit) | (range1_include & range1_hit);
     assign range_pass = range_included & ~range0_excluded & ~range1_excluded;
     assign selected = type_pass & range_pass;
