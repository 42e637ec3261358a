--- a/design.json
+++ b/design.json
@@ -92,7 +92,8 @@
       "+test=phases +phase=0",
       "+test=phases +phase=360",
       "+test=phases +phase=720",
-      "+test=saturation"
+      "+test=saturation",
+      "+test=status"
     ]
   },
   "spec": "doc/architecture.rst",
