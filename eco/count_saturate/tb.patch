--- tb/lc_top_tb.sv
+++ tb/lc_top_tb.sv
@@ -24,7 +24,7 @@
   localparam logic [11:0] A_FACTOR = 12'h030;
   localparam logic [11:0] A_LOADED = 12'h040;
   localparam logic [11:0] A_REQUEST = 12'h050;
-  localparam logic [31:0] ID_VALUE = 32'h4C43_0002;
+  localparam logic [31:0] ID_VALUE = 32'h4C43_0003;
 
   // Traffic kinds
   localparam int SEQ_OFF = 0;
@@ -1482,6 +1482,7 @@
 
     `include "lc_top_tests.svh"
     `include "lc_top_count_clear.svh"
+    `include "lc_top_count_saturate.svh"
 
   endclass
 
--- tb/lc_top_count_clear.svh
+++ tb/lc_top_count_clear.svh
@@ -207,10 +207,10 @@
       logic [31:0] estimate_last;
       int deadline;
 
-      // Identifier of release 1.3
+      // Identifier, revision 3
       reg_read(A_ID, id);
-      if (id !== ID_VALUE || id[31:16] !== 16'h4C43 || id[15:0] !== 16'h0002)
-        fail($sformatf("ID reads 0x%08h, release 1.3 has 0x4C430002", id));
+      if (id !== ID_VALUE || id[31:16] !== 16'h4C43 || id[15:0] !== 16'h0003)
+        fail($sformatf("ID reads 0x%08h, expected 0x4C430003", id));
 
       // Estimator counts of all three kinds. Pair 5 gets complete frames and
       // pair 135 none. A wide tolerance finds pair 5 in tolerance, a zero
@@ -287,4 +287,7 @@
       count_collision(KIND_IN);
       count_collision(KIND_OUT);
       traffic_off(0);
+
+      // Outcome counts at all ones
+      check_count_saturation();
     endtask
--- /dev/null
+++ tb/lc_top_count_saturate.svh
@@ -0,0 +1,299 @@
+// Outcome counts that stop at all ones, included in the bench class
+
+    localparam int COUNT_ONES = 1023;
+    localparam int UNLOADED_TAG = 63;
+
+    // The access waits this many core cycles behind the aligned restart of the
+    // register clock, which puts the event offset that meets it inside
+    // 0 to OFFSET_RANGE for every outcome.
+    localparam int ACCESS_HOLD = 40;
+    localparam int OFFSET_RANGE = 64;
+
+    // Thirteen profiles of each slice are loaded. Each slice sends their
+    // frames in a 53-cycle pattern in which each tag's frame starts 49 cycles
+    // after the previous tag's, exactly the time that the estimator takes from
+    // a frame start to watching the next pair. The scan from a slice's last
+    // pair to the next slice's first then meets that frame 101 cycles on.
+    int saturation_tags = 13;
+    int pattern_period = 53;
+    int meeting_offset = -1;
+
+    function int outcome_code(int kind);
+      case (kind)
+        KIND_IN: return 1;
+        KIND_OUT: return 2;
+        default: return 3;
+      endcase
+    endfunction
+
+    function logic [31:0] count_field(int kind, int value);
+      case (kind)
+        KIND_IN: return 32'(value) & 32'h3FF;
+        KIND_OUT: return (32'(value) & 32'h3FF) << 10;
+        default: return (32'(value) & 32'h3FF) << 20;
+      endcase
+    endfunction
+
+    function logic [31:0] with_count(logic [31:0] counts, int kind, int value);
+      return (counts & ~count_field(kind, COUNT_ONES)) | count_field(kind, value);
+    endfunction
+
+    // Every loaded pair has T00 = 1 and all other values 0. No profile is
+    // valid, so every estimate is 0, and a tolerance of 1 passes where 0 fails.
+    task load_saturation_pairs();
+      for (int s = 0; s < slice_count; s++)
+        traffic_off(s);
+      core_reset(12);
+      wait_core(8);
+      reg_write(A_CTRL, 32'h0);
+      reg_write(A_EST_FRAMES, 32'd0);
+      reg_write(A_TGT_STAGE, 32'd1);
+      for (int s = 0; s < slice_count; s++)
+        for (int tag = 0; tag < saturation_tags; tag++)
+          reg_write(A_TGT_COMMIT, 64 * s + tag);
+      reg_expect(A_EST_COUNTS, 32'h0);
+    endtask
+
+    task outcome_settings(input int kind);
+      reg_write(A_EST_TOL, kind == KIND_IN ? 32'd1 : 32'd0);
+      reg_write(A_EST_DWELL_FRAMES, kind == KIND_UNOBSERVED ? 32'd1 : 32'd0);
+      reg_write(A_EST_DWELL_KCYCLES, 32'd0);
+    endtask
+
+    // Complete frames of the loaded tags, or an antenna-0 sample of an
+    // unloaded tag in every cycle, on every slice
+    function void outcome_traffic(int kind);
+      int tag_at [64];
+      int ant_at [64];
+      int start;
+      for (int position = 0; position < pattern_period; position++) begin
+        tag_at[position] = 0;
+        ant_at[position] = -1;
+      end
+      for (int tag = 0; tag < saturation_tags; tag++) begin
+        start = (pattern_period - 4 * tag) % pattern_period;
+        for (int ant = 0; ant < 4; ant++) begin
+          tag_at[start + ant] = tag;
+          ant_at[start + ant] = ant;
+        end
+      end
+      for (int s = 0; s < slice_count; s++) begin
+        pattern_clear(s);
+        if (kind == KIND_UNOBSERVED)
+          pattern_add(s, 0, UNLOADED_TAG, 1'b0);
+        else
+          for (int position = 0; position < pattern_period; position++)
+            pattern_add(s, ant_at[position], tag_at[position], 1'b0);
+        pattern_start(s);
+      end
+    endfunction
+
+    // Outcomes of one kind until its count reads all ones, then a few more
+    task saturate_count(input int kind, inout logic [31:0] expected);
+      logic [31:0] counts;
+      logic [31:0] previous;
+      logic [31:0] last_before;
+      logic [31:0] last_after;
+      int deadline;
+      string name;
+      name = trial_name(kind);
+      outcome_settings(kind);
+      outcome_traffic(kind);
+      reg_write(A_CTRL, 32'h1);
+      previous = expected;
+      deadline = core_cycle + 80000;
+      forever begin
+        reg_read(A_EST_COUNTS, counts);
+        if (trial_count(kind, counts) == COUNT_ONES || trial_count(kind, counts) < trial_count(kind, previous)
+            || core_cycle > deadline)
+          break;
+        previous = counts;
+      end
+      expected = with_count(expected, kind, COUNT_ONES);
+      if (counts != expected) begin
+        fail($sformatf("%s: EST_COUNTS went from 0x%08h to 0x%08h, expected to stop at 0x%08h",
+                       name, previous, counts, expected));
+        reg_write(A_CTRL, 32'h0);
+        return;
+      end
+      $display("count_clear: %s at 1023 from core cycle %0d", name, core_cycle);
+
+      // Held at all ones
+      reg_read(A_EST_LAST, last_before);
+      wait_core(kind == KIND_UNOBSERVED ? 150 : 300);
+      reg_read(A_EST_COUNTS, counts);
+      reg_read(A_EST_LAST, last_after);
+      reg_write(A_CTRL, 32'h0);
+      for (int s = 0; s < slice_count; s++)
+        traffic_off(s);
+      if (counts != expected)
+        fail($sformatf("%s: EST_COUNTS reads 0x%08h after further pairs were left, expected 0x%08h",
+                       name, counts, expected));
+      if (last_after[7:0] == last_before[7:0] || int'(last_after[9:8]) != outcome_code(kind))
+        fail($sformatf("%s: EST_LAST went from 0x%08h to 0x%08h, so no further pair was left with this outcome",
+                       name, last_before, last_after));
+      settle();
+    endtask
+
+    // With no link traffic the estimator waits on its next pair, so each count
+    // event comes from samples that we inject.
+    task park_estimator(input int kind);
+      for (int s = 0; s < slice_count; s++)
+        traffic_off(s);
+      outcome_settings(kind);
+      reg_write(A_CTRL, 32'h1);
+      wait_core(100);
+    endtask
+
+    task watched_pair(output int pair);
+      logic [31:0] status;
+      reg_read(A_STATUS, status);
+      pair = int'(status[11:4]);
+      if (status[1] !== 1'b1)
+        fail($sformatf("STATUS reads 0x%08h, so the estimator watches no pair", status));
+    endtask
+
+    // A frame of the pair's own tag, or two antenna-0 samples of an unloaded
+    // tag against a dwell limit of one frame, on the pair's slice. Either way
+    // the pair is left a fixed number of cycles after the first sample.
+    task inject_event(input int kind, input int pair, input int delay);
+      int slice;
+      int length;
+      slice = pair / 64;
+      pattern_clear(slice);
+      if (kind == KIND_UNOBSERVED) begin
+        pattern_add(slice, 0, UNLOADED_TAG, 1'b0);
+        pattern_add(slice, 0, UNLOADED_TAG, 1'b0);
+      end
+      else
+        for (int ant = 0; ant < 4; ant++)
+          pattern_add(slice, ant, pair % 64, 1'b0);
+      length = pattern_length[slice];
+      repeat (delay)
+        @(posedge clk_core);
+      pattern_start(slice);
+      repeat (length)
+        @(posedge clk_core);
+      traffic_off(slice);
+    endtask
+
+    // One count event, injected the given number of core cycles after an
+    // aligned restart of the register clock, against one access that waits
+    // ACCESS_HOLD cycles more. A larger offset puts the event later.
+    task offset_trial(input int kind, input int offset, input bit write, output int pair,
+                      output logic [31:0] value);
+      logic err;
+      watched_pair(pair);
+      hold_register_clock(0);
+      fork
+        inject_event(kind, pair, offset);
+      join_none
+      hold_register_clock(ACCESS_HOLD);
+      reg_access(write, write ? A_EST_COUNTS : A_EST_LAST, write ? random32() : 32'h0, value, err);
+      if (err !== 1'b0)
+        fail("an access in an offset trial answered with reg_err");
+      wait_core(OFFSET_RANGE);
+    endtask
+
+    // A read of EST_LAST against the event, after which the counts must not
+    // have moved
+    task read_trial(input int kind, input int offset, input logic [31:0] expected, output bit seen);
+      int pair;
+      logic [31:0] value;
+      logic [31:0] last;
+      offset_trial(kind, offset, 1'b0, pair, value);
+      seen = value[7:0] == pair[7:0] && int'(value[9:8]) == outcome_code(kind);
+      reg_read(A_EST_LAST, last);
+      if (last[7:0] != pair[7:0] || int'(last[9:8]) != outcome_code(kind))
+        fail($sformatf("%s: EST_LAST reads 0x%08h after samples injected for pair %0d", trial_name(kind), last, pair));
+      reg_expect(A_EST_COUNTS, expected);
+    endtask
+
+    // The count cannot show an event at all ones, but EST_LAST takes the pair
+    // at the same edge. The smallest offset at which a read no longer sees it
+    // is where a write meets it, because a read takes the values from before
+    // the edge at which a write clears. In and out of tolerance take the same
+    // cycles, so the second of them only confirms the first one's offset.
+    task find_meeting_offset(input int kind, input logic [31:0] expected, output int meet);
+      int low;
+      int high;
+      int middle;
+      bit seen;
+      meet = -1;
+      low = 0;
+      high = OFFSET_RANGE;
+      if (kind != KIND_UNOBSERVED && meeting_offset >= 0) begin
+        low = meeting_offset - 1;
+        high = meeting_offset;
+      end
+      read_trial(kind, low, expected, seen);
+      if (!seen) begin
+        fail($sformatf("%s: a read at offset %0d misses the injected event", trial_name(kind), low));
+        return;
+      end
+      read_trial(kind, high, expected, seen);
+      if (seen) begin
+        fail($sformatf("%s: a read at offset %0d still sees the injected event", trial_name(kind), high));
+        return;
+      end
+      while (high - low > 1) begin
+        middle = (low + high) / 2;
+        read_trial(kind, middle, expected, seen);
+        if (seen)
+          low = middle;
+        else
+          high = middle;
+      end
+      meet = high;
+      if (kind != KIND_UNOBSERVED)
+        meeting_offset = meet;
+    endtask
+
+    // A clear that meets an event of the given kind while the counts read
+    // all ones. That count reads 1 after it, and the others 0.
+    task clear_at_event(input int kind, inout logic [31:0] expected);
+      int meet;
+      int pair;
+      logic [31:0] value;
+      logic [31:0] counts;
+      string name;
+      name = trial_name(kind);
+      park_estimator(kind);
+      reg_expect(A_EST_COUNTS, expected);
+      find_meeting_offset(kind, expected, meet);
+      if (meet < 0)
+        return;
+      offset_trial(kind, meet, 1'b1, pair, value);
+      reg_read(A_EST_COUNTS, counts);
+      reg_write(A_CTRL, 32'h0);
+      $display("count_clear: %s, a write at offset %0d meets the event and takes EST_COUNTS from 0x%08h to 0x%08h",
+               name, meet, expected, counts);
+      expected = count_field(kind, 1);
+      if (counts != expected)
+        fail($sformatf("%s: a clear at all ones that met the event left EST_COUNTS at 0x%08h, expected 0x%08h",
+                       name, counts, expected));
+      reg_expect(A_EST_LAST, {22'd0, 2'(outcome_code(kind)), 8'(pair)});
+    endtask
+
+    // Each count reaches all ones twice, once for a clear that meets its own
+    // event and once for a clear that meets another kind's.
+    task check_count_saturation();
+      logic [31:0] expected;
+      load_saturation_pairs();
+      expected = 32'h0;
+
+      // All three at all ones, cleared at a pair left as not observed
+      saturate_count(KIND_IN, expected);
+      saturate_count(KIND_OUT, expected);
+      saturate_count(KIND_UNOBSERVED, expected);
+      clear_at_event(KIND_UNOBSERVED, expected);
+
+      // In tolerance and not observed at all ones, cleared at a pair in tolerance
+      saturate_count(KIND_IN, expected);
+      saturate_count(KIND_UNOBSERVED, expected);
+      clear_at_event(KIND_IN, expected);
+
+      // Out of tolerance at all ones, cleared at a pair out of tolerance
+      saturate_count(KIND_OUT, expected);
+      clear_at_event(KIND_OUT, expected);
+    endtask
