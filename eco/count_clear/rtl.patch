--- rtl/top/lc_estimator.v
+++ rtl/top/lc_estimator.v
@@ -8,6 +8,7 @@
     input  wire         clk_core,
     input  wire         rst_n,
     input  wire         enable,
+    input  wire         clear_counts,
     input  wire [3:0]   frames_exponent,
     input  wire [15:0]  tolerance,
     input  wire [15:0]  dwell_frames,
@@ -153,6 +154,9 @@
     reg  [9:0]   count_in;
     reg  [9:0]   count_out;
     reg  [9:0]   count_unobserved;
+    wire         leave_in;
+    wire         leave_out;
+    wire         leave_unobserved;
 
     assign abort = !enable && ((state == READ) || (state == WATCH) || (state == COMPARE));
 
@@ -483,23 +487,37 @@
             request_set <= 1'b0;
             last_pair <= 8'd0;
             last_outcome <= 2'd0;
-            count_in <= 10'd0;
-            count_out <= 10'd0;
-            count_unobserved <= 10'd0;
         end else begin
             request_set <= (state == LEAVE) && (outcome == OUT_OF_TOLERANCE);
             if (state == LEAVE) begin
                 last_pair <= pair;
                 last_outcome <= outcome;
-                case (outcome)
-                    IN_TOLERANCE: count_in <= count_in + 10'd1;
-                    OUT_OF_TOLERANCE: count_out <= count_out + 10'd1;
-                    default: count_unobserved <= count_unobserved + 10'd1;
-                endcase
             end
         end
     end
 
+    // Outcome counts. A pair left in the cycle of a host clear is counted
+    // after the clear.
+    assign leave_in = (state == LEAVE) && (outcome == IN_TOLERANCE);
+    assign leave_out = (state == LEAVE) && (outcome == OUT_OF_TOLERANCE);
+    assign leave_unobserved = (state == LEAVE) && !leave_in && !leave_out;
+
+    always @(posedge clk_core) begin
+        if (!rst_n) begin
+            count_in <= 10'd0;
+            count_out <= 10'd0;
+            count_unobserved <= 10'd0;
+        end else if (clear_counts) begin
+            count_in <= {9'd0, leave_in};
+            count_out <= {9'd0, leave_out};
+            count_unobserved <= {9'd0, leave_unobserved};
+        end else begin
+            count_in <= count_in + {9'd0, leave_in};
+            count_out <= count_out + {9'd0, leave_out};
+            count_unobserved <= count_unobserved + {9'd0, leave_unobserved};
+        end
+    end
+
     assign last_word = {22'd0, last_outcome, last_pair};
     assign counts_word = {2'd0, count_unobserved, count_out, count_in};
 
--- rtl/top/lc_refit.v
+++ rtl/top/lc_refit.v
@@ -8,6 +8,7 @@
     input  wire         clk_core,
     input  wire         rst_n,
     input  wire         enable,
+    input  wire         clear_rejects,
     input  wire         host_set,
     input  wire [7:0]   host_pair,
     input  wire         estimator_set,
@@ -58,6 +59,7 @@
     reg  [15:0]  finished_count;
     reg  [15:0]  reject_count;
     reg  [7:0]   last_reject_pair;
+    wire         reject_event;
 
     always @(posedge clk_core) begin
         slice_busy <= fw_busy;
@@ -193,7 +195,6 @@
             last_pair <= 8'd0;
             last_rejected <= 1'b0;
             finished_count <= 16'd0;
-            reject_count <= 16'd0;
             last_reject_pair <= 8'd0;
             factor <= 384'd0;
         end else if (state == FINISH) begin
@@ -201,7 +202,6 @@
             last_rejected <= rejected;
             finished_count <= finished_count + 16'd1;
             if (rejected) begin
-                reject_count <= reject_count + 16'd1;
                 last_reject_pair <= pair;
             end else begin
                 factor <= solve_factor;
@@ -209,6 +209,19 @@
         end
     end
 
+    // A reject in the cycle of a host clear is counted after the clear.
+    assign reject_event = (state == FINISH) && rejected;
+
+    always @(posedge clk_core) begin
+        if (!rst_n) begin
+            reject_count <= 16'd0;
+        end else if (clear_rejects) begin
+            reject_count <= {15'd0, reject_event};
+        end else if (reject_event) begin
+            reject_count <= reject_count + 16'd1;
+        end
+    end
+
     assign last_word = {finished_count, 7'd0, last_rejected, last_pair};
     assign rejects_word = {8'd0, last_reject_pair, reject_count};
 
--- rtl/top/lc_reg_file.v
+++ rtl/top/lc_reg_file.v
@@ -25,6 +25,8 @@
     output reg          stage_write,
     output reg  [2:0]   stage_index,
     output reg  [31:0]  stage_data,
+    output wire         clear_refit_rejects,
+    output wire         clear_estimator_counts,
     input  wire [255:0] stage,
     input  wire         refit_busy,
     input  wire [31:0]  refit_last,
@@ -38,7 +40,7 @@
     input  wire [255:0] loaded
 );
 
-    localparam [31:0] IDENTIFIER = 32'h4C430001;
+    localparam [31:0] IDENTIFIER = 32'h4C430002;
 
     reg  [1:0]  control;
     wire        low_page;
@@ -75,6 +77,10 @@
     assign write_enable = access && access_write && low_page;
     assign write_control = write_enable && (group == 3'd0);
 
+    // Writes to the two count registers clear them in the cycle of the access
+    assign clear_refit_rejects = write_enable && (group == 3'd2) && (offset == 4'h1);
+    assign clear_estimator_counts = write_enable && (group == 3'd2) && (offset == 4'h3);
+
     // configuration
     always @(posedge clk_core) begin
         if (!rst_n) begin
--- rtl/top/lc_top.v
+++ rtl/top/lc_top.v
@@ -119,12 +119,14 @@
     wire [7:0]   estimator_watched_pair;
     wire [31:0]  estimator_last;
     wire [31:0]  estimator_counts;
+    wire         clear_estimator_counts;
     wire [255:0] loaded;
 
     // refit engine
     wire         refit_busy;
     wire [31:0]  refit_last;
     wire [31:0]  refit_rejects;
+    wire         clear_refit_rejects;
     wire [383:0] factor;
     wire [255:0] request_map;
 
@@ -242,6 +244,8 @@
         .stage_write        (stage_write),
         .stage_index        (stage_index),
         .stage_data         (stage_data),
+        .clear_refit_rejects    (clear_refit_rejects),
+        .clear_estimator_counts (clear_estimator_counts),
         .stage              (stage),
         .refit_busy         (refit_busy),
         .refit_last         (refit_last),
@@ -284,6 +288,7 @@
         .clk_core        (clk_core),
         .rst_n           (core_rst_n),
         .enable          (estimator_enable),
+        .clear_counts    (clear_estimator_counts),
         .frames_exponent (frames_exponent),
         .tolerance       (tolerance),
         .dwell_frames    (dwell_frames),
@@ -312,6 +317,7 @@
         .clk_core       (clk_core),
         .rst_n          (core_rst_n),
         .enable         (refit_enable),
+        .clear_rejects  (clear_refit_rejects),
         .host_set       (host_set),
         .host_pair      (command_pair),
         .estimator_set  (estimator_set),
