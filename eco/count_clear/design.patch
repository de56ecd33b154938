--- design.json
+++ design.json
@@ -92,7 +92,8 @@
    "+test=fullrate_refit",
    "+test=estimator",
    "+test=frames",
-   "+test=generator"
+   "+test=generator",
+   "+test=count_clear"
   ]
  },
  "spec": "doc/specification.rst",
