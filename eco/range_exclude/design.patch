--- a/design.json
+++ b/design.json
@@ -69,7 +69,7 @@
       "+test=resets",
       "+test=reset_together",
       "+test=div_sync",
-      "+test=ahb"
+      "+test=ahb,range_exclude"
     ],
     "timescale": "1ns/1ps"
   },
