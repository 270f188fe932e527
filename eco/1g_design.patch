diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -35,13 +35,13 @@
   "clocks": [
     {
       "port": "clk",
-      "period_ns": 1.25,
-      "target_ns": 1.25
+      "period_ns": 1.0,
+      "target_ns": 1.0
     },
     {
       "port": "axi_clk",
-      "period_ns": 2.5,
-      "target_ns": 2.5
+      "period_ns": 2.0,
+      "target_ns": 2.0
     }
   ],
   "reset": {
@@ -90,9 +90,9 @@
   ],
   "platform": "asap7",
   "flow": {
-    "config": "flow/settings.tcl",
+    "config": "flow/settings_1g.tcl",
     "sdc": [
-      "constraints/mmu_func.sdc"
+      "constraints/mmu_1g_func.sdc"
     ]
   },
   "goal": {
