--- a/design.json
+++ b/design.json
@@ -61,7 +61,8 @@
       "+test=apb_reset",
       "+test=ecc",
       "+test=bist",
-      "+test=second_failure"
+      "+test=second_failure",
+      "+test=counters"
     ]
   },
   "spec": "doc/spec.rst",
