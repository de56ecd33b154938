// Runs of the lc_top testbench, included in the bench module

    // Traffic shapes

    // Each tag X is checked against the noise that the identity tag shows in the
    // same frame and, for antenna 0, in the frame that follows one cycle later.
    function void checkable_pattern(int slice, int identity, int tags [8], int count, bit idle, bit rail);
      pattern_clear(slice);
      for (int k = 0; k < count; k++) begin
        pattern_add(slice, 0, tags[k], rail);
        pattern_add(slice, 0, identity, 1'b0);
        pattern_add(slice, 1, tags[k], rail);
        pattern_add(slice, 2, tags[k], rail);
        pattern_add(slice, 3, tags[k], rail);
        pattern_add(slice, 1, identity, 1'b0);
        pattern_add(slice, 2, identity, 1'b0);
        pattern_add(slice, 3, identity, 1'b0);
        if (idle)
          pattern_add(slice, -1, 0, 1'b0);
      end
      pattern_start(slice);
    endfunction

    function void one_tag_pattern(int slice, int tag);
      int tags [8];
      tags = '{tag, 0, 0, 0, 0, 0, 0, 0};
      checkable_pattern(slice, 1, tags, 1, 1'b1, 1'b0);
    endfunction

    // Noise stream from one identity sample of antenna 0 in every cycle
    function void reveal_pattern(int slice, int identity);
      pattern_clear(slice);
      pattern_add(slice, 0, identity, 1'b0);
      pattern_start(slice);
    endfunction

    function void passing_traffic(int slice, int valid_pct);
      tags_clear(slice);
      tags_add(slice, 40);
      tags_add(slice, 63);
      random_traffic(slice, valid_pct, 30, 20);
    endfunction

    task quiet_estimator();
      reg_write(A_CTRL, 32'h2);
    endtask

    // Wait until no refit runs or is requested
    task wait_refits_idle();
      logic [31:0] status;
      logic [31:0] last;
      logic [31:0] request;
      bit busy;
      int deadline;
      deadline = core_cycle + 100000;
      do begin
        busy = 1'b0;
        for (int w = 0; w < map_word_count; w++) begin
          reg_read(A_REQUEST + w[11:0], request);
          if (request != 0)
            busy = 1'b1;
        end
        reg_read(A_STATUS, status);
        if (status[0])
          busy = 1'b1;
      end while (busy && core_cycle < deadline);
      if (busy)
        fail("refits kept running after the estimator was stopped");
      reg_read(A_REFIT_LAST, last);
      refits_seen = last[31:16];
    endtask

    task identity_everywhere();
      for (int s = 0; s < slice_count; s++)
        load_identity(64 * s + 1);
    endtask

    // Every profile of two slices is written and then a core reset clears the
    // valid maps. Each tag must then pass unchanged, although the factor memory
    // still holds a nonzero factor for it.
    task valid_map_sweep(input int first, input int second);
      int target [16];
      for (int s = 0; s < slice_count; s++)
        traffic_off(s);
      reg_write(A_CTRL, 32'h2);
      target_diagonal(target, 512, 512, 512, 512);
      stage_target(target);
      for (int p = 0; p < profile_count; p++) begin
        reg_write(A_TGT_COMMIT, 64 * first + p);
        reg_write(A_TGT_COMMIT, 64 * second + p);
      end
      wait_refits_idle();
      core_reset(20);
      wait_core(20);
      quiet_estimator();
      for (int s = 0; s < slice_count; s++) begin
        pattern_clear(s);
        for (int tag = 0; tag < profile_count; tag++)
          pattern_add(s, (tag + s) % 4, tag, 1'b0);
        pattern_start(s);
      end
      wait_core(520);
      for (int s = 0; s < slice_count; s++)
        traffic_off(s);
      wait_core(20);
    endtask

    // Register map

    task check_reset_values();
      reg_expect(A_ID, ID_VALUE);
      reg_expect(A_CTRL, 32'h3);
      reg_expect(A_SEED, 32'h1);
      reg_expect(A_DECIM, 32'h0);
      reg_expect(A_EST_FRAMES, 32'h6);
      reg_expect(A_EST_TOL, 32'h40);
      reg_expect(A_EST_DWELL_FRAMES, 32'h400);
      reg_expect(A_EST_DWELL_KCYCLES, 32'h100);
      reg_expect(A_STATUS, 32'h0);
      reg_expect(A_REFIT_LAST, 32'h0);
      reg_expect(A_REFIT_REJECTS, 32'h0);
      reg_expect(A_EST_LAST, 32'h0);
      reg_expect(A_EST_COUNTS, 32'h0);
      for (int w = 0; w < stage_word_count; w++)
        reg_expect(A_TGT_STAGE + w[11:0], 32'h0);
      for (int w = 0; w < map_word_count; w++) begin
        reg_expect(A_LOADED + w[11:0], 32'h0);
        reg_expect(A_REQUEST + w[11:0], 32'h0);
      end
      for (int w = 0; w < factor_word_count; w++)
        reg_expect(A_FACTOR + w[11:0], 32'h0);
    endtask

    // Read-write check that leaves final_value behind
    task check_read_write(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] ones,
                          input logic [31:0] final_value);
      logic [31:0] value;
      reg_write(address, ones);
      reg_expect(address, ones & mask);
      reg_write(address, 32'h0);
      reg_expect(address, 32'h0);
      value = random32();
      if (address == A_EST_FRAMES)
        value[3:0] = random_range(0, 10);
      reg_write(address, value);
      reg_expect(address, value & mask);
      reg_write(address, final_value);
    endtask

    // A pair outside 0 to 255 expects an empty map.
    task check_map_bit(input logic [11:0] base, input int pair);
      for (int w = 0; w < map_word_count; w++)
        reg_expect(base + w[11:0], pair >= 0 && w == pair / 32 ? (32'h1 << (pair % 32)) : 32'h0);
    endtask

    task test_registers();
      logic [11:0] unmapped [22];
      logic [11:0] read_only [12];
      logic [31:0] saved [12];
      logic [31:0] words_before [12];
      int target [16];
      bit rejected;
      for (int s = 0; s < slice_count; s++)
        passing_traffic(s, 60);

      // Reset values and write-only registers
      check_reset_values();
      reg_expect(A_RESEED, 32'h0);
      reg_expect(A_REFIT_CMD, 32'h0);
      reg_expect(A_TGT_COMMIT, 32'h0);

      // Read-write fields
      check_read_write(A_CTRL, 32'h3, 32'hFFFF_FFFF, 32'h0);
      check_read_write(A_SEED, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h1357_9BDF);
      check_read_write(A_DECIM, 32'h7, 32'hFFFF_FFFF, 32'h6);
      check_read_write(A_EST_FRAMES, 32'hF, 32'hFFFF_FFFA, 32'h9);
      check_read_write(A_EST_TOL, 32'hFFFF, 32'hFFFF_FFFF, 32'h1234);
      check_read_write(A_EST_DWELL_FRAMES, 32'hFFFF, 32'hFFFF_FFFF, 32'h0321);
      check_read_write(A_EST_DWELL_KCYCLES, 32'hFFFF, 32'hFFFF_FFFF, 32'h0765);
      for (int w = 0; w < stage_word_count; w++)
        check_read_write(A_TGT_STAGE + w[11:0], 32'hFFFF_FFFF, 32'hFFFF_FFFF, random32());

      // EST_FRAMES above 10 is stored as 10
      for (int k = 11; k < 16; k++) begin
        reg_write(A_EST_FRAMES, (random32() & 32'hFFFF_FFF0) | k);
        reg_expect(A_EST_FRAMES, 32'd10);
      end
      reg_write(A_EST_FRAMES, 32'h9);

      // Read-only registers ignore writes without an error
      read_only = '{A_ID, A_STATUS, A_REFIT_LAST, A_REFIT_REJECTS, A_EST_LAST, A_EST_COUNTS,
                    A_FACTOR, A_FACTOR + 12'd11, A_LOADED, A_LOADED + 12'd7, A_REQUEST, A_REQUEST + 12'd7};
      foreach (read_only[k]) begin
        reg_read(read_only[k], saved[k]);
        reg_write(read_only[k], 32'hFFFF_FFFF);
        reg_expect(read_only[k], saved[k]);
      end

      // Unmapped addresses, including aliases of mapped ones in the upper bits
      unmapped = '{12'h00C, 12'h00D, 12'h00E, 12'h00F, 12'h018, 12'h01F, 12'h024, 12'h02F, 12'h03C, 12'h03F, 12'h048,
                   12'h04F, 12'h058, 12'h05F, 12'h060, 12'h0FF, 12'h101, 12'h402, 12'h810, 12'hC30, 12'hE40, 12'hFFF};
      foreach (unmapped[k]) begin
        reg_expect_error(1'b0, unmapped[k], '0);
        reg_expect_error(1'b1, unmapped[k], 32'hFFFF_FFFF);
      end
      reg_expect(A_CTRL, 32'h0);
      reg_expect(A_SEED, 32'h1357_9BDF);
      reg_expect(A_DECIM, 32'h6);
      reg_expect(A_EST_FRAMES, 32'h9);
      reg_expect(A_EST_TOL, 32'h1234);
      reg_expect(A_EST_DWELL_FRAMES, 32'h0321);
      reg_expect(A_EST_DWELL_KCYCLES, 32'h0765);

      // Loaded and request maps with the refit engine stopped
      target_diagonal(target, 512, 512, 512, 512);
      commit_target(64 + 7, target);
      check_map_bit(A_LOADED, 64 + 7);
      check_map_bit(A_REQUEST, 64 + 7);
      reg_expect(A_STATUS, 32'h0);
      reg_write(A_CTRL, 32'h2);
      await_refit(64 + 7, rejected);
      check_factor(target, rejected, "identity on pair 71");
      check_map_bit(A_REQUEST, -1);
      check_map_bit(A_LOADED, 64 + 7);

      reg_write(A_CTRL, 32'h0);
      target_random(target, 90, 180, 70);
      commit_target(192 + 8, target);
      reg_expect(A_LOADED + 12'd2, 32'h1 << 7);
      reg_expect(A_LOADED + 12'd6, 32'h1 << 8);
      reg_expect(A_REQUEST + 12'd6, 32'h1 << 8);
      reg_write(A_CTRL, 32'h2);
      await_refit(192 + 8, rejected);
      check_factor(target, rejected, "random target on pair 200");
      words_before = factor_words;
      load_identity(192 + 9);

      // Traffic through both profiles before the core reset
      checkable_pattern(3, 9, '{8, 0, 0, 0, 0, 0, 0, 0}, 1, 1'b1, 1'b0);
      checkable_pattern(1, 7, '{7, 63, 0, 0, 0, 0, 0, 0}, 2, 1'b1, 1'b0);
      wait_writes_closed();
      wait_core(600);
      reg_write(A_SEED, 32'h2468_ACE0);
      reg_write(A_EST_TOL, 32'h0077);
      reg_write(A_TGT_STAGE + 12'd5, 32'h5555_AAAA);

      // Core reset, which keeps the target memory
      core_reset(30);
      wait_core(20);
      check_reset_values();
      reg_write(A_CTRL, 32'h2);
      wait_core(300);
      refit_command(192 + 8);
      check_map_bit(A_LOADED, 192 + 8);
      await_refit(192 + 8, rejected);
      check_factor(target_copy[192 + 8], rejected, "pair 200 refit from the kept target");
      for (int w = 0; w < factor_word_count; w++)
        if (factor_words[w] !== words_before[w])
          fail($sformatf("factor word %0d of pair 200 differs after a core reset and REFIT_CMD", w));

      // Staging without a commit changes no target, however often it is read.
      target_random(target, 300, 700, 200);
      stage_target(target);
      for (int k = 0; k < 2; k++) begin
        refit_command(192 + 8);
        await_refit(192 + 8, rejected);
        for (int w = 0; w < factor_word_count; w++)
          if (factor_words[w] !== words_before[w])
            fail($sformatf("factor word %0d of pair 200 changed after a staging write without a commit", w));
      end
      refit_command(192 + 9);
      await_refit(192 + 9, rejected);
      if (!factor_is_scaled_identity(128))
        fail("pair 201 did not return to L = 128 I after REFIT_CMD");
      reg_expect(A_LOADED + 12'd6, (32'h1 << 8) | (32'h1 << 9));
      reg_expect(A_LOADED + 12'd2, 32'h0);
      wait_writes_closed();
      wait_core(800);
      valid_map_sweep(1, 3);
      require_checks(100, 100, 200);
    endtask

    // Refit engine

    task expect_rejected(input int pair, input int target [16], input string what);
      bit rejected;
      load_target(pair, target, what, rejected);
      if (!rejected)
        fail($sformatf("%s was not rejected", what));
    endtask

    task expect_accepted(input int pair, input int target [16], input string what);
      bit rejected;
      load_target(pair, target, what, rejected);
      if (rejected)
        fail($sformatf("%s was rejected", what));
    endtask

    task test_refit();
      int target [16];
      int gain_re [4];
      int gain_im [4];
      int lower_re [4][4];
      int lower_im [4][4];
      logic [31:0] status;
      logic [31:0] request;
      logic [31:0] last;
      bit rejected;
      int deadline;
      int version;
      quiet_estimator();
      identity_everywhere();
      checkable_pattern(0, 1, '{2, 6, 10, 14, 0, 0, 0, 0}, 4, 1'b1, 1'b0);
      checkable_pattern(1, 1, '{3, 7, 11, 15, 0, 0, 0, 0}, 4, 1'b1, 1'b0);
      checkable_pattern(2, 1, '{4, 8, 12, 0, 0, 0, 0, 0}, 3, 1'b1, 1'b0);
      checkable_pattern(3, 1, '{5, 9, 13, 0, 0, 0, 0, 0}, 3, 1'b1, 1'b0);

      // Examples of the specification
      target_diagonal(target, 0, 0, 0, 0);
      expect_accepted(2, target, "zero target");
      if (!factor_is_scaled_identity(0))
        fail("zero target did not give an all-zero factor");

      target_diagonal(target, 100, 10000, 0, 0);
      target[offdiag_index(1, 0)] = 1002;
      expect_accepted(64 + 3, target, "rounded interferer 100/1002/10000");

      target_diagonal(target, 36, 36, 0, 0);
      expect_accepted(128 + 4, target, "target 36/36");
      if (coefficient({factor_words[2], factor_words[1], factor_words[0]}, 0, 0) != 34
          || coefficient({factor_words[5], factor_words[4], factor_words[3]}, 1, 0) != 34)
        fail("target 36/36 did not give 34 on the diagonal");

      target_diagonal(target, 0, 400, 0, 0);
      target[offdiag_index(1, 0)] = 100;
      expect_rejected(192 + 5, target, "target 0/100/400");

      target_diagonal(target, 1000, 1000, 300, 300);
      target[offdiag_index(1, 0)] = 2000;
      expect_rejected(6, target, "indefinite target");

      // Semi-definite targets
      gain_re = '{100, 30, -50, 20};
      gain_im = '{0, 40, 10, -60};
      target_rank_one(target, gain_re, gain_im);
      expect_accepted(64 + 7, target, "complex rank-one target");

      lower_re = '{'{150, 0, 0, 0}, '{-40, 120, 0, 0}, '{60, 25, 0, 0}, '{10, -70, 0, 0}};
      lower_im = '{'{0, 0, 0, 0}, '{35, 0, 0, 0}, '{-20, 45, 0, 0}, '{55, 15, 0, 0}};
      target_from_factor(target, lower_re, lower_im);
      expect_accepted(64 + 11, target, "rank-two target");

      lower_re = '{'{100, 0, 0, 0}, '{50, 0, 0, 0}, '{10, 0, 80, 0}, '{5, 0, 20, 90}};
      lower_im = '{'{0, 0, 0, 0}, '{50, 0, 0, 0}, '{-30, 0, 0, 0}, '{15, 0, -10, 0}};
      target_from_factor(target, lower_re, lower_im);
      expect_accepted(192 + 13, target, "target with a zero pivot in column 1");

      // Full-rank targets, within 1 LSB of the exact factor
      target_random(target, 100, 200, 60);
      expect_accepted(128 + 8, target, "random target");
      target_random(target, 600, 1400, 300);
      expect_accepted(192 + 9, target, "random target with large coefficients");
      target_diagonal(target, 65535, 65535, 65535, 65535);
      expect_accepted(10, target, "largest diagonal target");
      for (int k = 0; k < 6; k++) begin
        target_random(target, 40 + 150 * k, 120 + 200 * k, 30 + 60 * k);
        expect_accepted(20 + 64 * (k % 4) + k, target, "random target");
      end

      // A first column that overflows 12 bits, then a pivot far below its threshold
      target_diagonal(target, 4, 65535, 0, 0);
      target[offdiag_index(1, 0)] = 800;
      expect_rejected(128 + 11, target, "target whose first column overflows 12 bits");

      // Zero first pivot at the edge of its check. With W = 4097 and Q = 5 the
      // integer test is 1024 |T10|^2 > 1280 T11 + 800, so T10 = 1 + j with T11 = 1
      // lies 32 below the bound and is accepted, although the exact bound 2 theta
      // (a_11 + theta) would reject it, and T10 = 1 with T11 = 0 lies 224 above.
      target_diagonal(target, 0, 1, 0, 0);
      target[offdiag_index(1, 0)] = 1;
      target[offdiag_index(1, 0) + 1] = 1;
      expect_accepted(128 + 13, target, "zero pivot 32 below the integer bound");
      target_diagonal(target, 0, 0, 0, 0);
      target[offdiag_index(1, 0)] = 1;
      expect_rejected(128 + 14, target, "zero pivot 224 above the integer bound");

      // A first column so large that w saturates, which rejects as well
      target_diagonal(target, 1, 0, 0, 0);
      target[offdiag_index(1, 0)] = 20000;
      target[offdiag_index(1, 0) + 1] = -700;
      expect_rejected(64 + 12, target, "target whose first column leaves the window");

      // A pivot far below its threshold in column 2
      lower_re = '{'{120, 0, 0, 0}, '{30, 100, 0, 0}, '{90, -60, 0, 0}, '{0, 0, 0, 50}};
      lower_im = '{'{0, 0, 0, 0}, '{20, 0, 0, 0}, '{10, 40, 0, 0}, '{0, 0, 0, 0}};
      target_from_factor(target, lower_re, lower_im);
      target[2] = target[2] / 4;
      expect_rejected(128 + 12, target, "target indefinite in column 2");

      // Rewrites of a loaded profile
      target_random(target, 100, 200, 80);
      expect_accepted(14, target, "first write of pair 14");
      wait_writes_closed();
      wait_core(500);
      target_random(target, 300, 700, 200);
      expect_accepted(14, target, "rewrite of pair 14");
      wait_writes_closed();
      wait_core(500);
      target_diagonal(target, 2048, 2048, 2048, 2048);
      expect_accepted(14, target, "second rewrite of pair 14");
      wait_writes_closed();
      wait_core(500);

      // A target committed during its own refit
      target_random(target, 100, 200, 60);
      commit_target(64 + 15, target);
      target[0] = target[0] + 3000;
      target[1] = target[1] + 5000;
      reg_write(A_TGT_STAGE, {target[1][15:0], target[0][15:0]});
      target_copy[64 + 15] = target;
      open_write(1, 15, new_version());
      reg_write(A_TGT_COMMIT, 64 + 15);
      deadline = core_cycle + 40000;
      // The request map is read before STATUS, so that a refit taking the
      // request between the two reads still shows as busy.
      do begin
        reg_read(A_REQUEST + 12'd2, request);
        reg_read(A_STATUS, status);
      end while ((status[0] || request[15]) && core_cycle < deadline);
      reg_read(A_REFIT_LAST, last);
      if (int'(last[7:0]) != 64 + 15 || last[8])
        fail($sformatf("REFIT_LAST reads 0x%08h after two commits to pair 79", last));
      refits_seen = last[31:16];
      for (int w = 0; w < factor_word_count; w++)
        reg_read(A_FACTOR + w[11:0], factor_words[w]);
      check_factor(target, 1'b0, "target committed during its own refit");
      version = pending_version[1][15];
      for (int r = 0; r < row_count; r++)
        version_rows[version][r] = {factor_words[3 * r + 2], factor_words[3 * r + 1], factor_words[3 * r]};
      version_known[version] = 1'b1;
      confirm_write(1, 15);

      wait_writes_closed();
      wait_core(1500);
      require_checks(2000, 1000, 500);
    endtask

    // One slice at full rate while another slice is refit

    task test_fullrate_refit();
      int target [16];
      logic [31:0] request;
      logic [31:0] status;
      logic [31:0] last;
      bit rejected;
      int version_a;
      int version_b;
      int deadline;
      quiet_estimator();
      identity_everywhere();
      target_diagonal(target, 2048, 2048, 2048, 2048);
      expect_accepted(192 + 3, target, "old target of pair 195");
      checkable_pattern(0, 1, '{7, 0, 0, 0, 0, 0, 0, 0}, 1, 1'b1, 1'b0);
      checkable_pattern(1, 1, '{4, 0, 0, 0, 0, 0, 0, 0}, 1, 1'b1, 1'b0);
      checkable_pattern(2, 1, '{6, 0, 0, 0, 0, 0, 0, 0}, 1, 1'b1, 1'b0);
      wait_writes_closed();

      // From here slice 3 gets a valid link sum in every cycle, so it holds the
      // new profile of pair 195 in its write port.
      checkable_pattern(3, 1, '{3, 5, 0, 0, 0, 0, 0, 0}, 2, 1'b0, 1'b0);
      wait_core(50);
      target_diagonal(target, 512, 512, 512, 512);
      target_copy[192 + 3] = target;
      stage_target(target);
      version_a = new_version();
      open_write(3, 3, version_a);
      reg_write(A_TGT_COMMIT, 192 + 3);
      wait_core(3000);

      // The request for the busy slice comes next in round-robin order after
      // pair 195. The other slices must be served all the same.
      target_diagonal(target, 0, 0, 0, 0);
      target_copy[192 + 5] = target;
      stage_target(target);
      version_b = new_version();
      open_write(3, 5, version_b);
      reg_write(A_TGT_COMMIT, 192 + 5);
      target_random(target, 100, 200, 60);
      expect_accepted(64 + 4, target, "refit of slice 1 behind a request for the busy slice 3");
      target_random(target, 100, 200, 60);
      expect_accepted(128 + 6, target, "refit of slice 2 while slice 3 runs at full rate");
      target_random(target, 100, 200, 60);
      expect_accepted(7, target, "refit of slice 0 while slice 3 runs at full rate");
      reg_read(A_REQUEST + 12'd6, request);
      if (!request[5])
        fail("the request of pair 197 was taken although slice 3 still holds a profile");
      wait_core(500);

      // Idle cycles again on slice 3
      checkable_pattern(3, 1, '{3, 5, 0, 0, 0, 0, 0, 0}, 2, 1'b1, 1'b0);
      deadline = core_cycle + 40000;
      do begin
        reg_read(A_REQUEST + 12'd6, request);
        reg_read(A_STATUS, status);
      end while ((status[0] || request[5]) && core_cycle < deadline);
      if (status[0] || request[5])
        fail("pair 197 was never refit after slice 3 left full rate");
      wait_core(200);
      reg_read(A_REFIT_LAST, last);
      refits_seen = last[31:16];
      for (int w = 0; w < factor_word_count; w++)
        reg_read(A_FACTOR + w[11:0], factor_words[w]);
      if (int'(last[7:0]) == 192 + 5 && !factor_is_scaled_identity(0))
        fail("the zero target of pair 197 did not give a zero factor");
      if (int'(last[7:0]) == 192 + 3 && !factor_is_scaled_identity(128))
        fail("T = 512 I on pair 195 did not give L = 128 I");
      if (int'(last[7:0]) != 192 + 5 && int'(last[7:0]) != 192 + 3)
        fail($sformatf("REFIT_LAST reads 0x%08h, expected pair 195 or 197", last));
      for (int r = 0; r < row_count; r++) begin
        version_rows[version_a][r] = 96'(128) << (24 * r);
        version_rows[version_b][r] = '0;
      end
      version_known[version_a] = 1'b1;
      version_known[version_b] = 1'b1;
      confirm_write(3, 3);
      confirm_write(3, 5);
      wait_writes_closed();
      wait_core(1500);
      require_checks(1500, 1000, 300);
    endtask

    // Estimator

    int watched_since = -1;
    int watched_longest = 0;
    bit watched_idle_pair = 1'b0;
    bit seen_incomplete_left = 1'b0;
    bit seen_drift_out = 1'b0;

    // Estimator polling
    task watch_estimator(input int cycles, input int idle_pair, output logic [31:0] counts);
      logic [31:0] status;
      logic [31:0] last;
      int deadline;
      deadline = core_cycle + cycles;
      while (core_cycle < deadline) begin
        reg_read(A_STATUS, status);
        if (status[1] && int'(status[11:4]) == idle_pair) begin
          watched_idle_pair = 1'b1;
          if (watched_since < 0)
            watched_since = core_cycle;
          else if (core_cycle - watched_since > watched_longest)
            watched_longest = core_cycle - watched_since;
        end
        else
          watched_since = -1;
        reg_read(A_EST_LAST, last);
        if (last[9:0] == {2'd3, 8'd72})
          seen_incomplete_left = 1'b1;
        if (last[9:0] == {2'd2, 8'd5})
          seen_drift_out = 1'b1;
      end
      reg_read(A_EST_COUNTS, counts);
    endtask

    task test_estimator();
      int target [16];
      logic [31:0] counts;
      logic [31:0] counts_before;
      logic [31:0] last;
      bit rejected;
      int in_tolerance;
      int out_of_tolerance;
      int not_observed;
      quiet_estimator();
      reg_write(A_EST_FRAMES, 32'd2);
      reg_write(A_EST_TOL, 32'hFFFF);
      reg_write(A_EST_DWELL_FRAMES, 32'd8);
      reg_write(A_EST_DWELL_KCYCLES, 32'd1);
      reg_write(A_DECIM, 32'd1);
      load_identity(5);
      target_random(target, 100, 200, 60);
      expect_accepted(6, target, "unused profile 6 of slice 0");
      load_identity(64 + 8);
      load_identity(128 + 7);

      // Complete frames of tag 5 on slice 0, frames of two antennas on slice 1, slice 2 idle
      tags_clear(0);
      tags_add(0, 5);
      frame_traffic(0, RATE_FADING, 0);
      pattern_clear(1);
      pattern_add(1, 0, 8, 1'b0);
      pattern_add(1, 1, 8, 1'b0);
      pattern_add(1, -1, 0, 1'b0);
      pattern_add(1, -1, 0, 1'b0);
      pattern_start(1);
      traffic_off(2);
      passing_traffic(3, 50);
      wait_writes_closed();
      wait_core(300);
      reg_expect(A_EST_COUNTS, 32'h0);
      reg_read(A_STATUS, last);
      if (last[1:0] != 2'b00)
        fail($sformatf("STATUS reads 0x%08h with the estimator off and no refit", last));

      reg_write(A_CTRL, 32'h3);
      watch_estimator(8000, 128 + 7, counts);
      in_tolerance = counts[9:0];
      out_of_tolerance = counts[19:10];
      not_observed = counts[29:20];
      $display("estimator: %0d in tolerance, %0d out of tolerance, %0d not observed; idle pair watched for %0d cycles at most",
               in_tolerance, out_of_tolerance, not_observed, watched_longest);
      if (out_of_tolerance != 0)
        fail("a pair was out of tolerance with the widest tolerance");
      if (in_tolerance < 3)
        fail("pair 5, which gets complete frames, was found in tolerance fewer than 3 times");
      if (not_observed < 3 * in_tolerance - 3 || not_observed > 3 * in_tolerance + 3)
        fail("each round should leave pairs 6, 72 and 135 as not observed and find pair 5 in tolerance");
      if (!watched_idle_pair)
        fail("pair 135 of the idle slice was never watched");
      if (watched_longest > 1024 + 60)
        fail($sformatf("pair 135 of the idle slice was watched for %0d cycles, beyond the limit of 1024", watched_longest));
      if (watched_longest < 400)
        fail($sformatf("pair 135 of the idle slice was left after %0d cycles, well before its cycle limit", watched_longest));
      if (!seen_incomplete_left)
        fail("pair 72, which gets frames of two antennas, was never seen left as not observed");

      // Drift. The target changes while refits are stopped, so the estimate is
      // out of tolerance.
      reg_write(A_CTRL, 32'h1);
      reg_write(A_EST_TOL, 32'd64);
      reg_write(A_EST_DWELL_FRAMES, 32'h400);
      reg_read(A_EST_COUNTS, counts_before);
      reg_read(A_REFIT_LAST, last);
      target_diagonal(target, 65535, 65535, 65535, 65535);
      commit_target(5, target);
      reg_expect(A_REQUEST, 32'h1 << 5);
      watch_estimator(9000, 128 + 7, counts);
      $display("estimator after drift: %0d out of tolerance", int'(counts[19:10]) - int'(counts_before[19:10]));
      if (counts[19:10] == counts_before[19:10])
        fail("the drifted profile was never found out of tolerance");
      if (!seen_drift_out)
        fail("EST_LAST never showed pair 5 out of tolerance");
      if (counts[9:0] != counts_before[9:0])
        fail("a pair was found in tolerance although the only complete frames belong to the drifted profile");
      reg_expect(A_REFIT_LAST, last);
      reg_expect(A_REQUEST, 32'h1 << 5);

      // Refit of the drifted profile. The estimator is stopped first, so that it
      // asks for no further refits while we read the factor.
      reg_write(A_CTRL, 32'h2);
      await_refit(5, rejected);
      check_factor(target, rejected, "refit of the drifted profile");
      quiet_estimator();
      wait_refits_idle();
      load_identity(9);
      checkable_pattern(0, 9, '{5, 6, 0, 0, 0, 0, 0, 0}, 2, 1'b1, 1'b1);
      one_tag_pattern(1, 8);
      wait_writes_closed();
      wait_core(1500);
      require_checks(500, 500, 100);

      // Accumulation over 1,024 frames of a correlated pair of antennas. The
      // tolerance lies 7 standard deviations beyond the estimate's spread and
      // 3.6 times as far inside the off-diagonal term, so a wrong sign or a
      // missing term in the sum turns the verdict. A core reset empties the
      // loaded map first, so that pair 20 is the only one watched.
      for (int s = 0; s < slice_count; s++)
        traffic_off(s);
      core_reset(30);
      wait_core(20);
      quiet_estimator();
      reg_write(A_EST_FRAMES, 32'd10);
      reg_write(A_EST_TOL, 32'd160);
      reg_write(A_EST_DWELL_FRAMES, 32'd0);
      reg_write(A_EST_DWELL_KCYCLES, 32'd0);
      target_diagonal(target, 512, 700, 0, 0);
      target[offdiag_index(1, 0)] = 300;
      target[offdiag_index(1, 0) + 1] = 300;
      expect_accepted(20, target, "correlated pair of antennas");
      wait_writes_closed();
      tags_clear(0);
      tags_add(0, 20);
      frame_traffic(0, RATE_FULL, 0);
      reg_read(A_EST_COUNTS, counts_before);
      reg_write(A_CTRL, 32'h3);
      await_estimate(counts_before, 90000, counts);
      if (counts[9:0] != counts_before[9:0] + 10'd1 || counts[19:10] != counts_before[19:10])
        fail($sformatf("pair 20 against its own target: EST_COUNTS went from 0x%08h to 0x%08h, expected one more in tolerance",
                       counts_before, counts));

      // The same target with the imaginary part of T10 negated, without a refit
      reg_write(A_CTRL, 32'h1);
      target[offdiag_index(1, 0) + 1] = -300;
      stage_target(target);
      reg_write(A_TGT_COMMIT, 20);
      counts_before = counts;
      await_estimate(counts_before, 90000, counts);
      if (counts[19:10] == counts_before[19:10]) begin
        counts_before = counts;
        await_estimate(counts_before, 90000, counts);
      end
      if (counts[19:10] != counts_before[19:10] + 10'd1)
        fail($sformatf("pair 20 against its conjugated target: EST_COUNTS went from 0x%08h to 0x%08h, expected one more out of tolerance",
                       counts_before, counts));
      reg_write(A_CTRL, 32'h0);
      traffic_off(0);

      // Tap decimation. On every slice frames alternate between tags 30 and 31
      // and DECIM = 1 taps every second frame, so in each round one of the two
      // pairs of a slice is in tolerance and the other one is left as not observed.
      core_reset(30);
      wait_core(20);
      quiet_estimator();
      reg_write(A_EST_FRAMES, 32'd2);
      reg_write(A_EST_TOL, 32'hFFFF);
      reg_write(A_EST_DWELL_FRAMES, 32'd8);
      reg_write(A_EST_DWELL_KCYCLES, 32'd1);
      reg_write(A_DECIM, 32'd1);
      for (int s = 0; s < slice_count; s++) begin
        load_identity(64 * s + 30);
        load_identity(64 * s + 31);
      end
      wait_writes_closed();
      for (int s = 0; s < slice_count; s++) begin
        pattern_clear(s);
        for (int k = 0; k < 8; k++)
          pattern_add(s, k % 4, k < 4 ? 30 : 31, 1'b0);
        pattern_add(s, -1, 0, 1'b0);
        pattern_start(s);
      end
      reg_read(A_EST_COUNTS, counts_before);
      reg_write(A_CTRL, 32'h3);
      wait_core(6000);
      reg_read(A_EST_COUNTS, counts);
      in_tolerance = int'(counts[9:0]) - int'(counts_before[9:0]);
      out_of_tolerance = int'(counts[19:10]) - int'(counts_before[19:10]);
      not_observed = int'(counts[29:20]) - int'(counts_before[29:20]);
      $display("estimator with DECIM = 1: %0d in tolerance, %0d out of tolerance, %0d not observed",
               in_tolerance, out_of_tolerance, not_observed);
      if (out_of_tolerance != 0 || in_tolerance < 3 || not_observed < in_tolerance - 1 || not_observed > in_tolerance + 1)
        fail("with DECIM = 1 one of two alternating tags of a slice should be in tolerance and the other not observed");
      reg_write(A_CTRL, 32'h0);
      for (int s = 0; s < slice_count; s++)
        traffic_off(s);
    endtask

    // Next estimator verdict
    task await_estimate(input logic [31:0] counts_before, input int cycles, output logic [31:0] counts);
      int deadline;
      deadline = core_cycle + cycles;
      do
        reg_read(A_EST_COUNTS, counts);
      while (counts == counts_before && core_cycle < deadline);
      if (counts == counts_before)
        fail("the estimator gave no verdict on pair 20 within its 1,024 frames");
    endtask

    // Frames, gaps and saturation

    task test_frames();
      int target [16];
      int gain_re [4];
      int gain_im [4];
      bit rejected;
      quiet_estimator();

      // Zero noise vector before the first frame
      tags_clear(0);
      tags_add(0, 1);
      tags_add(0, 2);
      random_traffic(0, 60, 0, 10);
      load_identity(1);
      target_random(target, 100, 200, 60);
      expect_accepted(2, target, "random target of slice 0");
      wait_writes_closed();
      wait_core(400);
      settle();
      if (checked_pass < 100)
        fail("too few samples were checked before the first frame");

      for (int s = 1; s < slice_count; s++) begin
        load_identity(64 * s + 1);
        target_random(target, 100, 200, 60);
        expect_accepted(64 * s + 2, target, "random target");
      end
      target_diagonal(target, 65535, 65535, 65535, 65535);
      for (int s = 0; s < slice_count; s++)
        expect_accepted(64 * s + 3, target, "largest diagonal target");
      gain_re = '{120, 80, -90, 30};
      gain_im = '{0, -60, 40, 110};
      target_rank_one(target, gain_re, gain_im);
      expect_accepted(64 * 2 + 4, target, "rank-one target");
      expect_accepted(64 * 3 + 4, target, "rank-one target");

      // Back-to-back frames with no idle cycle, repeated antennas and tag changes
      checkable_pattern(0, 1, '{2, 3, 9, 0, 0, 0, 0, 0}, 3, 1'b0, 1'b1);

      // One-sample frames followed by a frame that shows their noise
      pattern_clear(1);
      for (int k = 0; k < 2; k++) begin
        pattern_add(1, 0, k == 0 ? 2 : 3, 1'b1);
        pattern_add(1, 0, 1, 1'b0);
        pattern_add(1, 1, 1, 1'b0);
        pattern_add(1, 2, 1, 1'b0);
        pattern_add(1, 3, 1, 1'b0);
        pattern_add(1, -1, 0, 1'b0);
      end
      pattern_start(1);

      // Random antennas, tags, gaps and values at the rails
      tags_clear(2);
      tags_add(2, 1);
      tags_add(2, 1);
      tags_add(2, 2);
      tags_add(2, 3);
      tags_add(2, 4);
      tags_add(2, 50);
      random_traffic(2, 70, 30, 25);

      // Frames with gaps, a repeated antenna 0 and tag changes within a frame
      pattern_clear(3);
      pattern_add(3, 0, 1, 1'b0);
      pattern_add(3, -1, 0, 1'b0);
      pattern_add(3, 1, 1, 1'b0);
      pattern_add(3, 1, 3, 1'b1);
      pattern_add(3, -1, 0, 1'b0);
      pattern_add(3, -1, 0, 1'b0);
      pattern_add(3, 2, 1, 1'b0);
      pattern_add(3, 2, 4, 1'b1);
      pattern_add(3, 3, 1, 1'b0);
      pattern_add(3, 3, 2, 1'b1);
      pattern_add(3, 0, 1, 1'b0);
      pattern_add(3, 0, 1, 1'b0);
      pattern_add(3, 1, 1, 1'b0);
      pattern_add(3, 2, 3, 1'b1);
      pattern_add(3, 3, 1, 1'b0);
      pattern_add(3, -1, 0, 1'b0);
      pattern_add(3, 2, 1, 1'b0);
      pattern_add(3, 3, 4, 1'b0);
      pattern_add(3, 1, 2, 1'b0);
      pattern_start(3);

      wait_writes_closed();
      wait_core(6000);
      settle();
      require_checks(2000, 2000, 100);
      if (checked_rail_high < 20 || checked_rail_low < 20)
        fail($sformatf("saturation was checked %0d times at the upper rail and %0d at the lower (20 each wanted)",
                       checked_rail_high, checked_rail_low));
      check_impairment_saturation();
    endtask

    // The threshold rule accepts this target although no covariance lies within
    // its rounding, since the diagonal values of 1 make the threshold of column 3
    // large. Row 3 of its factor then holds three coefficients of 1980 + 1980j, so
    // three Gaussian codes can take n beyond 16 bits. The searched seed gives both
    // rails within a few hundred frames, whatever the phase of the frames.
    task check_impairment_saturation();
      int target [16];
      int wide_re [4];
      int wide_im [4];
      int high_before;
      int low_before;
      logic [95:0] row;
      read_seeds();
      if (saturation_steps == 0) begin
        fail("the seed file has no saturation seed");
        return;
      end
      for (int s = 0; s < slice_count; s++)
        traffic_off(s);
      target_diagonal(target, 1, 1, 1, 0);
      target[offdiag_index(3, 0)] = 350;
      target[offdiag_index(3, 0) + 1] = 350;
      target[offdiag_index(3, 1)] = 350;
      target[offdiag_index(3, 1) + 1] = -350;
      target[offdiag_index(3, 2)] = -350;
      target[offdiag_index(3, 2) + 1] = 350;
      wide_re = '{1980, 1980, -1980, 0};
      wide_im = '{1980, -1980, 1980, 0};
      for (int s = 0; s < slice_count; s++) begin
        expect_accepted(64 * s + 12, target, "wide target");
        row = {factor_words[11], factor_words[10], factor_words[9]};
        for (int j = 0; j < row_count; j++)
          if (coefficient(row, j, 0) != wide_re[j] || coefficient(row, j, 1) != wide_im[j])
            fail($sformatf("wide target on slice %0d: coefficient (3,%0d) is (%0d, %0d), the saturation seed needs (%0d, %0d)",
                           s, j, coefficient(row, j, 0), coefficient(row, j, 1), wide_re[j], wide_im[j]));
      end
      wait_writes_closed();

      // Identity rows 0 to 2 show the three entries that row 3 multiplies.
      for (int s = 0; s < slice_count; s++) begin
        pattern_clear(s);
        for (int ant = 0; ant < row_count; ant++)
          pattern_add(s, ant, ant == 3 ? 12 : 1, 1'b0);
        pattern_start(s);
      end
      settle();
      high_before = checked_impairment_high;
      low_before = checked_impairment_low;
      reg_write(A_SEED, saturation_seed);
      reg_write(A_RESEED, 32'h1);
      wait_core(saturation_steps + 200);
      for (int s = 0; s < slice_count; s++)
        traffic_off(s);
      wait_core(20);
      settle();
      $display("impairment saturation: %0d samples checked with n at the upper rail, %0d at the lower",
               checked_impairment_high - high_before, checked_impairment_low - low_before);
      if (checked_impairment_high == high_before || checked_impairment_low == low_before)
        fail("the wide target never took the impairment to both rails");
    endtask

    // Gaussian generators

    function int noise_value(int slice, int cycle, bit quadrature, output bit known);
      longint key;
      key = noise_key(slice, cycle);
      known = noise_i.exists(key);
      if (!known)
        return 0;
      return quadrature ? noise_q[key] : noise_i[key];
    endfunction

    int model_codes [$];
    logic [31:0] model_uniforms [$];
    int aligned_lag = -1;

    // Equal entries of two stretches of noise, the second one shifted by lag
    function int equal_entries(int slice_a, int start_a, bit quad_a, int slice_b, int start_b, bit quad_b,
                                         int length, int lag, output int compared);
      int count;
      int value_a;
      int value_b;
      bit known_a;
      bit known_b;
      count = 0;
      compared = 0;
      for (int k = 0; k < length; k++) begin
        value_a = noise_value(slice_a, start_a + k, quad_a, known_a);
        value_b = noise_value(slice_b, start_b + k + lag, quad_b, known_b);
        if (known_a && known_b) begin
          compared = compared + 1;
          if (value_a == value_b)
            count = count + 1;
        end
      end
      return count;
    endfunction

    // Largest share of equal entries over a range of lags, in percent
    function int best_match(int slice_a, int start_a, bit quad_a, int slice_b, int start_b, bit quad_b,
                                      int length, int lags, output int best_lag);
      int best;
      int count;
      int compared;
      best = 0;
      best_lag = 0;
      for (int lag = -lags; lag <= lags; lag++) begin
        count = equal_entries(slice_a, start_a, quad_a, slice_b, start_b, quad_b, length, lag, compared);
        if (compared >= length / 2 && 100 * count / compared > best) begin
          best = 100 * count / compared;
          best_lag = lag;
        end
      end
      return best;
    endfunction

    // Inverse of the normal CDF for 0 < q < 1, by a rational approximation
    // whose relative error of about 1e-9 is far below an LSB of a code
    function real normal_quantile(real q);
      real r;
      real square;
      if (q < 0.02425) begin
        r = $sqrt(-2.0 * $ln(q));
        return (((((-7.784894002430293e-03 * r - 3.223964580411365e-01) * r - 2.400758277161838e+00) * r
                  - 2.549732539343734e+00) * r + 4.374664141464968e+00) * r + 2.938163982698783e+00)
               / ((((7.784695709041462e-03 * r + 3.224671290700398e-01) * r + 2.445134137142996e+00) * r
                  + 3.754408661907416e+00) * r + 1.0);
      end
      r = q - 0.5;
      square = r * r;
      return (((((-3.969683028665376e+01 * square + 2.209460984245205e+02) * square - 2.759285104469687e+02) * square
                + 1.383577518672690e+02) * square - 3.066479806614716e+01) * square + 2.506628277459239e+00) * r
             / (((((-5.447609879822406e+01 * square + 1.615858368580409e+02) * square - 1.556989798598866e+02) * square
                + 6.680131188771972e+01) * square - 1.328068155288572e+01) * square + 1.0);
    endfunction

    // Exactly rounded Gaussian code of a uniform word. Bits 30 to 0 give the
    // two-sided tail probability (t + 1/2) 2^-31 and bit 31 the sign.
    function int gaussian_code(logic [31:0] u);
      real magnitude;
      int code;
      magnitude = -normal_quantile((real'(u[30:0]) + 0.5) / 4294967296.0);
      code = int'($floor(magnitude * 256.0 + 0.5));
      return u[31] ? -code : code;
    endfunction

    // Codes of one generator unit after a load, from its first step on
    function void model_sequence(logic [31:0] seed, logic [1:0] block, int slice, int unit, int count);
      logic [31:0] s1;
      logic [31:0] s2;
      logic [31:0] s3;
      logic [31:0] feedback;
      logic [31:0] id;
      id = {27'd0, block, slice[1:0], unit[0]};
      s1 = (seed ^ 32'h2545_F491 ^ (id << 5)) | 32'h0000_0002;
      s2 = ({seed[20:0], seed[31:21]} ^ 32'h6C8E_9CF5 ^ (id << 17)) | 32'h0000_0008;
      s3 = ({seed[9:0], seed[31:10]} ^ 32'h9E37_79B9 ^ (id << 26)) | 32'h0000_0010;
      model_codes.delete();
      model_uniforms.delete();
      for (int k = 0; k < count; k++) begin
        feedback = ((s1 << 13) ^ s1) >> 19;
        s1 = ((s1 & 32'hFFFF_FFFE) << 12) ^ feedback;
        feedback = ((s2 << 2) ^ s2) >> 25;
        s2 = ((s2 & 32'hFFFF_FFF8) << 4) ^ feedback;
        feedback = ((s3 << 3) ^ s3) >> 11;
        s3 = ((s3 & 32'hFFFF_FFF0) << 17) ^ feedback;
        model_uniforms.push_back(s1 ^ s2 ^ s3);
        model_codes.push_back(gaussian_code(s1 ^ s2 ^ s3));
      end
    endfunction

    // Checks a stretch of shown noise of every unit against the model after a
    // load with the given seed and block number. The stretch must sit in the
    // model sequence within one LSB, at one position for all eight units, which
    // lies between first and last steps after the load.
    function void check_against_model(logic [31:0] seed, logic [1:0] block, int start, int first, int last, string what);
      int best;
      int best_lag;
      int count;
      int compared;
      int value;
      bit known;
      int common_lag;
      bit misaligned;
      common_lag = -1;
      misaligned = 1'b0;
      aligned_lag = -1;
      for (int s = 0; s < slice_count; s++) begin
        for (int unit = 0; unit < 2; unit++) begin
          model_sequence(seed, block, s, unit, last + 200);
          best = -1;
          best_lag = 0;
          for (int lag = first; lag <= last; lag++) begin
            count = 0;
            compared = 0;
            for (int k = 0; k < 128; k++) begin
              value = noise_value(s, start + k, unit[0], known);
              if (known) begin
                compared = compared + 1;
                if (absolute(value - model_codes[lag + k]) <= 1)
                  count = count + 1;
              end
            end
            if (compared >= 100 && count == compared) begin
              best = count;
              best_lag = lag;
              break;
            end
          end
          if (best < 0) begin
            fail($sformatf("%s: the %s noise of slice %0d is not the specified generator's sequence for seed 0x%08h, block %0d",
                           what, unit == 0 ? "I" : "Q", s, seed, block));
            misaligned = 1'b1;
          end
          else if (common_lag >= 0 && best_lag != common_lag) begin
            fail($sformatf("%s: slice %0d unit %0d runs %0d steps from its load, the others %0d", what, s, unit, best_lag, common_lag));
            misaligned = 1'b1;
          end
          else
            common_lag = best_lag;
        end
      end
      if (!misaligned)
        aligned_lag = common_lag;
    endfunction

    // Reseed, then a stretch of shown noise
    task reseed_window(input logic [31:0] seed, input int cycles, output int start);
      reg_write(A_SEED, seed);
      reg_write(A_RESEED, 32'h1);
      start = core_cycle + 10;
      wait_core(cycles);
      settle();
    endtask

    // Seeds searched offline by tests/cases/find_generator_seeds.c

    typedef struct packed {
      logic [31:0] seed;
      int slice;
      int unit;
      int step;
      int row;
      logic [31:0] uniform;
    } tail_case_t;

    tail_case_t tail_cases [$];
    logic [31:0] saturation_seed;
    int saturation_steps = 0;

    function void read_seeds();
      int file;
      int fields;
      int code;
      string line;
      string kind;
      tail_case_t entry;
      tail_cases.delete();
      saturation_steps = 0;
      file = $fopen("tests/cases/generator_seeds.txt", "r");
      if (file == 0) begin
        fail("tests/cases/generator_seeds.txt cannot be read");
        return;
      end
      while ($fgets(line, file) > 0) begin
        kind = "";
        void'($sscanf(line, "%s", kind));
        if (kind == "tail") begin
          fields = $sscanf(line, "%s %h %d %d %d %d %h %d", kind, entry.seed, entry.slice, entry.unit,
                           entry.step, entry.row, entry.uniform, code);
          if (fields != 8 || entry.step < 1 || entry.slice < 0 || entry.slice > 3 || entry.unit < 0 || entry.unit > 1)
            fail($sformatf("bad line in the seed file: %s", line));
          else
            tail_cases.push_back(entry);
        end
        else if (kind == "saturation") begin
          fields = $sscanf(line, "%s %h %d", kind, saturation_seed, saturation_steps);
          if (fields != 3 || saturation_steps < 1)
            fail($sformatf("bad line in the seed file: %s", line));
        end
      end
      $fclose(file);
    endfunction

    // Inverse-CDF table row of a uniform word, {octave, top fraction bit}
    function int table_row(logic [31:0] uniform);
      logic [30:0] tail;
      logic [30:0] shifted;
      int octave;
      tail = uniform[30:0];
      octave = 31;
      for (int b = 30; b >= 0; b--) begin
        if (tail[b]) begin
          octave = 30 - b;
          break;
        end
      end
      shifted = tail << octave;
      return 2 * octave + int'(shifted[29]);
    endfunction

    // One SEED for each table row from octave 16 on, and two for each unit with a
    // tail below 32, where the lowest uniform bits reach the code. The code of the
    // listed step must be within 1 LSB of the exact inverse CDF. Rows 61 and 63 are
    // never selected, because the one tail value of octaves 30 and 31 has fraction 0.
    task check_deep_tail();
      int start;
      int cycle;
      int value;
      int exact;
      int checked;
      bit known;
      bit row_listed [64];
      string what;
      read_seeds();
      checked = 0;
      foreach (row_listed[r])
        row_listed[r] = 1'b0;
      foreach (tail_cases[k]) begin
        what = $sformatf("deep tail row %0d (seed 0x%08h)", tail_cases[k].row, tail_cases[k].seed);
        model_sequence(tail_cases[k].seed, 2'd0, tail_cases[k].slice, tail_cases[k].unit, tail_cases[k].step);
        if (model_uniforms[tail_cases[k].step - 1] !== tail_cases[k].uniform
            || table_row(tail_cases[k].uniform) != tail_cases[k].row) begin
          fail($sformatf("%s: the seed file does not follow the specified generator", what));
          continue;
        end
        row_listed[tail_cases[k].row] = 1'b1;
        reseed_window(tail_cases[k].seed, 300 + tail_cases[k].step, start);
        check_against_model(tail_cases[k].seed, 2'd0, start + 20, 0, 120, what);
        if (aligned_lag < 0)
          continue;
        cycle = start + 20 + tail_cases[k].step - 1 - aligned_lag;
        value = noise_value(tail_cases[k].slice, cycle, tail_cases[k].unit[0], known);
        exact = gaussian_code(tail_cases[k].uniform);
        if (!known)
          fail($sformatf("%s: the code of step %0d was not shown", what, tail_cases[k].step));
        else if (absolute(value - exact) > 1)
          fail($sformatf("%s: uniform 0x%08h gave code %0d, the exact inverse CDF %0d",
                         what, tail_cases[k].uniform, value, exact));
        else
          checked = checked + 1;
      end
      for (int r = 32; r < 63; r++)
        if (r != 61 && !row_listed[r])
          fail($sformatf("the seed file has no case for table row %0d", r));
      $display("deep tail: %0d codes of table rows 32 to 62 checked against the exact inverse CDF", checked);
    endtask

    task test_generator();
      int window_a;
      int window_b;
      int window_c;
      int window_d;
      int window_e;
      int lag;
      int lag_c;
      int match;
      int stats_start;
      real sum;
      real square;
      real iq_product;
      real count;
      real mean;
      real variance;
      int value_i;
      int value_q;
      bit known_i;
      bit known_q;
      bit rejected;
      quiet_estimator();
      identity_everywhere();
      wait_writes_closed();
      for (int s = 0; s < slice_count; s++)
        reveal_pattern(s, 1);
      wait_core(200);
      settle();

      // The sequence from the load at reset release, with the reset value of SEED
      check_against_model(32'h1, 2'd0, core_cycle - 160, core_cycle - 160 - core_rise_cycle - 40,
                          core_cycle - 160 - core_rise_cycle + 20, "after power-up");

      // I against Q, and slice against slice
      reseed_window(32'h1234_5678, 300, window_a);
      check_against_model(32'h1234_5678, 2'd0, window_a + 20, 0, 120, "after RESEED");
      for (int s = 0; s < slice_count; s++) begin
        match = best_match(s, window_a + 40, 1'b0, s, window_a + 40, 1'b1, 200, 8, lag);
        if (match > 20)
          fail($sformatf("slice %0d: I and Q noise agree in %0d%% of cycles at lag %0d", s, match, lag));
        for (int t = s + 1; t < 4; t++) begin
          match = best_match(s, window_a + 40, 1'b0, t, window_a + 40, 1'b0, 200, 8, lag);
          if (match > 20)
            fail($sformatf("slices %0d and %0d: I noise agrees in %0d%% of cycles at lag %0d", s, t, match, lag));
          match = best_match(s, window_a + 40, 1'b1, t, window_a + 40, 1'b0, 200, 8, lag);
          if (match > 20)
            fail($sformatf("slices %0d and %0d: Q and I noise agree in %0d%% of cycles at lag %0d", s, t, match, lag));
        end
      end

      // Seeds
      reseed_window(32'h9ABC_DEF0, 300, window_b);
      check_against_model(32'h9ABC_DEF0, 2'd0, window_b + 20, 0, 120, "after RESEED with another seed");
      reseed_window(32'h1234_5678, 300, window_c);
      for (int s = 0; s < slice_count; s++) begin
        match = best_match(s, window_a + 50, 1'b0, s, window_b + 50, 1'b0, 64, 40, lag);
        if (match > 20)
          fail($sformatf("slice %0d: a different seed repeats %0d%% of the sequence", s, match));
        match = best_match(s, window_a + 50, 1'b0, s, window_c + 50, 1'b0, 64, 40, lag);
        if (s == 0)
          lag_c = lag;
        if (match != 100 || lag != lag_c)
          fail($sformatf("slice %0d: the same seed after RESEED repeats only %0d%% of the sequence (lag %0d)", s, match, lag));
        match = best_match(s, window_a + 50, 1'b1, s, window_c + 50, 1'b1, 64, 40, lag);
        if (match != 100 || lag != lag_c)
          fail($sformatf("slice %0d: the same seed after RESEED repeats only %0d%% of the Q sequence", s, match));
      end

      // Block number strap
      set_block_id(2'd2);
      reseed_window(32'h1234_5678, 300, window_d);
      check_against_model(32'h1234_5678, 2'd2, window_d + 20, 0, 120, "after RESEED as block 2");
      set_block_id(2'd0);
      reseed_window(32'h1234_5678, 300, window_e);
      for (int s = 0; s < slice_count; s++) begin
        match = best_match(s, window_a + 50, 1'b0, s, window_d + 50, 1'b0, 64, 40, lag);
        if (match > 20)
          fail($sformatf("slice %0d: block number 2 repeats %0d%% of the sequence of block 0", s, match));
        for (int t = 0; t < slice_count; t++) begin
          match = best_match(s, window_a + 50, 1'b0, t, window_d + 50, 1'b1, 64, 40, lag);
          if (match > 20)
            fail($sformatf("slice %0d of block 2 repeats Q of slice %0d of block 0", t, s));
        end
        match = best_match(s, window_a + 50, 1'b0, s, window_e + 50, 1'b0, 64, 40, lag);
        if (match != 100)
          fail($sformatf("slice %0d: block number 0 after a change back repeats only %0d%% of its sequence", s, match));
      end

      // Mean, variance and I/Q correlation of the codes
      stats_start = core_cycle;
      wait_core(2500);
      settle();
      for (int s = 0; s < slice_count; s++) begin
        for (int quadrature = 0; quadrature < 2; quadrature++) begin
          sum = 0.0;
          square = 0.0;
          count = 0.0;
          for (int c = stats_start; c < stats_start + 2400; c++) begin
            value_i = noise_value(s, c, quadrature[0], known_i);
            if (known_i) begin
              sum = sum + value_i;
              square = square + real'(value_i) * value_i;
              count = count + 1.0;
            end
          end
          if (count < 2000.0) begin
            fail($sformatf("slice %0d: only %0d noise codes were shown", s, int'(count)));
            continue;
          end
          mean = sum / count;
          variance = square / count - mean * mean;
          $display("generator slice %0d %s: mean %0.2f, variance %0.4f of unit (%0d codes)",
                   s, quadrature ? "Q" : "I", mean / 256.0, variance / 65536.0, int'(count));
          if (real_abs(mean) > 25.6)
            fail($sformatf("slice %0d: noise mean %0.2f codes", s, mean));
          if (variance < 0.85 * 65536.0 || variance > 1.15 * 65536.0)
            fail($sformatf("slice %0d: noise variance %0.4f of unit", s, variance / 65536.0));
        end
        iq_product = 0.0;
        count = 0.0;
        for (int c = stats_start; c < stats_start + 2400; c++) begin
          value_i = noise_value(s, c, 1'b0, known_i);
          value_q = noise_value(s, c, 1'b1, known_q);
          if (known_i && known_q) begin
            iq_product = iq_product + real'(value_i) * value_q;
            count = count + 1.0;
          end
        end
        if (count > 0.0 && real_abs(iq_product / count / 65536.0) > 0.1)
          fail($sformatf("slice %0d: I and Q noise correlate by %0.3f", s, iq_product / count / 65536.0));
      end

      check_deep_tail();

      // A core reset loads every unit again from the reset value of SEED.
      for (int s = 0; s < slice_count; s++)
        traffic_off(s);
      reg_write(A_SEED, 32'h0BAD_5EED);
      reg_write(A_RESEED, 32'h1);
      core_reset(20);
      wait_core(20);
      quiet_estimator();
      for (int s = 0; s < slice_count; s++) begin
        refit_command(64 * s + 1);
        await_refit(64 * s + 1, rejected);
      end
      wait_writes_closed();
      for (int s = 0; s < slice_count; s++)
        reveal_pattern(s, 1);
      wait_core(300);
      settle();
      check_against_model(32'h1, 2'd0, core_cycle - 160, core_cycle - 160 - core_rise_cycle - 40,
                          core_cycle - 160 - core_rise_cycle + 20, "after a core reset");
      require_checks(0, 8000, 0);
    endtask

    // Resets

    function void full_rate_everywhere();
      for (int s = 0; s < slice_count; s++) begin
        tags_clear(s);
        tags_add(s, 1);
        tags_add(s, 2);
        tags_add(s, 40);
        random_traffic(s, 100, 30, 5);
      end
    endfunction

    task test_reset_core();
      int target [16];
      int target_new [16];
      bit rejected;
      logic [31:0] data;
      int pair;
      int current;
      int other;
      int start;
      int errors_seen;
      int effects_seen;
      logic err;
      real offset;
      quiet_estimator();
      identity_everywhere();
      target_random(target, 100, 200, 60);
      expect_accepted(2, target, "profile 2 of slice 0");
      target_random(target, 100, 200, 60);
      expect_accepted(64 + 2, target, "profile 2 of slice 1");
      checkable_pattern(1, 1, '{2, 0, 0, 0, 0, 0, 0, 0}, 1, 1'b1, 1'b0);
      for (int s = 2; s < slice_count; s++)
        checkable_pattern(s, 1, '{2, 40, 0, 0, 0, 0, 0, 0}, 2, 1'b1, 1'b0);

      // Core reset in the middle of a refit. Slice 0 runs at full rate, so it
      // holds the new profile of pair 2 until two idle cycles let it write rows.
      checkable_pattern(0, 1, '{2, 0, 0, 0, 0, 0, 0, 0}, 1, 1'b0, 1'b0);
      wait_writes_closed();
      wait_core(200);
      target_random(target_new, 100, 200, 60);
      commit_target(2, target_new);
      wait_core(1500);
      pattern_clear(0);
      pattern_add(0, -1, 0, 1'b0);
      pattern_add(0, -1, 0, 1'b0);
      for (int k = 0; k < 40; k++)
        pattern_add(0, k % 4, 2, 1'b0);
      pattern_start(0);
      wait_core(10);
      full_rate_everywhere();
      @(negedge clk_core);
      set_core_reset(1'b0);
      core_reset_fell();
      wait_core(12);
      reg_expect_error(1'b0, A_ID, '0);
      reg_expect_error(1'b1, A_TGT_STAGE, 32'hFFFF_FFFF);
      reg_expect_error(1'b1, A_CTRL, 32'h0);
      reg_expect_error(1'b0, A_REFIT_LAST, '0);
      @(negedge clk_core);
      set_core_reset(1'b1);
      core_reset_rose();
      wait_core(100);

      // Reset values, then profiles from the kept targets
      reg_expect(A_CTRL, 32'h3);
      reg_expect(A_TGT_STAGE, 32'h0);
      reg_expect(A_REFIT_LAST, 32'h0);
      reg_expect(A_LOADED, 32'h0);
      reg_expect(A_REQUEST, 32'h0);
      reg_expect(A_STATUS, 32'h0);
      quiet_estimator();
      for (int s = 0; s < slice_count; s++)
        checkable_pattern(s, 1, '{2, 40, 0, 0, 0, 0, 0, 0}, 2, 1'b1, 1'b0);
      for (int s = 0; s < slice_count; s++) begin
        refit_command(64 * s + 1);
        await_refit(64 * s + 1, rejected);
        if (rejected || !factor_is_scaled_identity(128))
          fail($sformatf("pair %0d did not return to L = 128 I", 64 * s + 1));
      end
      refit_command(2);
      await_refit(2, rejected);
      check_factor(target_new, rejected, "pair 2 from the target committed before the reset");
      refit_command(64 + 2);
      await_refit(64 + 2, rejected);
      check_factor(target_copy[64 + 2], rejected, "pair 66 from the kept target");
      wait_writes_closed();
      wait_core(1000);

      // A commit that meets a core reset must take effect exactly when it is
      // answered without reg_err.
      pair = 192 + 5;
      target_diagonal(target, 512, 512, 512, 512);
      expect_accepted(pair, target, "pair 197 before the reset trials");
      current = 512;
      errors_seen = 0;
      effects_seen = 0;
      for (int trial = 0; trial < 7; trial++) begin
        other = current == 512 ? 2048 : 512;
        target_diagonal(target, other, other, other, other);
        stage_target(target);
        offset = 1.0 + 6.0 * trial;
        @(negedge clk_reg);
        set_port(1'b1, 1'b1, A_TGT_COMMIT, pair);
        start = reg_cycle;
        fork
          begin
            #(offset);
            set_core_reset(1'b0);
            core_reset_fell();
          end
        join_none
        do
          @(negedge clk_reg);
        while (seen_ack !== 1'b1 && reg_cycle - start < 40);
        err = seen_err;
        if (seen_ack !== 1'b1)
          fail("a commit that met a core reset got no reg_ack");
        set_port(1'b0, 1'b0, '0, '0);
        while (seen_ack !== 1'b0 && reg_cycle - start < 60)
          @(negedge clk_reg);
        wait (rst_core_n == 1'b0);
        wait_core(60);
        @(negedge clk_core);
        set_core_reset(1'b1);
        core_reset_rose();
        wait_core(20);
        quiet_estimator();
        if (err === 1'b0) begin
          effects_seen = effects_seen + 1;
          current = other;
        end
        else
          errors_seen = errors_seen + 1;
        refit_command(pair);
        await_refit(pair, rejected);
        if (rejected || !factor_is_scaled_identity(current == 512 ? 128 : 256))
          fail($sformatf("reset trial %0d (reset %0.1f ns after the request): reg_err %0b, but the factor shows %0d on the diagonal",
                         trial, offset, err, coefficient({factor_words[2], factor_words[1], factor_words[0]}, 0, 0)));
      end
      $display("commit across a core reset: %0d took effect without error, %0d were answered with reg_err", effects_seen, errors_seen);

      // First access after a core reset. We release the reset 4.5 core cycles
      // before the register edge that samples the request.
      full_rate_everywhere();
      @(negedge clk_core);
      set_core_reset(1'b0);
      core_reset_fell();
      wait_core(40);
      @(negedge clk_reg);
      set_port(1'b1, 1'b0, A_ID, '0);
      start = reg_cycle;
      #(5.0 - 4.5 * core_period_ns);
      if ($realtime - core_edge_time < 0.03 || core_edge_time + core_period_ns - $realtime < 0.03)
        #0.06;
      set_core_reset(1'b1);
      core_reset_rose();
      do
        @(negedge clk_reg);
      while (seen_ack !== 1'b1 && reg_cycle - start < 40);
      if (seen_ack !== 1'b1 || seen_err !== 1'b0 || seen_rdata !== ID_VALUE)
        fail($sformatf("the first access after a core reset gave ack %b, err %b, data 0x%08h", seen_ack, seen_err, seen_rdata));
      else if (reg_cycle - start < 3 || reg_cycle - start > 8)
        fail($sformatf("reg_ack came %0d register cycles after reg_req rose", reg_cycle - start));
      set_port(1'b0, 1'b0, '0, '0);
      while (seen_ack !== 1'b0 && reg_cycle - start < 60)
        @(negedge clk_reg);
      reg_write(A_CTRL, 32'h2);
      reg_expect(A_CTRL, 32'h2);
      wait_core(300);

      valid_map_sweep(0, 2);
      require_checks(500, 1000, 2000);
    endtask

    // Stale SRAM contents after power-up

    // Every factor and target SRAM takes the run's +fill_256x32 and
    // +fill_256x128 words at every address once the power-up reset holds every
    // level: the models load them at the falling edge after the +fill_edge-th
    // clk_core edge, with rst_core_n still low. Writes made before that edge
    // (a random power-up state, a commit acknowledged before the reset, a held
    // factor row) are overwritten, and none may follow until the first commit.
    // We check that nothing reads as loaded and every sample passes unchanged
    // until then, that the stale rows would have changed the samples of tags
    // that are still not loaded, and that every pair never committed still
    // holds the stale target: pair 40 of each slice is refitted alone and its
    // factor read back, then every other such pair is refitted and its samples
    // must go through the same factor.
    task test_stale_memory();
      logic [31:0] factor_fill;
      logic [127:0] target_fill;
      int fill_edge;
      int held_edge;
      int stale;
      int target [16];
      int passed_before;
      int known;
      int changed;
      int yi;
      int yq;
      int rails;
      int stale_target [16];
      bit rejected;
      sample_t sample;
      logic [31:0] stale_factor [12];
      logic [31:0] last;
      logic [31:0] rejects;
      logic [31:0] word;
      bit committed [256];
      int refit_version [256];
      int refits_before;
      int batch;
      int deadline;
      int pair;
      int tags [8];
      int count;
      int check_from;
      int row_checks [4][64][4];
      int missed;
      if (!$value$plusargs("fill_256x32=%h", factor_fill) || !$value$plusargs("fill_256x128=%h", target_fill)) begin
        fail("the run gives no +fill_256x32 or +fill_256x128 contents");
        return;
      end
      $display("stale contents: factor word 0x%08h, target word 0x%032h", factor_fill, target_fill);

      // The interface's reset table: every level holds its reset from the 5th
      // clk_core edge after rst_core_n falls.
      held_edge = 5;
      if (!$value$plusargs("fill_edge=%d", fill_edge)) begin
        fail("the run gives no +fill_edge, so the SRAM models load their words at time 0");
        return;
      end
      if (fill_edge < held_edge || fill_edge >= core_rise_cycle - core_fall_cycle)
        fail($sformatf("the SRAM models load their words after clk_core edge %0d of the power-up reset, outside edges %0d to %0d",
                       fill_edge, held_edge, core_rise_cycle - core_fall_cycle - 1));
      $display("stale contents loaded after clk_core edge %0d of the power-up reset, which rst_core_n holds for %0d edges",
               fill_edge, core_rise_cycle - core_fall_cycle);

      // Each 96-bit row is three equal words, whatever the bank order.
      stale = new_version();
      for (int r = 0; r < row_count; r++)
        version_rows[stale][r] = {factor_fill, factor_fill, factor_fill};
      version_known[stale] = 1'b1;
      if (unit_column(version_rows[stale][0]) >= 0 || row_is_zero(version_rows[stale][0]))
        fail("the factor word gives a zero or unit row, which hides a stale read");

      // Every tag and antenna of every slice, at full rate, with the estimator
      // and the refit engine enabled from reset
      for (int w = 0; w < map_word_count; w++)
        reg_expect(A_LOADED + w[11:0], 32'h0);
      for (int phase = 0; phase < 4; phase++) begin
        for (int s = 0; s < slice_count; s++) begin
          pattern_clear(s);
          for (int tag = 0; tag < profile_count; tag++)
            pattern_add(s, (tag + phase + s) % 4, tag, 1'b0);
          pattern_start(s);
        end
        wait_core(2 * profile_count);
      end
      check_reset_values();
      settle();
      passed_before = checked_pass;
      $display("before the first commit: %0d samples passed unchanged", passed_before);
      if (passed_before < 2000)
        fail($sformatf("only %0d samples were checked before the first commit", passed_before));

      // First profile of each slice, then the identity that shows the noise
      quiet_estimator();
      for (int s = 0; s < slice_count; s++) begin
        tags_clear(s);
        tags_add(s, 1);
        tags_add(s, 2);
        tags_add(s, 40);
        tags_add(s, 63);
        random_traffic(s, 70, 30, 10);
      end
      target_random(target, 100, 200, 60);
      expect_accepted(2, target, "first profile after power-up, pair 2");
      check_map_bit(A_LOADED, 2);
      for (int s = 1; s < slice_count; s++) begin
        target_random(target, 100, 200, 60);
        expect_accepted(64 * s + 2, target, $sformatf("first profile of slice %0d after power-up", s));
      end
      identity_everywhere();
      for (int s = 0; s < slice_count; s++) begin
        committed[64 * s + 1] = 1'b1;
        committed[64 * s + 2] = 1'b1;
      end
      for (int w = 0; w < map_word_count; w++)
        reg_expect(A_LOADED + w[11:0], w % 2 == 0 ? 32'h6 : 32'h0);
      wait_writes_closed();

      // Loaded and stale tags side by side
      for (int s = 0; s < slice_count; s++)
        checkable_pattern(s, 1, '{2, 40, 63, 0, 0, 0, 0, 0}, 3, 1'b1, 1'b0);
      wait_core(2000);
      for (int s = 0; s < slice_count; s++)
        traffic_off(s);
      wait_core(20);
      foreach (records[k])
        learn_from(records[k]);
      known = 0;
      changed = 0;
      foreach (records[k]) begin
        sample = records[k];
        if (sample.old_version == PASS_VERSION && sample.new_version < 0 && sample.frame >= 0
            && predict(sample.slice, stale, sample.ant, sample.frame, sample.xi, sample.xq, yi, yq, rails)) begin
          known = known + 1;
          if (yi != sample.xi || yq != sample.xq)
            changed = changed + 1;
        end
      end
      $display("stale rows would have changed %0d of %0d samples of unloaded tags", changed, known);
      if (known < 500 || changed * 100 < known * 95)
        fail($sformatf("the stale rows would have changed only %0d of %0d samples", changed, known));

      // A refit of a pair that was never committed takes the stale target.
      // Both target SRAMs hold the same word, so values 8 to 15 repeat values
      // 0 to 7 and the diagonal words must lie near the top of their range for
      // the target to be a covariance.
      for (int k = 0; k < target_value_count; k++) begin
        if (k < 4)
          stale_target[k] = int'(target_fill[16 * (k % 8) +: 16]);
        else
          stale_target[k] = int'($signed(target_fill[16 * (k % 8) +: 16]));
      end
      for (int s = 0; s < slice_count; s++) begin
        refit_command(64 * s + 40);
        await_refit(64 * s + 40, rejected);
        check_factor(stale_target, rejected, $sformatf("stale target of pair %0d", 64 * s + 40));
        if (rejected)
          fail($sformatf("the stale target of pair %0d was rejected", 64 * s + 40));
        if (s == 0)
          stale_factor = factor_words;
        else if (factor_words != stale_factor)
          fail($sformatf("the stale target of pair %0d gave another factor than pair 40", 64 * s + 40));
        committed[64 * s + 40] = 1'b1;
      end

      // Every other pair that was never committed, requested back to back
      refits_before = refits_seen;
      batch = 0;
      for (int p = 0; p < 256; p++) begin
        refit_version[p] = -1;
        if (!committed[p]) begin
          refit_command(p);
          refit_version[p] = pending_version[p / 64][p % 64];
          batch = batch + 1;
        end
      end
      deadline = core_cycle + 200000;
      do begin
        reg_read(A_REFIT_LAST, last);
      end while (int'(last[31:16]) - refits_before < batch && core_cycle < deadline);
      wait_refits_idle();
      $display("stale targets refitted back to back: %0d of %0d requested pairs", refits_seen - refits_before, batch);
      if (refits_seen - refits_before != batch)
        fail($sformatf("%0d refits finished for %0d requested pairs", refits_seen - refits_before, batch));
      reg_read(A_REFIT_REJECTS, rejects);
      if (int'(rejects[15:0]) != rejects_seen)
        fail($sformatf("%0d stale targets were rejected, the last of them pair %0d",
                       int'(rejects[15:0]) - rejects_seen, rejects[23:16]));
      for (int w = 0; w < map_word_count; w++)
        reg_expect(A_LOADED + w[11:0], 32'hFFFF_FFFF);
      for (int w = 0; w < factor_word_count; w++) begin
        reg_read(A_FACTOR + w[11:0], word);
        if (word !== stale_factor[w])
          fail($sformatf("FACTOR%0d reads 0x%08h after the stale refits, pair 40 gave 0x%08h", w, word, stale_factor[w]));
      end
      for (int p = 0; p < 256; p++) begin
        if (refit_version[p] >= 0) begin
          for (int r = 0; r < row_count; r++)
            version_rows[refit_version[p]][r] = {stale_factor[3 * r + 2], stale_factor[3 * r + 1], stale_factor[3 * r]};
          version_known[refit_version[p]] = 1'b1;
          confirm_write(p / 64, p % 64);
        end
      end
      wait_writes_closed();

      // Samples of every stale pair, seven tags at a time beside the identity
      check_from = core_cycle;
      for (int first = 0; first < profile_count; first = first + 7) begin
        for (int s = 0; s < slice_count; s++) begin
          count = 0;
          for (int t = first; t < first + 7 && t < profile_count; t++) begin
            if (refit_version[64 * s + t] >= 0) begin
              tags[count] = t;
              count = count + 1;
            end
          end
          if (count > 0)
            checkable_pattern(s, 1, tags, count, 1'b1, 1'b0);
          else
            traffic_off(s);
        end
        wait_core(4 * 63);
      end
      for (int s = 0; s < slice_count; s++)
        traffic_off(s);
      wait_core(20);
      foreach (records[k])
        learn_from(records[k]);
      foreach (records[k]) begin
        sample = records[k];
        pair = 64 * sample.slice + sample.tag;
        if (sample.cycle >= check_from && refit_version[pair] >= 0 && sample.old_version == refit_version[pair]
            && sample.new_version < 0 && sample.frame >= 0
            && predict(sample.slice, refit_version[pair], sample.ant, sample.frame, sample.xi, sample.xq, yi, yq, rails)
            && yi == sample.yi && yq == sample.yq)
          row_checks[sample.slice][sample.tag][sample.ant] = row_checks[sample.slice][sample.tag][sample.ant] + 1;
      end
      settle();
      missed = 0;
      for (int p = 0; p < 256; p++) begin
        for (int a = 0; a < row_count; a++) begin
          if (refit_version[p] >= 0 && row_checks[p / 64][p % 64][a] == 0) begin
            missed = missed + 1;
            if (missed <= 8)
              fail($sformatf("no sample of pair %0d, antenna %0d, was checked through the stale target's factor", p, a));
          end
        end
      end
      $display("stale factor checked on %0d pairs, %0d rows without a checked sample", batch, missed);
      if (missed > 8)
        fail($sformatf("%0d rows of stale pairs had no checked sample", missed));

      wait_writes_closed();
      for (int s = 0; s < slice_count; s++)
        checkable_pattern(s, 1, '{40, 63, 0, 0, 0, 0, 0, 0}, 2, 1'b1, 1'b0);
      wait_core(1000);
      for (int s = 0; s < slice_count; s++)
        traffic_off(s);
      wait_core(20);
      require_checks(300, 1000, passed_before + 500);
    endtask

    task test_reset_reg();
      int target [16];
      bit rejected;
      logic [31:0] loaded0;
      logic [31:0] loaded4;
      logic [31:0] data;
      int old_decim;
      int new_decim;
      int writes_landed;
      int start;
      quiet_estimator();
      identity_everywhere();
      target_random(target, 100, 200, 60);
      expect_accepted(2, target, "profile 2 of slice 0");
      target_random(target, 100, 200, 60);
      expect_accepted(128 + 2, target, "profile 2 of slice 2");
      checkable_pattern(0, 1, '{2, 0, 0, 0, 0, 0, 0, 0}, 1, 1'b1, 1'b0);
      checkable_pattern(2, 1, '{2, 0, 0, 0, 0, 0, 0, 0}, 1, 1'b1, 1'b0);
      checkable_pattern(1, 1, '{7, 0, 0, 0, 0, 0, 0, 0}, 1, 1'b1, 1'b0);
      checkable_pattern(3, 1, '{7, 0, 0, 0, 0, 0, 0, 0}, 1, 1'b0, 1'b0);
      reg_write(A_SEED, 32'h5EED_1234);
      reg_write(A_DECIM, 32'd5);
      reg_write(A_EST_FRAMES, 32'd9);
      reg_write(A_EST_TOL, 32'h1357);
      reg_write(A_EST_DWELL_FRAMES, 32'h0055);
      reg_write(A_EST_DWELL_KCYCLES, 32'h0066);
      reg_write(A_TGT_STAGE + 12'd3, 32'hCAFE_F00D);
      reg_write(A_CTRL, 32'h0);
      reg_read(A_LOADED, loaded0);
      reg_read(A_LOADED + 12'd4, loaded4);
      if (loaded0 !== 32'h6 || loaded4 !== 32'h6)
        fail($sformatf("loaded map reads 0x%08h and 0x%08h, expected 0x6 in both", loaded0, loaded4));

      // Register reset at each phase of a write
      old_decim = 5;
      writes_landed = 0;
      for (int trial = 0; trial < 8; trial++) begin
        new_decim = (old_decim + 1) % 8;
        @(negedge clk_reg);
        set_port(1'b1, 1'b1, A_DECIM, new_decim);
        repeat (trial)
          @(negedge clk_reg);
        set_reg_reset(1'b0);
        reg_fall_cycle = reg_cycle;
        set_port(1'b0, 1'b0, '0, '0);
        repeat (8)
          @(negedge clk_reg);
        set_reg_reset(1'b1);
        reg_rise_cycle = reg_cycle;
        repeat (4)
          @(negedge clk_reg);

        // Request first sampled at the 5th edge
        set_port(1'b1, 1'b0, A_DECIM, '0);
        start = reg_cycle;
        do
          @(negedge clk_reg);
        while (seen_ack !== 1'b1 && reg_cycle - start < 40);
        data = seen_rdata;
        if (seen_ack !== 1'b1 || seen_err !== 1'b0)
          fail($sformatf("register reset trial %0d: the first access after the reset got ack %b, err %b", trial, seen_ack, seen_err));
        else if (reg_cycle - start < 3 || reg_cycle - start > 8)
          fail($sformatf("register reset trial %0d: reg_ack came %0d cycles after reg_req", trial, reg_cycle - start));
        else if (data != old_decim && data != new_decim)
          fail($sformatf("register reset trial %0d: DECIM reads %0d, neither the old %0d nor the new %0d", trial, data, old_decim, new_decim));
        else begin
          if (data == new_decim)
            writes_landed = writes_landed + 1;
          old_decim = data;
        end
        set_port(1'b0, 1'b0, '0, '0);
        while (seen_ack !== 1'b0 && reg_cycle - start < 60)
          @(negedge clk_reg);
      end

      $display("register reset during a write: %0d of 8 writes took effect", writes_landed);

      // Request raised while the port is in reset
      @(negedge clk_reg);
      set_reg_reset(1'b0);
      reg_fall_cycle = reg_cycle;
      repeat (6)
        @(negedge clk_reg);
      set_reg_reset(1'b1);
      reg_rise_cycle = reg_cycle;
      @(negedge clk_reg);
      set_port(1'b1, 1'b0, A_SEED, '0);
      do
        @(negedge clk_reg);
      while (seen_ack !== 1'b1 && reg_cycle - reg_rise_cycle < 40);
      if (seen_ack !== 1'b1 || seen_err !== 1'b0 || seen_rdata !== 32'h5EED_1234)
        fail($sformatf("a request held through the register reset gave ack %b, err %b, data 0x%08h", seen_ack, seen_err, seen_rdata));
      else if (reg_cycle - (reg_rise_cycle + 4) < 3 || reg_cycle - (reg_rise_cycle + 4) > 8)
        fail($sformatf("a request held through the register reset was answered %0d cycles after the 5th edge", reg_cycle - reg_rise_cycle - 5));
      set_port(1'b0, 1'b0, '0, '0);
      while (seen_ack !== 1'b0 && reg_cycle - reg_rise_cycle < 60)
        @(negedge clk_reg);

      // Kept core state and configuration
      reg_expect(A_CTRL, 32'h0);
      reg_expect(A_SEED, 32'h5EED_1234);
      reg_expect(A_EST_FRAMES, 32'd9);
      reg_expect(A_EST_TOL, 32'h1357);
      reg_expect(A_EST_DWELL_FRAMES, 32'h0055);
      reg_expect(A_EST_DWELL_KCYCLES, 32'h0066);
      reg_expect(A_TGT_STAGE + 12'd3, 32'hCAFE_F00D);
      reg_expect(A_LOADED, loaded0);
      reg_expect(A_LOADED + 12'd4, loaded4);
      reg_expect(A_DECIM, old_decim);
      wait_core(500);
      require_checks(500, 1000, 0);
    endtask

    task test_reset_bus();
      int holds [4];
      logic [31:0] seed;
      quiet_estimator();
      load_identity(1);
      one_tag_pattern(0, 40);
      for (int s = 1; s < slice_count; s++)
        passing_traffic(s, 80);
      wait_writes_closed();
      holds = '{6, 7, 12, 40};
      foreach (holds[k]) begin
        seed = random32();
        fork
          bus_reset(holds[k]);
          begin
            reg_expect(A_ID, ID_VALUE);
            reg_write(A_SEED, seed);
            reg_expect(A_SEED, seed);
          end
        join
        repeat (30)
          @(negedge clk_bus);
      end
      wait_core(300);
      if (bus_zero_checked < 40)
        fail("nbr_out was hardly checked in bus reset");
      require_checks(0, 500, 500);
    endtask

    // Sustained workload

    task test_workload();
      int target [16];
      bit rejected;
      int full_start;
      int full_cycles;
      int fading_cycles;
      int fading_start;
      int slowest;
      int latency;
      real from_ns;
      quiet_estimator();
      reg_write(A_EST_TOL, 32'hFFFF);
      reg_write(A_EST_FRAMES, 32'd4);
      identity_everywhere();
      for (int s = 0; s < slice_count; s++) begin
        target_random(target, 300, 900, 250);
        expect_accepted(64 * s + 2, target, "workload profile 2");
      end
      target_random(target, 100, 300, 100);
      expect_accepted(3, target, "workload profile 3 of slice 0");
      wait_core(100);

      // Latency probe into an idle block
      for (int s = 0; s < slice_count; s++) begin
        pattern_clear(s);
        pattern_add(s, 0, 2, 1'b0);
        for (int k = 0; k < 31; k++)
          pattern_add(s, -1, 0, 1'b0);
        probe_state[s] = 1;
      end
      wait_core(20);
      for (int s = 0; s < slice_count; s++)
        pattern_start(s);
      wait_core(20);
      for (int s = 0; s < slice_count; s++)
        traffic_off(s);
      latency = 0;
      for (int s = 0; s < slice_count; s++) begin
        if (probe_state[s] != 3)
          fail($sformatf("slice %0d: the latency probe never came out", s));
        else if (probe_latency[s] > latency)
          latency = probe_latency[s];
      end

      // Full rate on every slice
      reg_write(A_CTRL, 32'h3);
      from_ns = $realtime;
      checkable_pattern(0, 1, '{2, 3, 40, 0, 0, 0, 0, 0}, 3, 1'b0, 1'b0);
      for (int s = 1; s < slice_count; s++)
        checkable_pattern(s, 1, '{2, 40, 0, 0, 0, 0, 0, 0}, 2, 1'b0, 1'b0);
      full_cycles = 4000;
      full_start = core_cycle + 16;
      window_from = full_start + 8;
      window_to = window_from + full_cycles;
      wait_core(full_cycles + 40);
      slowest = window_count[0];
      for (int s = 1; s < slice_count; s++)
        if (window_count[s] < slowest)
          slowest = window_count[s];

      // Fading engine's rate, with a refit in flight
      fading_start = core_cycle;
      for (int s = 0; s < slice_count; s++) begin
        tags_clear(s);
        tags_add(s, 1);
        tags_add(s, 2);
        tags_add(s, 1);
        tags_add(s, 40);
        if (s == 0)
          tags_add(s, 3);
        frame_traffic(s, RATE_FADING, 0);
      end
      wait_core(500);
      quiet_estimator();
      wait_refits_idle();
      target_random(target, 300, 900, 250);
      expect_accepted(192 + 2, target, "workload profile 2 of slice 3, rewritten");
      reg_write(A_CTRL, 32'h3);
      wait_core(2500);
      fading_cycles = core_cycle - fading_start;
      for (int s = 0; s < slice_count; s++)
        traffic_off(s);
      wait_core(20);
      $display("FIGURE samples_per_kcycle %0d", slowest * 1000 / full_cycles);
      $display("FIGURE latency_cycles %0d", latency);
      $display("FIGURE workload_from_ns %0d", int'(from_ns));
      $display("FIGURE workload_to_ns %0d", int'($realtime));
      $display("FIGURE cycles %0d", core_cycle);
      $display("workload: %0d full-rate cycles, %0d cycles at %0.1f%% valid", full_cycles, fading_cycles, 100.0 * fading_rate);
      if (slowest * 1000 / full_cycles < 1000)
        fail($sformatf("a slice gave %0d samples in %0d full-rate cycles", slowest, full_cycles));
      if (latency != 8)
        fail($sformatf("latency is %0d cycles, not 8", latency));
      quiet_estimator();
      wait_writes_closed();
      require_checks(3000, 3000, 1000);
    endtask
