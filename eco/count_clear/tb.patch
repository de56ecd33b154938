--- tb/lc_top_tb.sv
+++ tb/lc_top_tb.sv
@@ -24,7 +24,7 @@
   localparam logic [11:0] A_FACTOR = 12'h030;
   localparam logic [11:0] A_LOADED = 12'h040;
   localparam logic [11:0] A_REQUEST = 12'h050;
-  localparam logic [31:0] ID_VALUE = 32'h4C43_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4C43_0002;
 
   // Traffic kinds
   localparam int SEQ_OFF = 0;
@@ -305,6 +305,8 @@
   logic held_err = 1'b0;
   logic [31:0] held_rdata = '0;
   int register_accesses = 0;
+  int reg_hold_cycles = -1;
+  event reg_clock_resumed;
 
   // Targets, refits and the factor model
   int target_copy [256][16];
@@ -1472,12 +1474,14 @@
         "estimator": test_estimator();
         "frames": test_frames();
         "generator": test_generator();
+        "count_clear": test_count_clear();
         default: fail($sformatf("no test named %s", test_name));
       endcase
       finish_run();
     endtask
 
     `include "lc_top_tests.svh"
+    `include "lc_top_count_clear.svh"
 
   endclass
 
@@ -1509,6 +1513,8 @@
     end
   end
 
+  // A run may hold the register clock low for whole core cycles. It restarts
+  // 0.3 ns after a core edge, so every hold leaves the same phase behind.
   initial begin
     #2.7131;
     forever begin
@@ -1516,6 +1522,14 @@
       #5.0;
       clk_reg = 1'b0;
       #5.0;
+      if (reg_hold_cycles >= 0) begin
+        @(posedge clk_core);
+        repeat (reg_hold_cycles)
+          @(posedge clk_core);
+        #0.3;
+        reg_hold_cycles = -1;
+        -> reg_clock_resumed;
+      end
     end
   end
 
--- tb/lc_top_tests.svh
+++ tb/lc_top_tests.svh
@@ -187,13 +187,13 @@
       end
       reg_write(A_EST_FRAMES, 32'h9);
 
-      // Read-only registers ignore writes without an error
+      // Read-only registers ignore writes without an error, except the two counts
       read_only = '{A_ID, A_STATUS, A_REFIT_LAST, A_REFIT_REJECTS, A_EST_LAST, A_EST_COUNTS,
                     A_FACTOR, A_FACTOR + 12'd11, A_LOADED, A_LOADED + 12'd7, A_REQUEST, A_REQUEST + 12'd7};
       foreach (read_only[k]) begin
         reg_read(read_only[k], saved[k]);
         reg_write(read_only[k], 32'hFFFF_FFFF);
-        reg_expect(read_only[k], saved[k]);
+        reg_expect(read_only[k], saved[k] & ~cleared_bits(read_only[k]));
       end
 
       // Unmapped addresses, including aliases of mapped ones in the upper bits
--- /dev/null
+++ tb/lc_top_count_clear.svh
@@ -0,0 +1,290 @@
+// Count registers that a host write clears (release 1.3), included in the bench class
+
+    localparam int REJECT_FIRST = 64 + 20;
+    localparam int REJECT_SECOND = 128 + 21;
+    localparam int WATCHED_PAIR = 128 + 7;
+    localparam int COUNTED_PAIR = 5;
+
+    // The count that a collision trial watches
+    localparam int KIND_REJECT = 0;
+    localparam int KIND_UNOBSERVED = 1;
+    localparam int KIND_IN = 2;
+    localparam int KIND_OUT = 3;
+
+    // Count fields that a write clears
+    function logic [31:0] cleared_bits(logic [11:0] address);
+      if (address == A_REFIT_REJECTS)
+        return 32'h0000_FFFF;
+      if (address == A_EST_COUNTS)
+        return 32'h3FFF_FFFF;
+      return 32'h0;
+    endfunction
+
+    // Count of the trial's kind: rejects, or pairs not observed, in tolerance
+    // or out of it
+    function int trial_count(int kind, logic [31:0] value);
+      case (kind)
+        KIND_REJECT: return int'(value[15:0]);
+        KIND_UNOBSERVED: return int'(value[29:20]);
+        KIND_IN: return int'(value[9:0]);
+        default: return int'(value[19:10]);
+      endcase
+    endfunction
+
+    // Bits of the register that a trial of this kind must leave at 0
+    function logic [31:0] other_counts(int kind);
+      case (kind)
+        KIND_REJECT: return 32'h0;
+        KIND_UNOBSERVED: return 32'h000F_FFFF;
+        KIND_IN: return 32'h3FFF_FC00;
+        default: return 32'h3FF0_03FF;
+      endcase
+    endfunction
+
+    function logic [11:0] trial_address(int kind);
+      return kind == KIND_REJECT ? A_REFIT_REJECTS : A_EST_COUNTS;
+    endfunction
+
+    function string trial_name(int kind);
+      case (kind)
+        KIND_REJECT: return "REFIT_REJECTS";
+        KIND_UNOBSERVED: return "EST_COUNTS (not observed)";
+        KIND_IN: return "EST_COUNTS (in tolerance)";
+        default: return "EST_COUNTS (out of tolerance)";
+      endcase
+    endfunction
+
+    // The register clock stops at its next rising edge and restarts after the
+    // given number of core cycles, at the same phase to the core clock.
+    task hold_register_clock(input int cycles);
+      reg_hold_cycles = cycles;
+      @(reg_clock_resumed);
+    endtask
+
+    // Every trial starts from a core reset at the same phase of both clocks, so
+    // the two count events fall on the same core cycles after the trigger.
+    // Refit trials reject pairs 84 and 149 in turn. Not-observed trials leave
+    // pair 135 of an idle slice as not observed twice, each after 1,024 cycles.
+    // In- and out-of-tolerance trials judge pair 5 of slice 0, whose target
+    // the test loaded before, on frames at the full rate that start at the
+    // same cycle in every trial, against a tolerance that every estimate meets
+    // or none does. Only the sample values differ between trials.
+    task start_trial(input int kind);
+      traffic_off(0);
+      @(negedge clk_reg);
+      hold_register_clock(0);
+      core_reset(12);
+      wait_core(8);
+      if (kind == KIND_UNOBSERVED) begin
+        reg_write(A_CTRL, 32'h0);
+        reg_write(A_EST_DWELL_KCYCLES, 32'h1);
+        reg_write(A_REFIT_CMD, WATCHED_PAIR);
+        reg_write(A_CTRL, 32'h1);
+      end
+      else if (kind != KIND_REJECT) begin
+        reg_write(A_CTRL, 32'h0);
+        reg_write(A_EST_FRAMES, 32'd2);
+        reg_write(A_EST_TOL, kind == KIND_IN ? 32'hFFFF : 32'h0);
+        reg_write(A_EST_DWELL_FRAMES, 32'd64);
+        reg_write(A_EST_DWELL_KCYCLES, 32'd1);
+        reg_write(A_REFIT_CMD, COUNTED_PAIR);
+        tags_clear(0);
+        tags_add(0, COUNTED_PAIR);
+        frame_traffic(0, RATE_FULL, 0);
+        reg_write(A_CTRL, 32'h1);
+      end
+      else begin
+        reg_write(A_CTRL, 32'h2);
+        reg_write(A_REFIT_CMD, REJECT_FIRST);
+        reg_write(A_REFIT_CMD, REJECT_SECOND);
+      end
+    endtask
+
+    // One access, held back by the given number of core cycles after the trigger
+    task collision_trial(input int kind, input int hold, input bit write, output logic [31:0] value);
+      logic err;
+      start_trial(kind);
+      hold_register_clock(hold);
+      reg_access(write, trial_address(kind), write ? random32() : 32'h0, value, err);
+      if (err !== 1'b0)
+        fail($sformatf("access to 0x%03h in a count trial answered with reg_err", trial_address(kind)));
+      if (write)
+        reg_read(trial_address(kind), value);
+    endtask
+
+    // Smallest hold at which a read already counts the second event. One trial
+    // reads again and again, each read after a hold of 0 so that it stands
+    // exactly where a single read after some longer hold would. Single reads
+    // then bisect the gap between the last read without the event and the first
+    // with it.
+    task find_second_event(input int kind, output int visible_hold);
+      logic [31:0] value;
+      int origin;
+      int reach;
+      int below;
+      int low;
+      int high;
+      int middle;
+      int deadline;
+      visible_hold = -1;
+      start_trial(kind);
+      reach = 0;
+      below = -1;
+      deadline = core_cycle + 8000;
+      hold_register_clock(0);
+      origin = core_cycle;
+      forever begin
+        reg_read(trial_address(kind), value);
+        if (trial_count(kind, value) >= 2 || core_cycle > deadline)
+          break;
+        below = reach;
+        hold_register_clock(0);
+        reach = core_cycle - origin;
+      end
+      if (trial_count(kind, value) != 2) begin
+        fail($sformatf("count trial: 0x%03h reads 0x%08h, not a count of 2, %0d cycles after the trigger",
+                       trial_address(kind), value, reach));
+        return;
+      end
+      if (below < 0) begin
+        fail("count trial: the second event came before the first read");
+        return;
+      end
+
+      low = below;
+      high = reach;
+      while (high - low > 1) begin
+        middle = (low + high) / 2;
+        collision_trial(kind, middle, 1'b0, value);
+        if (trial_count(kind, value) >= 2)
+          high = middle;
+        else
+          low = middle;
+      end
+      visible_hold = high;
+    endtask
+
+    // A read at the core edge of the event does not see it yet, so the clear
+    // meets the event at one hold less than the first read that counts it. A
+    // write there must leave a count of 1, as must any earlier write after the
+    // first event, and any later write a count of 0.
+    task count_collision(input int kind);
+      logic [31:0] value;
+      int visible_hold;
+      int meet;
+      int expected;
+      string name;
+      string results;
+      name = trial_name(kind);
+      find_second_event(kind, visible_hold);
+      if (visible_hold < 0)
+        return;
+      meet = visible_hold - 1;
+      $display("count_clear: %s counts its second event from a hold of %0d cycles, so a write at %0d meets it",
+               name, visible_hold, meet);
+      results = "";
+      for (int hold = meet - 2; hold <= meet + 2; hold++) begin
+        collision_trial(kind, hold, 1'b1, value);
+        results = {results, $sformatf(" %0d", trial_count(kind, value))};
+        expected = hold <= meet ? 1 : 0;
+        if (trial_count(kind, value) != expected)
+          fail($sformatf("%s write at hold %0d, where a write at %0d meets the second event, left a count of %0d, expected %0d (reads 0x%08h)",
+                         name, hold, meet, trial_count(kind, value), expected, value));
+        if ((value & other_counts(kind)) != 32'h0)
+          fail($sformatf("%s trial: EST_COUNTS reads 0x%08h, with another count above 0", name, value));
+        if (kind == KIND_REJECT && int'(value[23:16]) != REJECT_SECOND)
+          fail($sformatf("REFIT_REJECTS reads 0x%08h after a write near the reject of pair %0d", value, REJECT_SECOND));
+      end
+      $display("count_clear: %s writes at holds %0d to %0d left the counts%s", name, meet - 2, meet + 2, results);
+    endtask
+
+    task test_count_clear();
+      int target [16];
+      logic [31:0] id;
+      logic [31:0] counts;
+      logic [31:0] counts_after;
+      logic [31:0] last;
+      logic [31:0] estimate_last;
+      int deadline;
+
+      // Identifier of release 1.3
+      reg_read(A_ID, id);
+      if (id !== ID_VALUE || id[31:16] !== 16'h4C43 || id[15:0] !== 16'h0002)
+        fail($sformatf("ID reads 0x%08h, release 1.3 has 0x4C430002", id));
+
+      // Estimator counts of all three kinds. Pair 5 gets complete frames and
+      // pair 135 none. A wide tolerance finds pair 5 in tolerance, a zero
+      // tolerance out of it, and pair 135 is left as not observed each round.
+      quiet_estimator();
+      load_identity(5);
+      load_identity(WATCHED_PAIR);
+      wait_writes_closed();
+      reg_write(A_EST_FRAMES, 32'd2);
+      reg_write(A_EST_TOL, 32'hFFFF);
+      reg_write(A_EST_DWELL_FRAMES, 32'd64);
+      reg_write(A_EST_DWELL_KCYCLES, 32'd1);
+      tags_clear(0);
+      tags_add(0, 5);
+      frame_traffic(0, RATE_FADING, 0);
+      reg_write(A_CTRL, 32'h1);
+      wait_core(2500);
+      reg_write(A_EST_TOL, 32'h0);
+      wait_core(2500);
+      reg_write(A_CTRL, 32'h0);
+      traffic_off(0);
+      reg_read(A_EST_COUNTS, counts);
+      reg_read(A_EST_LAST, estimate_last);
+      $display("count_clear: EST_COUNTS reads 0x%08h before its clear", counts);
+      if (counts[9:0] == 0 || counts[19:10] == 0 || counts[29:20] == 0)
+        fail($sformatf("EST_COUNTS reads 0x%08h, so not every count is above 0 before the clear", counts));
+
+      // Rejected targets on two pairs, once pair 5 is refit from its request
+      reg_write(A_CTRL, 32'h2);
+      wait_refits_idle();
+      target_diagonal(target, 0, 400, 0, 0);
+      target[offdiag_index(1, 0)] = 100;
+      expect_rejected(REJECT_FIRST, target, "target 0/100/400 on pair 84");
+      expect_rejected(REJECT_SECOND, target, "target 0/100/400 on pair 149");
+      reg_expect(A_REFIT_REJECTS, {8'h0, 8'(REJECT_SECOND), 16'd2});
+      reg_read(A_REFIT_LAST, last);
+
+      // Reject count cleared by a write of any value, the last pair kept
+      reg_write(A_REFIT_REJECTS, random32() | 32'h1);
+      rejects_seen = 0;
+      reg_expect(A_REFIT_REJECTS, {8'h0, 8'(REJECT_SECOND), 16'd0});
+      reg_expect(A_REFIT_LAST, last);
+      reg_expect(A_EST_COUNTS, counts);
+      reg_write(A_REFIT_REJECTS, 32'h0);
+      reg_expect(A_REFIT_REJECTS, {8'h0, 8'(REJECT_SECOND), 16'd0});
+      expect_rejected(REJECT_FIRST, target, "target 0/100/400 on pair 84 after the clear");
+      reg_expect(A_REFIT_REJECTS, {8'h0, 8'(REJECT_FIRST), 16'd1});
+
+      // Estimator counts cleared by a write of any value
+      reg_write(A_EST_COUNTS, random32());
+      reg_expect(A_EST_COUNTS, 32'h0);
+      reg_expect(A_EST_LAST, estimate_last);
+      reg_expect(A_REFIT_REJECTS, {8'h0, 8'(REJECT_FIRST), 16'd1});
+      reg_write(A_EST_COUNTS, 32'hFFFF_FFFF);
+      reg_expect(A_EST_COUNTS, 32'h0);
+
+      // Counting from 0 again. The first verdict after the clear is one count.
+      reg_write(A_EST_TOL, 32'hFFFF);
+      frame_traffic(0, RATE_FADING, 0);
+      reg_write(A_CTRL, 32'h1);
+      deadline = core_cycle + 6000;
+      do
+        reg_read(A_EST_COUNTS, counts_after);
+      while (counts_after == 0 && core_cycle < deadline);
+      if (counts_after != 32'h1 && counts_after != 32'h1 << 10 && counts_after != 32'h1 << 20)
+        fail($sformatf("EST_COUNTS reads 0x%08h at the first verdict after its clear", counts_after));
+      reg_write(A_CTRL, 32'h0);
+      traffic_off(0);
+      wait_core(50);
+
+      // A count event in the cycle of the clear
+      count_collision(KIND_REJECT);
+      count_collision(KIND_UNOBSERVED);
+      count_collision(KIND_IN);
+      count_collision(KIND_OUT);
+      traffic_off(0);
+    endtask
