// Self-checking testbench of lc_slice on its own ports
`timescale 1ns/1ps

module lc_slice_tb;

  // Profiles. The two unit profiles show the frame's noise vector, so every
  // other sample of the frame can be checked bit for bit.
  localparam int TAG_DIAGONAL = 1;
  localparam int TAG_FIRST = 2;
  localparam int TAG_FULL = 10;
  localparam int FULL_COUNT = 4;
  localparam int TAG_EMPTY = 40;

  localparam int MAX_CYCLES = 6000;
  localparam int MAX_FRAMES = 1000;
  localparam int LATENCY = 8;

  int run_seed = 1;
  real period_ns = 0.941176;
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;
  int error_count = 0;

  // Pins
  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic lnk_valid = 1'b0;
  logic [15:0] lnk_i = '0;
  logic [15:0] lnk_q = '0;
  logic [1:0] lnk_ant = '0;
  logic [5:0] lnk_tag = '0;
  logic fw_valid = 1'b0;
  logic [9:0] fw_addr = '0;
  logic [31:0] fw_data = '0;
  logic [1:0] cfg_slice_id = '0;
  logic [1:0] cfg_block_id = '0;
  logic [2:0] cfg_decim = '0;
  logic [31:0] cfg_seed = '0;
  logic cfg_reseed = 1'b0;
  wire imp_valid;
  wire [15:0] imp_i;
  wire [15:0] imp_q;
  wire [1:0] imp_ant;
  wire fw_busy;
  wire tap_valid;
  wire [1:0] tap_ant;
  wire [5:0] tap_tag;
  wire [15:0] tap_i;
  wire [15:0] tap_q;
  wire [1:0] scan_out;

  lc_slice dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .lnk_valid(lnk_valid),
    .lnk_i(lnk_i),
    .lnk_q(lnk_q),
    .lnk_ant(lnk_ant),
    .lnk_tag(lnk_tag),
    .imp_valid(imp_valid),
    .imp_i(imp_i),
    .imp_q(imp_q),
    .imp_ant(imp_ant),
    .fw_valid(fw_valid),
    .fw_addr(fw_addr),
    .fw_data(fw_data),
    .fw_busy(fw_busy),
    .tap_valid(tap_valid),
    .tap_ant(tap_ant),
    .tap_tag(tap_tag),
    .tap_i(tap_i),
    .tap_q(tap_q),
    .cfg_slice_id(cfg_slice_id),
    .cfg_block_id(cfg_block_id),
    .cfg_decim(cfg_decim),
    .cfg_seed(cfg_seed),
    .cfg_reseed(cfg_reseed),
    .scan_en(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out)
  );

  // Factor rows by tag, antenna and column
  int coefficient_re [64][4][4];
  int coefficient_im [64][4][4];
  bit profile_valid [64];

  // Link sums by the cycle in which they are driven
  bit sample_valid [MAX_CYCLES];
  int sample_ant [MAX_CYCLES];
  int sample_tag [MAX_CYCLES];
  int sample_xi [MAX_CYCLES];
  int sample_xq [MAX_CYCLES];
  int sample_frame [MAX_CYCLES];
  bit sample_tapped [MAX_CYCLES];
  bit sample_profile [MAX_CYCLES];
  bit reset_level [MAX_CYCLES];

  // What the outputs showed for each of them
  logic out_valid [MAX_CYCLES];
  logic [1:0] out_ant [MAX_CYCLES];
  logic [15:0] out_i [MAX_CYCLES];
  logic [15:0] out_q [MAX_CYCLES];
  logic shown_valid [MAX_CYCLES];
  logic [1:0] shown_ant [MAX_CYCLES];
  logic [5:0] shown_tag [MAX_CYCLES];
  logic [15:0] shown_i [MAX_CYCLES];
  logic [15:0] shown_q [MAX_CYCLES];

  // Noise vector of each frame, as the unit profiles show it
  int noise_re [MAX_FRAMES][4];
  int noise_im [MAX_FRAMES][4];
  bit noise_known [MAX_FRAMES][4];

  // Frame numbering as the tap sees it
  int frame_count = 0;
  int frame_index = -1;
  int frames_seen = 0;
  bit frame_tapped = 1'b0;

  typedef struct {
    int ant;
    int tag;
    bit rail;
  } planned_t;

  // Only drive_link writes rst_n, cfg_decim and the link pins, so that the
  // frame model sees exactly the levels of the next edge.
  planned_t plan [$];
  int cycle = 0;
  bit frames_wanted = 1'b0;
  bit reset_wanted = 1'b1;
  int decimation_wanted = 0;
  bit checking = 1'b0;

  // Counts of what was checked
  int checked_products = 0;
  int checked_units = 0;
  int checked_passing = 0;
  int checked_taps = 0;
  int untapped_with_noise = 0;
  int rails_seen = 0;

  // Messages and arithmetic

  function automatic void fail(string message);
    error_count = error_count + 1;
    if (error_count <= 40)
      $display("ERROR %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
  endfunction

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic int sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic int to_signed16(logic [15:0] value);
    return int'($signed(value));
  endfunction

  // Clock and outputs

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    #0.2;
    forever begin
      clk_core = 1'b1;
      #(high_ns);
      clk_core = 1'b0;
      #(period_ns - high_ns);
    end
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // The tap shows a sample one cycle before the output pins do.
  always @(negedge clk_core) begin
    if (cycle >= LATENCY && cycle - LATENCY < MAX_CYCLES) begin
      out_valid[cycle - LATENCY] = imp_valid;
      out_ant[cycle - LATENCY] = imp_ant;
      out_i[cycle - LATENCY] = imp_i;
      out_q[cycle - LATENCY] = imp_q;
    end
    if (cycle >= LATENCY - 1 && cycle - LATENCY + 1 < MAX_CYCLES) begin
      shown_valid[cycle - LATENCY + 1] = tap_valid;
      shown_ant[cycle - LATENCY + 1] = tap_ant;
      shown_tag[cycle - LATENCY + 1] = tap_tag;
      shown_i[cycle - LATENCY + 1] = tap_i;
      shown_q[cycle - LATENCY + 1] = tap_q;
    end
    if (cycle < MAX_CYCLES)
      drive_link();
  end

  // Rules of the interface, whole run. They hold from the second reset edge
  // on, once the pipeline's valid bits are clear.
  int reset_edges = 0;

  always @(posedge clk_core)
    if (!rst_n)
      reset_edges <= reset_edges + 1;

  always @(negedge clk_core)
    if (reset_edges >= 2)
      checking <= 1'b1;

  assert property (@(posedge clk_core) disable iff (!checking)
                   !tap_valid |-> $stable({tap_ant, tap_tag, tap_i, tap_q}))
    else fail("tap_ant, tap_tag, tap_i or tap_q changed while tap_valid was low");

  assert property (@(posedge clk_core) disable iff (!checking)
                   !imp_valid |-> $stable({imp_ant, imp_i, imp_q}))
    else fail("imp_ant, imp_i or imp_q changed while imp_valid was low");

  assert property (@(posedge clk_core) disable iff (!checking)
                   !rst_n |=> fw_busy)
    else fail("fw_busy was low in reset");

  // Link traffic

  function automatic void add_frame();
    planned_t entry;
    int full;
    int fillers;
    full = TAG_FULL + random_range(0, FULL_COUNT - 1);
    plan.push_back('{0, full, random_range(0, 3) == 0});
    plan.push_back('{1, TAG_DIAGONAL, 1'b0});
    plan.push_back('{2, TAG_DIAGONAL, 1'b0});
    plan.push_back('{3, TAG_DIAGONAL, 1'b0});
    plan.push_back('{1, TAG_FIRST, 1'b0});
    for (int ant = 1; ant < 4; ant++)
      plan.push_back('{ant, full, random_range(0, 3) == 0});
    fillers = random_range(0, 3);
    for (int k = 0; k < fillers; k++) begin
      entry.ant = random_range(0, 1) == 0 ? -1 : random_range(1, 3);
      entry.tag = TAG_EMPTY;
      entry.rail = 1'b0;
      plan.push_back(entry);
    end
  endfunction

  function automatic int sample_value(bit rail);
    case (random_range(0, 3))
      0: return rail ? 32767 - random_range(0, 300) : random_range(-20000, 20000);
      1: return rail ? -32768 + random_range(0, 300) : random_range(-20000, 20000);
      default: return random_range(-20000, 20000);
    endcase
  endfunction

  // One link sum a cycle, and the frame numbering that the tap follows
  function automatic void drive_link();
    planned_t entry;
    bit valid;
    entry = '{-1, 0, 1'b0};
    if (frames_wanted && plan.size() == 0)
      add_frame();
    if (plan.size() > 0)
      entry = plan.pop_front();
    rst_n = !reset_wanted;
    cfg_decim = 3'(decimation_wanted);
    valid = entry.ant >= 0;
    lnk_valid = valid;
    lnk_ant = valid ? entry.ant[1:0] : 2'(random_range(0, 3));
    lnk_tag = valid ? entry.tag[5:0] : 6'(random_range(0, 63));
    lnk_i = 16'(valid ? sample_value(entry.rail) : random_range(-32768, 32767));
    lnk_q = 16'(valid ? sample_value(entry.rail) : random_range(-32768, 32767));

    if (!rst_n) begin
      frame_count = 0;
      frame_index = -1;
      frame_tapped = 1'b0;
    end
    else if (valid && entry.ant == 0) begin
      frame_index = frames_seen;
      frames_seen = frames_seen + 1;
      frame_tapped = (frame_count & ((1 << cfg_decim) - 1)) == 0;
      frame_count = frame_count + 1;
    end

    reset_level[cycle] = rst_n;
    sample_valid[cycle] = valid;
    sample_ant[cycle] = entry.ant;
    sample_tag[cycle] = entry.tag;
    sample_xi[cycle] = to_signed16(lnk_i);
    sample_xq[cycle] = to_signed16(lnk_q);
    sample_frame[cycle] = frame_index;
    sample_tapped[cycle] = valid && frame_index >= 0 && frame_tapped;
    sample_profile[cycle] = valid && profile_valid[entry.tag];
  endfunction

  // Factor write port

  function automatic logic [31:0] factor_word(int tag, int word);
    logic [95:0] row;
    int r;
    r = word / 3;
    for (int column = 0; column < 4; column++)
      row[24 * column +: 24] = {12'(coefficient_im[tag][r][column]), 12'(coefficient_re[tag][r][column])};
    return row[32 * (word % 3) +: 32];
  endfunction

  // Twelve words in order, with gaps, a dropped word beyond 11 and a junk
  // profile field on the later words
  task automatic write_profile(int tag);
    int junk_at;
    int deadline;
    deadline = cycle + 50;
    while (fw_busy !== 1'b0 && cycle < deadline)
      @(negedge clk_core);
    if (fw_busy !== 1'b0)
      fail($sformatf("fw_busy stayed high before profile %0d", tag));
    junk_at = random_range(1, 11);
    for (int word = 0; word < 12; word++) begin
      if (word == junk_at) begin
        fw_valid = 1'b1;
        fw_addr = {6'(random_range(0, 63)), 4'(random_range(12, 15))};
        fw_data = random32();
        @(negedge clk_core);
      end
      if (word > 0 && random_range(0, 2) == 0) begin
        fw_valid = 1'b0;
        fw_addr = 10'(random32());
        fw_data = random32();
        @(negedge clk_core);
      end
      fw_valid = 1'b1;
      fw_addr = {word == 0 ? 6'(tag) : 6'(random_range(0, 63)), 4'(word)};
      fw_data = factor_word(tag, word);
      @(negedge clk_core);
    end
    fw_valid = 1'b0;
    deadline = cycle + 50;
    while (fw_busy !== 1'b0 && cycle < deadline)
      @(negedge clk_core);
    if (fw_busy !== 1'b0)
      fail($sformatf("fw_busy stayed high after profile %0d", tag));
    profile_valid[tag] = 1'b1;
  endtask

  task automatic write_profiles();
    for (int tag = 0; tag < 64; tag++)
      for (int r = 0; r < 4; r++)
        for (int column = 0; column < 4; column++) begin
          coefficient_re[tag][r][column] = 0;
          coefficient_im[tag][r][column] = 0;
        end
    for (int r = 1; r < 4; r++)
      coefficient_re[TAG_DIAGONAL][r][r] = 128;
    coefficient_re[TAG_FIRST][1][0] = 128;

    // Full rows, with no triangle and a complex diagonal. The last profile
    // has the largest codes, so its impairment reaches the rails.
    for (int k = 0; k < FULL_COUNT; k++)
      for (int r = 0; r < 4; r++)
        for (int column = 0; column < 4; column++) begin
          if (k == FULL_COUNT - 1) begin
            coefficient_re[TAG_FULL + k][r][column] = random_range(0, 1) == 0 ? -2048 : 2047;
            coefficient_im[TAG_FULL + k][r][column] = random_range(0, 1) == 0 ? -2048 : 2047;
          end
          else begin
            coefficient_re[TAG_FULL + k][r][column] = random_range(-2048, 2047);
            coefficient_im[TAG_FULL + k][r][column] = random_range(-2048, 2047);
          end
        end

    write_profile(TAG_DIAGONAL);
    write_profile(TAG_FIRST);
    for (int k = 0; k < FULL_COUNT; k++)
      write_profile(TAG_FULL + k);
  endtask

  // Resets and traffic phases

  task automatic reset_slice(int hold_cycles);
    reset_wanted = 1'b1;
    repeat (hold_cycles)
      @(negedge clk_core);
    reset_wanted = 1'b0;
    for (int tag = 0; tag < 64; tag++)
      profile_valid[tag] = 1'b0;
    repeat (4)
      @(negedge clk_core);
  endtask

  // The decimation may change in any cycle, also in that of an antenna-0 sample.
  task automatic traffic(int cycles, int decimation);
    decimation_wanted = decimation;
    frames_wanted = 1'b1;
    repeat (cycles)
      @(negedge clk_core);
  endtask

  // The last frame is sent whole, so that its noise is shown.
  task automatic drain();
    frames_wanted = 1'b0;
    while (plan.size() > 0)
      @(negedge clk_core);
    repeat (2 * LATENCY)
      @(negedge clk_core);
  endtask

  // Checks after the run

  // A sample is judged when the slice was out of reset from shortly before
  // it until it left.
  function automatic bit judged(int c);
    for (int k = c - 3; k <= c + LATENCY + 1; k++)
      if (k < 0 || k >= cycle - LATENCY - 1 || !reset_level[k])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void learn_noise();
    int frame;
    int column;
    int wi;
    int wq;
    for (int f = 0; f < MAX_FRAMES; f++)
      for (int j = 0; j < 4; j++)
        noise_known[f][j] = 1'b0;
    for (int c = 0; c < cycle - LATENCY - 1 && c < MAX_CYCLES; c++) begin
      if (!judged(c) || !sample_valid[c] || !sample_profile[c] || sample_frame[c] < 0)
        continue;
      if (sample_tag[c] == TAG_DIAGONAL)
        column = sample_ant[c];
      else if (sample_tag[c] == TAG_FIRST)
        column = 0;
      else
        continue;
      if (out_valid[c] !== 1'b1)
        continue;
      frame = sample_frame[c];
      wi = to_signed16(out_i[c]) - sample_xi[c];
      wq = to_signed16(out_q[c]) - sample_xq[c];
      if (wi < -2048 || wi > 2047 || wq < -2048 || wq > 2047)
        fail($sformatf("frame %0d: noise entry %0d is (%0d, %0d), outside 12 bits", frame, column, wi, wq));
      noise_re[frame][column] = wi;
      noise_im[frame][column] = wq;
      noise_known[frame][column] = 1'b1;
      checked_units = checked_units + 1;
    end
  endfunction

  // Impairment of a sample by the specification's datapath
  function automatic bit impairment(int c, output int ni, output int nq);
    longint sum_re;
    longint sum_im;
    int tag;
    int ant;
    int frame;
    tag = sample_tag[c];
    ant = sample_ant[c];
    frame = sample_frame[c];
    ni = 0;
    nq = 0;
    if (!sample_profile[c])
      return 1'b1;
    if (tag == TAG_DIAGONAL || tag == TAG_FIRST) begin
      if (frame < 0 || !noise_known[frame][tag == TAG_FIRST ? 0 : ant])
        return 1'b0;
      ni = noise_re[frame][tag == TAG_FIRST ? 0 : ant];
      nq = noise_im[frame][tag == TAG_FIRST ? 0 : ant];
      return 1'b1;
    end
    sum_re = 0;
    sum_im = 0;
    if (frame >= 0) begin
      for (int j = 0; j < 4; j++) begin
        if (!noise_known[frame][j])
          return 1'b0;
        sum_re = sum_re + longint'(coefficient_re[tag][ant][j]) * noise_re[frame][j]
                 - longint'(coefficient_im[tag][ant][j]) * noise_im[frame][j];
        sum_im = sum_im + longint'(coefficient_re[tag][ant][j]) * noise_im[frame][j]
                 + longint'(coefficient_im[tag][ant][j]) * noise_re[frame][j];
      end
    end
    ni = sat16((sum_re + 64) >>> 7);
    nq = sat16((sum_im + 64) >>> 7);
    return 1'b1;
  endfunction

  function automatic void check_samples();
    int ni;
    int nq;
    int yi;
    int yq;
    for (int c = 0; c < cycle - LATENCY - 1 && c < MAX_CYCLES; c++) begin
      if (!judged(c))
        continue;

      // Output pins
      if (out_valid[c] !== sample_valid[c]) begin
        fail($sformatf("link sum of cycle %0d (valid %0b) gave imp_valid %b", c, sample_valid[c], out_valid[c]));
        continue;
      end
      if (sample_valid[c] && out_ant[c] !== 2'(sample_ant[c]))
        fail($sformatf("link sum of cycle %0d: imp_ant %0d for antenna %0d", c, out_ant[c], sample_ant[c]));

      // Tap pins
      if (shown_valid[c] !== sample_tapped[c]) begin
        fail($sformatf("link sum of cycle %0d (frame %0d, tapped %0b) gave tap_valid %b",
                       c, sample_frame[c], sample_tapped[c], shown_valid[c]));
        continue;
      end
      if (sample_tapped[c] && (shown_ant[c] !== 2'(sample_ant[c]) || shown_tag[c] !== 6'(sample_tag[c])))
        fail($sformatf("link sum of cycle %0d: tap shows antenna %0d and tag %0d for %0d and %0d",
                       c, shown_ant[c], shown_tag[c], sample_ant[c], sample_tag[c]));
      if (!sample_valid[c])
        continue;

      // Impaired sample and tap value
      if (!impairment(c, ni, nq)) begin
        fail($sformatf("link sum of cycle %0d: the noise of frame %0d was not shown", c, sample_frame[c]));
        continue;
      end
      yi = sat16(longint'(sample_xi[c]) + ni);
      yq = sat16(longint'(sample_xq[c]) + nq);
      if (to_signed16(out_i[c]) != yi || to_signed16(out_q[c]) != yq)
        fail($sformatf("link sum of cycle %0d (antenna %0d, tag %0d, x = (%0d, %0d)) gave (%0d, %0d), expected (%0d, %0d)",
                       c, sample_ant[c], sample_tag[c], sample_xi[c], sample_xq[c],
                       to_signed16(out_i[c]), to_signed16(out_q[c]), yi, yq));
      else if (!sample_profile[c])
        checked_passing = checked_passing + 1;
      else if (sample_tag[c] >= TAG_FULL && sample_tag[c] < TAG_FULL + FULL_COUNT)
        checked_products = checked_products + 1;
      if (yi == 32767 || yi == -32768 || yq == 32767 || yq == -32768)
        rails_seen = rails_seen + 1;
      if (sample_tapped[c]) begin
        if (to_signed16(shown_i[c]) != ni || to_signed16(shown_q[c]) != nq)
          fail($sformatf("link sum of cycle %0d: tap shows (%0d, %0d), the impairment is (%0d, %0d)",
                         c, to_signed16(shown_i[c]), to_signed16(shown_q[c]), ni, nq));
        else
          checked_taps = checked_taps + 1;
      end
      else if (ni != 0 || nq != 0)
        untapped_with_noise = untapped_with_noise + 1;
    end
  endfunction

  // Run

  initial begin
    void'($value$plusargs("seed=%d", run_seed));
    random_state = random_state ^ (longint'(run_seed) * 64'h9E37_79B9_7F4A_7C15);
    for (int k = 0; k < 8; k++)
      void'(random32());
    for (int tag = 0; tag < 64; tag++)
      profile_valid[tag] = 1'b0;
    cfg_slice_id = 2'(random_range(0, 3));
    cfg_block_id = 2'(random_range(0, 3));
    cfg_seed = random32();

    // Power-up reset, held past the generators' flush
    reset_slice(12);
    write_profiles();
    traffic(400, 1);
    traffic(400, 2);
    traffic(400, 0);
    traffic(400, 3);
    traffic(400, 1);
    traffic(400, 5);
    drain();

    // A reset clears the profiles, and frames count from 0 again.
    reset_slice(10);
    traffic(200, 2);
    traffic(200, 1);
    drain();

    learn_noise();
    check_samples();
    $display("SUMMARY seed %0d: %0d products, %0d unit samples, %0d unchanged, %0d taps checked",
             run_seed, checked_products, checked_units, checked_passing, checked_taps);
    $display("SUMMARY seed %0d: %0d untapped samples with an impairment, %0d at a rail, %0d cycles",
             run_seed, untapped_with_noise, rails_seen, cycle);
    if (checked_products < 500 || checked_units < 500 || checked_passing < 200)
      fail("too few samples were checked");
    if (checked_taps < 300 || untapped_with_noise < 300 || rails_seen < 20)
      fail("too few taps, untapped impairments or rails were seen");
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

  initial begin
    real limit_ns;
    limit_ns = 0.941176;
    void'($value$plusargs("period_ns=%f", limit_ns));
    #(limit_ns * (MAX_CYCLES + 500));
    fail("watchdog: the run did not end in time");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
