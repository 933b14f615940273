--- a/design.json
+++ b/design.json
@@ -90,7 +90,8 @@
    "+test=scan_clock",
    "+test=clock_switch",
    "+test=state_slots",
-   "+test=wide"
+   "+test=wide",
+   "+test=clipped"
   ]
  },
  "spec": "doc/interface.rst",
