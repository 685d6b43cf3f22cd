--- a/design.json
+++ b/design.json
@@ -86,7 +86,7 @@
     "seconds": 20,
     "timescale": "1ns/1ps",
     "plusargs": ["+test=workload", "+test=rates", "+test=stop_restart", "+test=reset_core",
-                 "+test=reset_sample", "+test=reset_out", "+test=reset_reg", "+test=config_midframe",
+                 "+test=reset_sample", "+test=flywheel", "+test=reset_reg", "+test=config_midframe",
                  "+test=backpressure", "+test=registers", "+test=sample_loss", "+test=weak_signal"]
   },
   "spec": "doc/specification.rst",
