--- rtl/top/lc_estimator.v
+++ rtl/top/lc_estimator.v
@@ -497,8 +497,8 @@
         end
     end
 
-    // Outcome counts. A pair left in the cycle of a host clear is counted
-    // after the clear.
+    // Outcome counts, which stop at all ones. A pair left in the cycle of a
+    // host clear is counted after the clear.
     assign leave_in = (state == LEAVE) && (outcome == IN_TOLERANCE);
     assign leave_out = (state == LEAVE) && (outcome == OUT_OF_TOLERANCE);
     assign leave_unobserved = (state == LEAVE) && !leave_in && !leave_out;
@@ -513,9 +513,9 @@
             count_out <= {9'd0, leave_out && rst_n};
             count_unobserved <= {9'd0, leave_unobserved && rst_n};
         end else begin
-            count_in <= count_in + {9'd0, leave_in};
-            count_out <= count_out + {9'd0, leave_out};
-            count_unobserved <= count_unobserved + {9'd0, leave_unobserved};
+            count_in <= count_in + {9'd0, leave_in && !(&count_in)};
+            count_out <= count_out + {9'd0, leave_out && !(&count_out)};
+            count_unobserved <= count_unobserved + {9'd0, leave_unobserved && !(&count_unobserved)};
         end
     end
 
--- rtl/top/lc_refit.v
+++ rtl/top/lc_refit.v
@@ -210,7 +210,8 @@
         end
     end
 
-    // A reject in the cycle of a host clear is counted after the clear.
+    // The reject count stops at all ones. A reject in the cycle of a host
+    // clear is counted after the clear.
     assign reject_event = (state == FINISH) && rejected;
 
     // The load condition stays a named net, so that a metal-only change can
@@ -220,7 +221,7 @@
     always @(posedge clk_core) begin
         if (rejects_load) begin
             reject_count <= {15'd0, reject_event && rst_n};
-        end else if (reject_event) begin
+        end else if (reject_event && !(&reject_count)) begin
             reject_count <= reject_count + 16'd1;
         end
     end
--- rtl/top/lc_reg_file.v
+++ rtl/top/lc_reg_file.v
@@ -40,7 +40,7 @@
     input  wire [255:0] loaded
 );
 
-    localparam [31:0] IDENTIFIER = 32'h4C430002;
+    localparam [31:0] IDENTIFIER = 32'h4C430003;
 
     // The identifier's low half comes from tie cells, so that a metal-only
     // change can set a new revision.
