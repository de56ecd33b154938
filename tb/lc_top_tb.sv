// Self-checking top-level testbench of lc_top
`timescale 1ns/1ps

module lc_top_tb;

  // Register map
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h001;
  localparam logic [11:0] A_SEED = 12'h002;
  localparam logic [11:0] A_RESEED = 12'h003;
  localparam logic [11:0] A_DECIM = 12'h004;
  localparam logic [11:0] A_EST_FRAMES = 12'h005;
  localparam logic [11:0] A_EST_TOL = 12'h006;
  localparam logic [11:0] A_EST_DWELL_FRAMES = 12'h007;
  localparam logic [11:0] A_EST_DWELL_KCYCLES = 12'h008;
  localparam logic [11:0] A_STATUS = 12'h009;
  localparam logic [11:0] A_REFIT_CMD = 12'h00A;
  localparam logic [11:0] A_TGT_COMMIT = 12'h00B;
  localparam logic [11:0] A_TGT_STAGE = 12'h010;
  localparam logic [11:0] A_REFIT_LAST = 12'h020;
  localparam logic [11:0] A_REFIT_REJECTS = 12'h021;
  localparam logic [11:0] A_EST_LAST = 12'h022;
  localparam logic [11:0] A_EST_COUNTS = 12'h023;
  localparam logic [11:0] A_FACTOR = 12'h030;
  localparam logic [11:0] A_LOADED = 12'h040;
  localparam logic [11:0] A_REQUEST = 12'h050;
  localparam logic [31:0] ID_VALUE = 32'h4C43_0001;

  // Traffic kinds
  localparam int SEQ_OFF = 0;
  localparam int SEQ_PATTERN = 1;
  localparam int SEQ_RANDOM = 2;
  localparam int SEQ_FRAMES = 3;
  localparam int RATE_FULL = 0;
  localparam int RATE_FADING = 1;
  localparam int RATE_PERCENT = 2;

  // Output expectation of a link sum
  localparam int CLASS_NONE = 0;
  localparam int CLASS_MAYBE = 1;
  localparam int CLASS_NORMAL = 2;

  localparam int MAX_VERSIONS = 2048;
  localparam int PASS_VERSION = 0;
  localparam int UNKNOWN_VERSION = 1;

  typedef struct packed {
    int slice;
    int cycle;
    int valid;
    int frame;
    int ant;
    int tag;
    int xi;
    int xq;
    int yi;
    int yq;
    int old_version;
    int new_version;
  } sample_t;

  // Run selection
  string test_name = "workload";
  int run_seed = 1;
  real core_period_ns = 0.941176;
  real watchdog_ns = 400000.0;

  // Clocks and their edge counts
  logic clk_core = 1'b0;
  logic clk_bus = 1'b0;
  logic clk_reg = 1'b0;
  int core_cycle = 0;
  int bus_cycle = 0;
  int reg_cycle = 0;
  real core_edge_time = 0.0;

  // Pins of the design, written by module processes only
  logic rst_core_n = 1'b1;
  logic rst_bus_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic [3:0] lnk_valid = '0;
  logic [63:0] lnk_i = '0;
  logic [63:0] lnk_q = '0;
  logic [7:0] lnk_ant = '0;
  logic [23:0] lnk_tag = '0;
  wire [3:0] imp_valid;
  wire [63:0] imp_i;
  wire [63:0] imp_q;
  wire [7:0] imp_ant;
  logic [527:0] nbr_in = '0;
  wire [527:0] nbr_out;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire reg_err;
  wire [31:0] reg_rdata;
  logic [1:0] cfg_block_id = 2'd0;
  logic scan_en = 1'b0;
  logic [12:0] scan_in = '0;
  wire [12:0] scan_out;

  lc_top dut (
    .clk_core(clk_core),
    .clk_bus(clk_bus),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_bus_n(rst_bus_n),
    .rst_reg_n(rst_reg_n),
    .lnk0_valid(lnk_valid[0]),
    .lnk0_i(lnk_i[15:0]),
    .lnk0_q(lnk_q[15:0]),
    .lnk0_ant(lnk_ant[1:0]),
    .lnk0_tag(lnk_tag[5:0]),
    .lnk1_valid(lnk_valid[1]),
    .lnk1_i(lnk_i[31:16]),
    .lnk1_q(lnk_q[31:16]),
    .lnk1_ant(lnk_ant[3:2]),
    .lnk1_tag(lnk_tag[11:6]),
    .lnk2_valid(lnk_valid[2]),
    .lnk2_i(lnk_i[47:32]),
    .lnk2_q(lnk_q[47:32]),
    .lnk2_ant(lnk_ant[5:4]),
    .lnk2_tag(lnk_tag[17:12]),
    .lnk3_valid(lnk_valid[3]),
    .lnk3_i(lnk_i[63:48]),
    .lnk3_q(lnk_q[63:48]),
    .lnk3_ant(lnk_ant[7:6]),
    .lnk3_tag(lnk_tag[23:18]),
    .imp0_valid(imp_valid[0]),
    .imp0_i(imp_i[15:0]),
    .imp0_q(imp_q[15:0]),
    .imp0_ant(imp_ant[1:0]),
    .imp1_valid(imp_valid[1]),
    .imp1_i(imp_i[31:16]),
    .imp1_q(imp_q[31:16]),
    .imp1_ant(imp_ant[3:2]),
    .imp2_valid(imp_valid[2]),
    .imp2_i(imp_i[47:32]),
    .imp2_q(imp_q[47:32]),
    .imp2_ant(imp_ant[5:4]),
    .imp3_valid(imp_valid[3]),
    .imp3_i(imp_i[63:48]),
    .imp3_q(imp_q[63:48]),
    .imp3_ant(imp_ant[7:6]),
    .nbr_in(nbr_in),
    .nbr_out(nbr_out),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_err(reg_err),
    .reg_rdata(reg_rdata),
    .cfg_block_id(cfg_block_id),
    .scan_en(scan_en),
    .scan_en_bus(scan_en),
    .scan_en_reg(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Outputs of the design as class code sees them
  logic [3:0] seen_valid;
  logic [63:0] seen_i;
  logic [63:0] seen_q;
  logic [7:0] seen_ant;
  logic [527:0] seen_bus;
  logic seen_ack;
  logic seen_err;
  logic [31:0] seen_rdata;

  always_comb begin
    seen_valid = imp_valid;
    seen_i = imp_i;
    seen_q = imp_q;
    seen_ant = imp_ant;
    seen_bus = nbr_out;
    seen_ack = reg_ack;
    seen_err = reg_err;
    seen_rdata = reg_rdata;
  end

  // Levels for the pin processes
  event pins_changed;
  event port_changed;
  logic core_reset_level = 1'b1;
  logic bus_reset_level = 1'b1;
  logic reg_reset_level = 1'b1;
  logic [1:0] block_id_level = 2'd0;
  logic port_request = 1'b0;
  logic port_write = 1'b0;
  logic [11:0] port_address = '0;
  logic [31:0] port_data = '0;
  logic drive_valid [4];
  logic [15:0] drive_i [4];
  logic [15:0] drive_q [4];
  logic [1:0] drive_ant [4];
  logic [5:0] drive_tag [4];
  logic [527:0] bus_drive = '0;

  // We keep loop bounds in variables, because the simulator unrolls constant
  // loops at every call site.
  int slice_count = 4;
  int profile_count = 64;
  int row_count = 4;
  int factor_word_count = 12;
  int stage_word_count = 8;
  int map_word_count = 8;
  int target_value_count = 16;
  int bus_word_count = 17;

  int error_count = 0;
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  // Edge counts at the last assertion and release of each reset
  int core_fall_cycle = 0;
  int core_rise_cycle = -1;
  int bus_fall_cycle = 0;
  int bus_rise_cycle = -1;
  int reg_fall_cycle = 0;
  int reg_rise_cycle = -1;

  // Factor versions. While a profile write is open, a sample may see the old
  // row or the new one.
  logic [95:0] version_rows [MAX_VERSIONS][4];
  bit version_known [MAX_VERSIONS];
  bit version_pass [MAX_VERSIONS];
  int version_next = 2;
  int current_version [4][64];
  int pending_version [4][64];
  int pending_idle_mark [4][64];
  bit pending_confirmed [4][64];
  int pending_confirm_cycle [4][64];
  int pending_confirm_idle [4][64];
  int pending_count [4];
  int idle_count [4];

  // Noise entries by slice and input cycle
  int noise_i [longint];
  int noise_q [longint];

  // Link traffic
  int seq_mode [4];
  int rate_mode [4];
  int valid_percent [4];
  int ant0_percent [4];
  int rail_percent [4];
  int tag_list [4][8];
  int tag_count [4];
  real fading_accumulator [4];
  real fading_rate = 0.92522;
  int pattern_length [4];
  int pattern_ant [4][64];
  int pattern_tag [4][64];
  bit pattern_rail [4][64];
  int pattern_position [4];
  int frame_ant [4];
  int frame_tag [4];

  // Scoreboard
  int frame_start [4];
  bit frame_reset_pending [4];
  sample_t history [4][16];
  sample_t records [$];
  bit hold_valid [4];
  logic [15:0] hold_i [4];
  logic [15:0] hold_q [4];
  logic [1:0] hold_ant [4];
  int output_count [4];
  int window_from = -1;
  int window_to = -1;
  int window_count [4];
  int probe_state [4];
  int probe_cycle [4];
  int probe_latency [4];

  // Results of the data checks
  int checked_pass = 0;
  int checked_unit = 0;
  int checked_product = 0;
  int checked_rail_high = 0;
  int checked_rail_low = 0;
  int checked_impairment_high = 0;
  int checked_impairment_low = 0;
  int unchecked = 0;
  int learned = 0;

  // Neighbour bus
  logic [527:0] bus_history [4];
  int bus_checked = 0;
  int bus_zero_checked = 0;

  // Register port
  event host_request;
  event host_done;
  bit host_write = 1'b0;
  logic [11:0] host_address = '0;
  logic [31:0] host_data = '0;
  logic [31:0] host_rdata = '0;
  logic host_err = 1'b0;
  logic previous_ack = 1'b0;
  logic previous_req = 1'b0;
  logic held_err = 1'b0;
  logic [31:0] held_rdata = '0;
  int register_accesses = 0;

  // Targets, refits and the factor model
  int target_copy [256][16];
  int refits_seen = 0;
  int rejects_seen = 0;
  logic [31:0] factor_words [12];
  real model_re [4][4];
  real model_im [4][4];
  bit model_zero_column [4];
  bit model_reject;
  bit model_clear;

  // We keep the procedures in one class so that each is compiled once, however
  // often the runs call it. They work on the module's signals and state.
  class lc_bench;

    // Messages and arithmetic

    function void fail(string message);
      error_count = error_count + 1;
      if (error_count <= 40)
        $display("ERROR %0.3f ns (core cycle %0d): %s", $realtime, core_cycle, message);
      if (error_count == 40)
        $display("ERROR further errors are counted but not printed");
    endfunction

    function void note(string message);
      $display("NOTE %0.3f ns: %s", $realtime, message);
    endfunction

    function int unsigned random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[63:32];
    endfunction

    function int random_range(int low, int high);
      return low + int'(random32() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (random32() % 100) < percent;
    endfunction

    function int sat16(longint value);
      if (value > 32767)
        return 32767;
      if (value < -32768)
        return -32768;
      return int'(value);
    endfunction

    function int to_signed16(logic [15:0] value);
      return int'($signed(value));
    endfunction

    function int absolute(int value);
      return value < 0 ? -value : value;
    endfunction

    function real real_abs(real value);
      return value < 0.0 ? -value : value;
    endfunction

    // Pins

    // Only module processes write the inputs of the design. Class code sets the
    // levels and wakes those processes, because the simulator does not follow a
    // write from class code into the logic that depends on it.
    function void set_core_reset(logic level);
      core_reset_level = level;
      -> pins_changed;
    endfunction

    function void set_bus_reset(logic level);
      bus_reset_level = level;
      -> pins_changed;
    endfunction

    function void set_reg_reset(logic level);
      reg_reset_level = level;
      -> pins_changed;
    endfunction

    function void set_block_id(logic [1:0] value);
      block_id_level = value;
      -> pins_changed;
    endfunction

    function void set_port(logic request, logic write, logic [11:0] address, logic [31:0] data);
      port_request = request;
      port_write = write;
      port_address = address;
      port_data = data;
      -> port_changed;
    endfunction

    // Factor versions and the noise stream

    function longint noise_key(int slice, int cycle);
      return longint'(slice) * 64'h1_0000_0000 + longint'(cycle);
    endfunction

    function int coefficient(logic [95:0] row, int column, bit imaginary);
      logic [11:0] field;
      field = row[24 * column + (imaginary ? 12 : 0) +: 12];
      return int'($signed(field));
    endfunction

    function int unit_column(logic [95:0] row);
      int found;
      found = -1;
      for (int j = 0; j < row_count; j++) begin
        if (coefficient(row, j, 0) == 128 && coefficient(row, j, 1) == 0) begin
          if (found >= 0)
            return -1;
          found = j;
        end
        else if (coefficient(row, j, 0) != 0 || coefficient(row, j, 1) != 0)
          return -1;
      end
      return found;
    endfunction

    function bit row_is_zero(logic [95:0] row);
      return row == '0;
    endfunction

    function int new_version();
      int version;
      version = version_next;
      version_next = version_next + 1;
      if (version_next >= MAX_VERSIONS) begin
        fail("bench ran out of factor versions");
        version_next = 2;
      end
      version_known[version] = 1'b0;
      version_pass[version] = 1'b0;
      return version;
    endfunction

    // Expected sample of one version. Bit 0 of rails tells that the impairment
    // itself saturates at the upper rail, bit 1 at the lower rail.
    function bit predict(int slice, int version, int ant, int frame, int xi, int xq,
                                   output int yi, output int yq, output int rails);
      logic [95:0] row;
      longint sum_i;
      longint sum_q;
      longint scaled_i;
      longint scaled_q;
      int cr;
      int ci;
      int wr;
      int wi;
      longint key;
      yi = xi;
      yq = xq;
      rails = 0;
      if (version_pass[version])
        return 1'b1;
      if (!version_known[version])
        return 1'b0;
      row = version_rows[version][ant];
      sum_i = 0;
      sum_q = 0;
      for (int j = 0; j < row_count; j++) begin
        cr = coefficient(row, j, 0);
        ci = coefficient(row, j, 1);
        if ((cr != 0 || ci != 0) && frame >= 0) begin
          key = noise_key(slice, frame - j);
          if (!noise_i.exists(key))
            return 1'b0;
          wr = noise_i[key];
          wi = noise_q[key];
          sum_i = sum_i + longint'(cr) * wr - longint'(ci) * wi;
          sum_q = sum_q + longint'(cr) * wi + longint'(ci) * wr;
        end
      end
      scaled_i = (sum_i + 64) >>> 7;
      scaled_q = (sum_q + 64) >>> 7;
      if (scaled_i > 32767 || scaled_q > 32767)
        rails = rails | 1;
      if (scaled_i < -32768 || scaled_q < -32768)
        rails = rails | 2;
      yi = sat16(longint'(xi) + sat16(scaled_i));
      yq = sat16(longint'(xq) + sat16(scaled_q));
      return 1'b1;
    endfunction

    function void open_write(int slice, int profile, int version);
      if (pending_version[slice][profile] >= 0) begin
        // A second write before the first one closes leaves the rows untracked.
        current_version[slice][profile] = UNKNOWN_VERSION;
        pending_count[slice] = pending_count[slice] - 1;
      end
      pending_version[slice][profile] = version;
      pending_idle_mark[slice][profile] = idle_count[slice];
      pending_confirmed[slice][profile] = 1'b0;
      pending_count[slice] = pending_count[slice] + 1;
    endfunction

    function void confirm_write(int slice, int profile);
      if (pending_version[slice][profile] < 0)
        return;
      pending_confirmed[slice][profile] = 1'b1;
      pending_confirm_cycle[slice][profile] = core_cycle;
      pending_confirm_idle[slice][profile] = idle_count[slice];
    endfunction

    function void close_writes(int slice);
      for (int p = 0; p < profile_count; p++) begin
        if (pending_version[slice][p] >= 0 && pending_confirmed[slice][p]
            && idle_count[slice] - pending_confirm_idle[slice][p] >= 8
            && core_cycle - pending_confirm_cycle[slice][p] >= 48) begin
          current_version[slice][p] = pending_version[slice][p];
          pending_version[slice][p] = -1;
          pending_count[slice] = pending_count[slice] - 1;
        end
      end
    endfunction

    function bit writes_open();
      return pending_count[0] + pending_count[1] + pending_count[2] + pending_count[3] > 0;
    endfunction

    // Link traffic

    function void traffic_off(int slice);
      seq_mode[slice] = SEQ_OFF;
    endfunction

    function void pattern_clear(int slice);
      seq_mode[slice] = SEQ_OFF;
      pattern_length[slice] = 0;
      pattern_position[slice] = 0;
    endfunction

    // An antenna of -1 gives an idle cycle.
    function void pattern_add(int slice, int ant, int tag, bit rail);
      pattern_ant[slice][pattern_length[slice]] = ant;
      pattern_tag[slice][pattern_length[slice]] = tag;
      pattern_rail[slice][pattern_length[slice]] = rail;
      pattern_length[slice] = pattern_length[slice] + 1;
    endfunction

    function void pattern_start(int slice);
      pattern_position[slice] = 0;
      seq_mode[slice] = SEQ_PATTERN;
    endfunction

    function void random_traffic(int slice, int valid_pct, int ant0_pct, int rail_pct);
      seq_mode[slice] = SEQ_RANDOM;
      rate_mode[slice] = RATE_PERCENT;
      valid_percent[slice] = valid_pct;
      ant0_percent[slice] = ant0_pct;
      rail_percent[slice] = rail_pct;
    endfunction

    function void frame_traffic(int slice, int rate, int valid_pct);
      seq_mode[slice] = SEQ_FRAMES;
      rate_mode[slice] = rate;
      valid_percent[slice] = valid_pct;
      rail_percent[slice] = 0;
      frame_ant[slice] = 0;
      fading_accumulator[slice] = 0.0;
    endfunction

    function void tags_clear(int slice);
      tag_count[slice] = 0;
    endfunction

    function void tags_add(int slice, int tag);
      tag_list[slice][tag_count[slice]] = tag;
      tag_count[slice] = tag_count[slice] + 1;
    endfunction

    function int pick_tag(int slice);
      if (tag_count[slice] == 0)
        return 63;
      return tag_list[slice][random_range(0, tag_count[slice] - 1)];
    endfunction

    function int sample_value(bit rail);
      int choice;
      if (!rail)
        return random_range(-20000, 20000);
      choice = random_range(0, 3);
      if (choice == 0)
        return 32767;
      if (choice == 1)
        return -32768;
      if (choice == 2)
        return 32767 - random_range(0, 400);
      return -32768 + random_range(0, 400);
    endfunction

    // A link sum captured from 7 edges before to 8 edges after rst_core_n falls
    // may or may not come out. Later ones are dropped up to the 6th edge after
    // the release, and from the 7th edge every link sum comes out again.
    function int core_class(int cycle);
      int edge_number;
      edge_number = cycle + 1;
      if (edge_number - core_fall_cycle >= -7) begin
        if (edge_number - core_fall_cycle <= 8)
          return CLASS_MAYBE;
        if (core_rise_cycle < core_fall_cycle || edge_number - core_rise_cycle <= 6)
          return CLASS_NONE;
      end
      return CLASS_NORMAL;
    endfunction

    function void drive_slice(int slice);
      bit valid;
      bit rail;
      int ant;
      int tag;
      int xi;
      int xq;
      sample_t sample;
      valid = 1'b0;
      rail = 1'b0;
      ant = 0;
      tag = 0;
      case (seq_mode[slice])
        SEQ_PATTERN: begin
          ant = pattern_ant[slice][pattern_position[slice]];
          tag = pattern_tag[slice][pattern_position[slice]];
          rail = pattern_rail[slice][pattern_position[slice]];
          valid = ant >= 0;
          pattern_position[slice] = (pattern_position[slice] + 1) % pattern_length[slice];
        end
        SEQ_RANDOM: begin
          valid = chance(valid_percent[slice]);
          ant = chance(ant0_percent[slice]) ? 0 : random_range(1, 3);
          tag = pick_tag(slice);
          rail = chance(rail_percent[slice]);
        end
        SEQ_FRAMES: begin
          if (rate_mode[slice] == RATE_FULL)
            valid = 1'b1;
          else if (rate_mode[slice] == RATE_FADING) begin
            fading_accumulator[slice] = fading_accumulator[slice] + fading_rate;
            if (fading_accumulator[slice] >= 1.0) begin
              fading_accumulator[slice] = fading_accumulator[slice] - 1.0;
              valid = 1'b1;
            end
          end
          else
            valid = chance(valid_percent[slice]);
          if (valid) begin
            ant = frame_ant[slice];
            if (ant == 0)
              frame_tag[slice] = pick_tag(slice);
            tag = frame_tag[slice];
            frame_ant[slice] = (ant + 1) % 4;
          end
        end
        default: valid = 1'b0;
      endcase
      xi = sample_value(rail);
      xq = sample_value(rail);
      if (!valid) begin
        // Idle cycles carry junk, which the slice must ignore.
        ant = random_range(0, 3);
        tag = random_range(0, 63);
        xi = random_range(-32768, 32767);
        xq = random_range(-32768, 32767);
      end
      drive_valid[slice] = valid;
      drive_ant[slice] = ant[1:0];
      drive_tag[slice] = tag[5:0];
      drive_i[slice] = xi[15:0];
      drive_q[slice] = xq[15:0];

      if (frame_reset_pending[slice] && core_rise_cycle > core_fall_cycle
          && core_cycle >= core_rise_cycle + 6) begin
        frame_start[slice] = -1;
        frame_reset_pending[slice] = 1'b0;
      end
      if (valid && ant == 0)
        frame_start[slice] = core_cycle;
      if (valid && probe_state[slice] == 1) begin
        probe_state[slice] = 2;
        probe_cycle[slice] = core_cycle;
      end

      sample.slice = slice;
      sample.cycle = core_cycle;
      sample.valid = valid;
      sample.frame = frame_start[slice];
      sample.ant = ant;
      sample.tag = tag;
      sample.xi = xi;
      sample.xq = xq;
      sample.yi = 0;
      sample.yq = 0;
      sample.old_version = current_version[slice][tag];
      sample.new_version = -1;
      if (pending_version[slice][tag] >= 0 && idle_count[slice] > pending_idle_mark[slice][tag])
        sample.new_version = pending_version[slice][tag];
      history[slice][core_cycle % 16] = sample;

      if (!valid)
        idle_count[slice] = idle_count[slice] + 1;
      if (pending_count[slice] > 0)
        close_writes(slice);
    endfunction

    function void check_slice(int slice);
      sample_t sample;
      int kind;
      logic out_valid;
      logic [15:0] out_i;
      logic [15:0] out_q;
      logic [1:0] out_ant;
      out_valid = seen_valid[slice];
      out_i = seen_i[16 * slice +: 16];
      out_q = seen_q[16 * slice +: 16];
      out_ant = seen_ant[2 * slice +: 2];
      if (core_cycle < 8)
        return;
      sample = history[slice][(core_cycle - 8) % 16];
      if (sample.cycle != core_cycle - 8)
        return;
      kind = core_class(sample.cycle);

      if (out_valid === 1'b1) begin
        output_count[slice] = output_count[slice] + 1;
        if (core_cycle >= window_from && core_cycle < window_to)
          window_count[slice] = window_count[slice] + 1;
        if (probe_state[slice] == 2) begin
          probe_latency[slice] = core_cycle - probe_cycle[slice];
          probe_state[slice] = 3;
        end
      end

      if (kind == CLASS_NORMAL && sample.valid != 0) begin
        if (out_valid !== 1'b1)
          fail($sformatf("slice %0d: no impaired sample 8 cycles after the link sum of cycle %0d", slice, sample.cycle));
        else if (out_ant !== sample.ant[1:0])
          fail($sformatf("slice %0d: antenna %0d out for %0d in (cycle %0d)", slice, out_ant, sample.ant, sample.cycle));
        else begin
          sample.yi = to_signed16(out_i);
          sample.yq = to_signed16(out_q);
          records.push_back(sample);
        end
      end
      else if (kind == CLASS_MAYBE) begin
        if (out_valid === 1'b1 && sample.valid == 0)
          fail($sformatf("slice %0d: impaired sample without a link sum (cycle %0d)", slice, sample.cycle));
        else if (out_valid === 1'b1 && out_ant !== sample.ant[1:0])
          fail($sformatf("slice %0d: antenna %0d out for %0d in near a reset", slice, out_ant, sample.ant));
      end
      else begin
        if (out_valid !== 1'b0)
          fail($sformatf("slice %0d: impaired sample valid with no link sum to match (cycle %0d, class %0d)", slice, sample.cycle, kind));
        else if (hold_valid[slice] && (out_i !== hold_i[slice] || out_q !== hold_q[slice] || out_ant !== hold_ant[slice]))
          fail($sformatf("slice %0d: data outputs changed while impN_valid is low", slice));
      end

      if (out_valid === 1'b1) begin
        hold_valid[slice] = kind == CLASS_NORMAL;
        hold_i[slice] = out_i;
        hold_q[slice] = out_q;
        hold_ant[slice] = out_ant;
      end
    endfunction

    function void core_step();
      for (int s = 0; s < slice_count; s++) begin
        check_slice(s);
        drive_slice(s);
      end
    endfunction

    // Noise learning and data checks

    function void learn_noise(int slice, int cycle, int wi, int wq);
      longint key;
      key = noise_key(slice, cycle);
      if (wi < -2048 || wi > 2047 || wq < -2048 || wq > 2047) begin
        fail($sformatf("slice %0d: Gaussian code (%0d, %0d) of cycle %0d is outside 12 bits", slice, wi, wq, cycle));
        return;
      end
      if (noise_i.exists(key)) begin
        if (noise_i[key] != wi || noise_q[key] != wq)
          fail($sformatf("slice %0d: noise entry of cycle %0d seen as (%0d, %0d) and as (%0d, %0d)",
                         slice, cycle, noise_i[key], noise_q[key], wi, wq));
        return;
      end
      noise_i[key] = wi;
      noise_q[key] = wq;
      learned = learned + 1;
    endfunction

    // Noise entry shown by a unit row
    function void learn_from(sample_t sample);
      int version;
      int column;
      version = sample.old_version;
      if (sample.new_version >= 0 || sample.frame < 0)
        return;
      if (version_pass[version] || !version_known[version])
        return;
      column = unit_column(version_rows[version][sample.ant]);
      if (column < 0)
        return;
      if (absolute(sample.xi) > 30000 || absolute(sample.xq) > 30000)
        return;
      learn_noise(sample.slice, sample.frame - column, sample.yi - sample.xi, sample.yq - sample.xq);
    endfunction

    function void check_record(sample_t sample);
      int yi;
      int yq;
      int rails;
      bit known;
      bit unknown;
      bit matched;
      int version;
      int expect_i;
      int expect_q;
      unknown = 1'b0;
      matched = 1'b0;
      expect_i = 0;
      expect_q = 0;
      for (int k = 0; k < 2; k++) begin
        version = k == 0 ? sample.old_version : sample.new_version;
        if (version >= 0) begin
          known = predict(sample.slice, version, sample.ant, sample.frame, sample.xi, sample.xq, yi, yq, rails);
          if (!known)
            unknown = 1'b1;
          else if (yi == sample.yi && yq == sample.yq) begin
            matched = 1'b1;
            if (version_pass[version] || row_is_zero(version_rows[version][sample.ant]) || sample.frame < 0)
              checked_pass = checked_pass + 1;
            else if (unit_column(version_rows[version][sample.ant]) >= 0)
              checked_unit = checked_unit + 1;
            else
              checked_product = checked_product + 1;
            if (yi == 32767 || yq == 32767)
              checked_rail_high = checked_rail_high + 1;
            if (yi == -32768 || yq == -32768)
              checked_rail_low = checked_rail_low + 1;
            if (rails[0])
              checked_impairment_high = checked_impairment_high + 1;
            if (rails[1])
              checked_impairment_low = checked_impairment_low + 1;
          end
          else begin
            expect_i = yi;
            expect_q = yq;
          end
        end
      end
      if (matched)
        return;
      if (unknown) begin
        unchecked = unchecked + 1;
        return;
      end
      fail($sformatf("slice %0d: link sum of cycle %0d (ant %0d, tag %0d, x = (%0d, %0d), frame from %0d) gave (%0d, %0d), expected (%0d, %0d)",
                     sample.slice, sample.cycle, sample.ant, sample.tag, sample.xi, sample.xq, sample.frame,
                     sample.yi, sample.yq, expect_i, expect_q));
    endfunction

    // Noise learning, then data checks
    function void settle();
      foreach (records[k])
        learn_from(records[k]);
      foreach (records[k])
        check_record(records[k]);
      records.delete();
    endfunction

    // Neighbour bus

    function logic [527:0] random_bus();
      logic [527:0] value;
      for (int k = 0; k < bus_word_count; k++)
        value[32 * k +: 32] = random32();
      return value;
    endfunction

    function void bus_step();
      int after_fall;
      after_fall = bus_cycle - bus_fall_cycle;
      if (bus_cycle >= 2) begin
        if (after_fall >= 5 && (bus_rise_cycle < bus_fall_cycle || bus_cycle <= bus_rise_cycle + 5)) begin
          if (seen_bus !== '0)
            fail($sformatf("nbr_out is not zero in bus reset (bus cycle %0d)", bus_cycle));
          bus_zero_checked = bus_zero_checked + 1;
        end
        else if (after_fall < 1 || after_fall > 4) begin
          if (seen_bus !== bus_history[(bus_cycle - 2) % 4])
            fail($sformatf("nbr_out differs from nbr_in two bus cycles earlier (bus cycle %0d)", bus_cycle));
          bus_checked = bus_checked + 1;
        end
      end
      bus_drive = random_bus();
      bus_history[bus_cycle % 4] = bus_drive;
    endfunction

    // Register port

    function void port_monitor();
      bit in_reset;
      in_reset = reg_cycle - reg_fall_cycle >= 5 && (reg_rise_cycle < reg_fall_cycle || reg_cycle <= reg_rise_cycle + 5);
      if (in_reset && seen_ack !== 1'b0)
        fail($sformatf("reg_ack is not low in register reset (register cycle %0d)", reg_cycle));
      if (reg_cycle - reg_fall_cycle > 8 && (reg_rise_cycle < reg_fall_cycle || reg_cycle > reg_rise_cycle)) begin
        if (seen_ack === 1'b1 && previous_ack !== 1'b1 && previous_req !== 1'b1)
          fail("reg_ack rose with no request");
        if (seen_ack !== 1'b1 && previous_ack === 1'b1 && previous_req === 1'b1 && reg_req === 1'b1 && rst_reg_n === 1'b1)
          fail("reg_ack fell while the request was held");
        if (seen_ack === 1'b1 && previous_ack === 1'b1 && (seen_err !== held_err || seen_rdata !== held_rdata))
          fail("reg_err or reg_rdata changed while reg_ack was high");
      end
      previous_ack = seen_ack;
      previous_req = reg_req;
      held_err = seen_err;
      held_rdata = seen_rdata;
    endfunction

    // Every register access runs here, so the task that the runs call stays small.
    task host_serve();
      int start;
      forever begin
        @(host_request);
        @(negedge clk_reg);
        set_port(1'b1, host_write, host_address, host_write ? host_data : random32());
        start = reg_cycle;
        do
          @(negedge clk_reg);
        while (seen_ack !== 1'b1 && reg_cycle - start < 40);
        host_rdata = seen_rdata;
        host_err = seen_err;
        if (seen_ack !== 1'b1) begin
          fail($sformatf("no reg_ack for the access to 0x%03h", host_address));
          host_err = 1'b1;
        end
        else if (reg_cycle - start < 3 || reg_cycle - start > 8)
          fail($sformatf("reg_ack came %0d register cycles after reg_req rose (3 to 8)", reg_cycle - start));
        set_port(1'b0, random32() % 2, random32(), random32());
        start = reg_cycle;
        while (seen_ack !== 1'b0 && reg_cycle - start < 16)
          @(negedge clk_reg);
        if (seen_ack !== 1'b0)
          fail($sformatf("reg_ack stayed high after the request to 0x%03h fell", host_address));
        register_accesses = register_accesses + 1;
        -> host_done;
      end
    endtask

    task reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                    output logic [31:0] rdata, output logic err);
      host_write = write;
      host_address = address;
      host_data = data;
      -> host_request;
      @(host_done);
      rdata = host_rdata;
      err = host_err;
    endtask

    task reg_write(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] rdata;
      logic err;
      reg_access(1'b1, address, data, rdata, err);
      if (err !== 1'b0)
        fail($sformatf("write to 0x%03h answered with reg_err", address));
    endtask

    task reg_read(input logic [11:0] address, output logic [31:0] data);
      logic err;
      reg_access(1'b0, address, '0, data, err);
      if (err !== 1'b0)
        fail($sformatf("read of 0x%03h answered with reg_err", address));
    endtask

    task reg_expect(input logic [11:0] address, input logic [31:0] expected);
      logic [31:0] data;
      reg_read(address, data);
      if (data !== expected)
        fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, data, expected));
    endtask

    task reg_expect_error(input bit write, input logic [11:0] address, input logic [31:0] data);
      logic [31:0] rdata;
      logic err;
      reg_access(write, address, data, rdata, err);
      if (err !== 1'b1)
        fail($sformatf("%s of 0x%03h gave no reg_err", write ? "write" : "read", address));
      if (!write && rdata !== '0)
        fail($sformatf("errored read of 0x%03h returned 0x%08h, not 0", address, rdata));
    endtask

    // Targets, refits and the factor model

    // Index of re(Tij) among the target values
    function int offdiag_index(int row, int column);
      if (row == 1)
        return 4;
      if (row == 2)
        return column == 0 ? 6 : 8;
      return column == 0 ? 10 : (column == 1 ? 12 : 14);
    endfunction

    task stage_target(input int target [16]);
      for (int w = 0; w < stage_word_count; w++)
        reg_write(A_TGT_STAGE + w[11:0], {target[2 * w + 1][15:0], target[2 * w][15:0]});
    endtask

    task commit_target(input int pair, input int target [16]);
      stage_target(target);
      target_copy[pair] = target;
      open_write(pair / 64, pair % 64, new_version());
      reg_write(A_TGT_COMMIT, pair);
    endtask

    task refit_command(input int pair);
      open_write(pair / 64, pair % 64, new_version());
      reg_write(A_REFIT_CMD, pair);
    endtask

    // Refit completion and factor read-back
    task await_refit(input int pair, output bit rejected);
      logic [31:0] last;
      logic [31:0] again;
      logic [31:0] rejects;
      int deadline;
      int slice;
      int profile;
      int version;
      slice = pair / 64;
      profile = pair % 64;
      deadline = core_cycle + 60000;
      rejected = 1'b0;
      forever begin
        reg_read(A_REFIT_LAST, last);
        if (int'(last[31:16]) != refits_seen) begin
          refits_seen = last[31:16];
          if (int'(last[7:0]) == pair)
            break;
        end
        if (core_cycle > deadline) begin
          fail($sformatf("refit of pair %0d did not finish", pair));
          return;
        end
      end
      rejected = last[8];
      for (int w = 0; w < factor_word_count; w++)
        reg_read(A_FACTOR + w[11:0], factor_words[w]);
      reg_read(A_REFIT_LAST, again);
      if (again[31:16] != last[31:16])
        fail("another refit finished while the factor registers were read");
      version = pending_version[slice][profile];
      if (rejected) begin
        rejects_seen = rejects_seen + 1;
        reg_read(A_REFIT_REJECTS, rejects);
        if (int'(rejects[15:0]) != rejects_seen || int'(rejects[23:16]) != pair)
          fail($sformatf("REFIT_REJECTS reads 0x%08h after rejecting pair %0d (%0d rejects so far)", rejects, pair, rejects_seen));
        if (version >= 0) begin
          version_pass[version] = version_pass[current_version[slice][profile]];
          version_known[version] = version_known[current_version[slice][profile]];
          for (int r = 0; r < row_count; r++)
            version_rows[version][r] = version_rows[current_version[slice][profile]][r];
        end
      end
      else if (version >= 0) begin
        for (int r = 0; r < row_count; r++)
          version_rows[version][r] = {factor_words[3 * r + 2], factor_words[3 * r + 1], factor_words[3 * r]};
        version_known[version] = 1'b1;
      end
      confirm_write(slice, profile);
    endtask

    function int round_coefficient(real value);
      int rounded;
      rounded = int'($floor(value + 0.5));
      if (rounded > 2047)
        return 2047;
      if (rounded < -2048)
        return -2048;
      return rounded;
    endfunction

    // Refit rules in floating point, A = 32 T and eps = 16
    function void factor_model(input int target [16]);
      real a_re [4][4];
      real a_im [4][4];
      real pivot;
      real theta;
      real ratio_sum;
      real s_re [4];
      real s_im [4];
      real margin;
      real limit;
      real magnitude;
      int index;
      for (int i = 0; i < row_count; i++) begin
        for (int j = 0; j < row_count; j++) begin
          a_re[i][j] = 0.0;
          a_im[i][j] = 0.0;
          model_re[i][j] = 0.0;
          model_im[i][j] = 0.0;
        end
        a_re[i][i] = 32.0 * target[i];
        model_zero_column[i] = 1'b0;
      end
      for (int i = 1; i < row_count; i++) begin
        for (int j = 0; j < i; j++) begin
          index = offdiag_index(i, j);
          a_re[i][j] = 32.0 * target[index];
          a_im[i][j] = 32.0 * target[index + 1];
        end
      end
      model_reject = 1'b0;
      model_clear = 1'b1;
      for (int j = 0; j < row_count; j++) begin
        pivot = a_re[j][j];
        ratio_sum = 0.0;
        for (int k = 0; k < j; k++) begin
          pivot = pivot - model_re[j][k] * model_re[j][k] - model_im[j][k] * model_im[j][k];
          if (model_re[k][k] > 0.0)
            ratio_sum = ratio_sum + (real_abs(model_re[j][k]) + real_abs(model_im[j][k])) / model_re[k][k];
        end
        theta = 16.0 * (1.0 + ratio_sum) * (1.0 + ratio_sum);
        for (int i = j + 1; i < row_count; i++) begin
          s_re[i] = a_re[i][j];
          s_im[i] = a_im[i][j];
          for (int k = 0; k < j; k++) begin
            s_re[i] = s_re[i] - (model_re[i][k] * model_re[j][k] + model_im[i][k] * model_im[j][k]);
            s_im[i] = s_im[i] - (model_im[i][k] * model_re[j][k] - model_re[i][k] * model_im[j][k]);
          end
        end
        margin = 0.2 * theta + 8.0;
        if (real_abs(pivot - theta) < margin || real_abs(pivot + theta) < margin)
          model_clear = 1'b0;
        if (pivot > theta) begin
          model_re[j][j] = $sqrt(pivot);
          for (int i = j + 1; i < row_count; i++) begin
            model_re[i][j] = s_re[i] / model_re[j][j];
            model_im[i][j] = s_im[i] / model_re[j][j];
          end
        end
        else if (pivot >= -theta) begin
          model_zero_column[j] = 1'b1;
          for (int i = j + 1; i < row_count; i++) begin
            limit = 2.0 * theta * (a_re[i][i] + theta);
            magnitude = s_re[i] * s_re[i] + s_im[i] * s_im[i];
            if (magnitude > 0.7 * limit && magnitude < 1.4 * limit)
              model_clear = 1'b0;
            if (magnitude > limit)
              model_reject = 1'b1;
          end
        end
        else
          model_reject = 1'b1;
        if (model_reject)
          break;
      end
    endfunction

    // Factor words against the model
    function void check_factor(input int target [16], input bit rejected, input string what);
      logic [95:0] row;
      int got_re;
      int got_im;
      int want_re;
      int want_im;
      factor_model(target);
      if (!model_clear)
        note($sformatf("%s: a pivot lies near its threshold, so only the form of the factor is checked", what));
      if (model_clear && rejected != model_reject) begin
        fail($sformatf("%s: target %s, expected %s", what, rejected ? "rejected" : "accepted", model_reject ? "rejected" : "accepted"));
        return;
      end
      if (rejected)
        return;
      for (int r = 0; r < row_count; r++) begin
        row = {factor_words[3 * r + 2], factor_words[3 * r + 1], factor_words[3 * r]};
        for (int j = 0; j < row_count; j++) begin
          got_re = coefficient(row, j, 0);
          got_im = coefficient(row, j, 1);
          want_re = round_coefficient(model_re[r][j]);
          want_im = round_coefficient(model_im[r][j]);
          if (j > r && (got_re != 0 || got_im != 0))
            fail($sformatf("%s: coefficient (%0d,%0d) above the diagonal is (%0d, %0d)", what, r, j, got_re, got_im));
          else if (j <= r && model_clear && model_zero_column[j] && (got_re != 0 || got_im != 0))
            fail($sformatf("%s: coefficient (%0d,%0d) of a zero column is (%0d, %0d)", what, r, j, got_re, got_im));
          else if (j <= r && model_clear && (absolute(got_re - want_re) > 1 || absolute(got_im - want_im) > 1))
            fail($sformatf("%s: coefficient (%0d,%0d) is (%0d, %0d), the exact factor rounds to (%0d, %0d)",
                           what, r, j, got_re, got_im, want_re, want_im));
        end
      end
    endfunction

    function void target_diagonal(output int target [16], input int d0, input int d1, input int d2, input int d3);
      for (int k = 0; k < target_value_count; k++)
        target[k] = 0;
      target[0] = d0;
      target[1] = d1;
      target[2] = d2;
      target[3] = d3;
    endfunction

    // Target of an integer lower factor, T = round(L L^H / 32)
    function void target_from_factor(output int target [16], input int lower_re [4][4], input int lower_im [4][4]);
      real sum_re;
      real sum_im;
      int index;
      for (int i = 0; i < row_count; i++) begin
        for (int j = 0; j <= i; j++) begin
          sum_re = 0.0;
          sum_im = 0.0;
          for (int k = 0; k <= j; k++) begin
            sum_re = sum_re + lower_re[i][k] * lower_re[j][k] + lower_im[i][k] * lower_im[j][k];
            sum_im = sum_im + lower_im[i][k] * lower_re[j][k] - lower_re[i][k] * lower_im[j][k];
          end
          if (i == j)
            target[i] = int'($floor(sum_re / 32.0 + 0.5));
          else begin
            index = offdiag_index(i, j);
            target[index] = int'($floor(sum_re / 32.0 + 0.5));
            target[index + 1] = int'($floor(sum_im / 32.0 + 0.5));
          end
        end
      end
    endfunction

    // Random full-rank target whose pivots lie far above their thresholds
    function void target_random(output int target [16], input int diagonal_low, input int diagonal_high, input int spread);
      int lower_re [4][4];
      int lower_im [4][4];
      for (int i = 0; i < row_count; i++) begin
        for (int j = 0; j < row_count; j++) begin
          lower_re[i][j] = 0;
          lower_im[i][j] = 0;
          if (j < i) begin
            lower_re[i][j] = random_range(-spread, spread);
            lower_im[i][j] = random_range(-spread, spread);
          end
        end
        lower_re[i][i] = random_range(diagonal_low, diagonal_high);
      end
      target_from_factor(target, lower_re, lower_im);
    endfunction

    // Rank-one target of a single interferer with the given antenna gains
    function void target_rank_one(output int target [16], input int gain_re [4], input int gain_im [4]);
      int lower_re [4][4];
      int lower_im [4][4];
      for (int i = 0; i < row_count; i++) begin
        for (int j = 0; j < row_count; j++) begin
          lower_re[i][j] = 0;
          lower_im[i][j] = 0;
        end
        lower_re[i][0] = gain_re[i];
        lower_im[i][0] = gain_im[i];
      end
      target_from_factor(target, lower_re, lower_im);
    endfunction

    // Target load, refit and factor check
    task load_target(input int pair, input int target [16], input string what, output bit rejected);
      commit_target(pair, target);
      await_refit(pair, rejected);
      check_factor(target, rejected, what);
    endtask

    function bit factor_is_scaled_identity(int diagonal);
      logic [95:0] row;
      for (int r = 0; r < row_count; r++) begin
        row = {factor_words[3 * r + 2], factor_words[3 * r + 1], factor_words[3 * r]};
        if (row != (96'(diagonal & 12'hFFF) << (24 * r)))
          return 1'b0;
      end
      return 1'b1;
    endfunction

    task load_identity(input int pair);
      int target [16];
      bit rejected;
      target_diagonal(target, 512, 512, 512, 512);
      commit_target(pair, target);
      await_refit(pair, rejected);
      if (rejected || !factor_is_scaled_identity(128))
        fail($sformatf("T = 512 I on pair %0d did not give L = 128 I exactly", pair));
      check_factor(target, rejected, "identity target");
    endtask

    // Resets and waits

    function void core_reset_fell();
      core_fall_cycle = core_cycle;
      for (int s = 0; s < slice_count; s++) begin
        for (int p = 0; p < profile_count; p++) begin
          current_version[s][p] = PASS_VERSION;
          pending_version[s][p] = -1;
        end
        pending_count[s] = 0;
        hold_valid[s] = 1'b0;
        frame_reset_pending[s] = 1'b1;
      end
      refits_seen = 0;
      rejects_seen = 0;
    endfunction

    function void core_reset_rose();
      core_rise_cycle = core_cycle;
    endfunction

    // Assertion and release at core falling edges
    task core_reset(input int hold_cycles);
      @(negedge clk_core);
      set_core_reset(1'b0);
      core_reset_fell();
      repeat (hold_cycles)
        @(negedge clk_core);
      set_core_reset(1'b1);
      core_reset_rose();
    endtask

    task bus_reset(input int hold_cycles);
      @(negedge clk_bus);
      set_bus_reset(1'b0);
      bus_fall_cycle = bus_cycle;
      repeat (hold_cycles)
        @(negedge clk_bus);
      set_bus_reset(1'b1);
      bus_rise_cycle = bus_cycle;
    endtask

    task wait_core(input int cycles);
      repeat (cycles)
        @(negedge clk_core);
    endtask

    // Wait for open profile writes
    task wait_writes_closed();
      int deadline;
      deadline = core_cycle + 20000;
      while (writes_open() && core_cycle < deadline)
        @(negedge clk_core);
      if (writes_open())
        fail("a profile write stayed open (the slice never had idle cycles?)");
    endtask

    // Power-up resets
    task power_up();
      for (int s = 0; s < slice_count; s++) begin
        seq_mode[s] = SEQ_OFF;
        rate_mode[s] = RATE_PERCENT;
        valid_percent[s] = 0;
        ant0_percent[s] = 25;
        rail_percent[s] = 0;
        tag_count[s] = 0;
        fading_accumulator[s] = 0.0;
        pattern_length[s] = 0;
        pattern_position[s] = 0;
        frame_ant[s] = 0;
        frame_tag[s] = 0;
        frame_start[s] = -1;
        frame_reset_pending[s] = 1'b0;
        hold_valid[s] = 1'b0;
        output_count[s] = 0;
        window_count[s] = 0;
        probe_state[s] = 0;
        probe_cycle[s] = 0;
        probe_latency[s] = -1;
        idle_count[s] = 0;
        pending_count[s] = 0;
        drive_valid[s] = 1'b0;
        drive_i[s] = '0;
        drive_q[s] = '0;
        drive_ant[s] = '0;
        drive_tag[s] = '0;
        for (int p = 0; p < profile_count; p++) begin
          current_version[s][p] = PASS_VERSION;
          pending_version[s][p] = -1;
        end
        for (int k = 0; k < 16; k++)
          history[s][k] = '0;
      end
      for (int k = 0; k < 4; k++)
        bus_history[k] = '0;
      version_known[PASS_VERSION] = 1'b1;
      version_pass[PASS_VERSION] = 1'b1;
      version_known[UNKNOWN_VERSION] = 1'b0;
      version_pass[UNKNOWN_VERSION] = 1'b0;
      #0.05;
      set_core_reset(1'b0);
      set_bus_reset(1'b0);
      set_reg_reset(1'b0);
      core_reset_fell();
      bus_fall_cycle = 0;
      reg_fall_cycle = 0;
      repeat (24)
        @(negedge clk_core);
      set_core_reset(1'b1);
      core_reset_rose();
      @(negedge clk_bus);
      set_bus_reset(1'b1);
      bus_rise_cycle = bus_cycle;
      @(negedge clk_reg);
      set_reg_reset(1'b1);
      reg_rise_cycle = reg_cycle;
      repeat (5)
        @(negedge clk_reg);
    endtask

    // Run control

    function void require_checks(int product, int unit, int pass);
      settle();
      if (checked_product < product)
        fail($sformatf("only %0d samples were checked bit-exactly through a factor product (at least %0d wanted)",
                       checked_product, product));
      if (checked_unit < unit)
        fail($sformatf("only %0d samples were checked through a unit row (at least %0d wanted)", checked_unit, unit));
      if (checked_pass < pass)
        fail($sformatf("only %0d samples were checked as passing unchanged (at least %0d wanted)", checked_pass, pass));
    endfunction

    task finish_run();
      settle();
      wait_core(20);
      settle();
      $display("SUMMARY %s: exact checks %0d through products, %0d through unit rows, %0d unchanged",
               test_name, checked_product, checked_unit, checked_pass);
      $display("SUMMARY %s: %0d at the upper rail, %0d at the lower rail, %0d not decidable, %0d noise entries learned",
               test_name, checked_rail_high, checked_rail_low, unchecked, learned);
      $display("SUMMARY %s: %0d with the impairment at the upper rail, %0d at the lower rail",
               test_name, checked_impairment_high, checked_impairment_low);
      $display("SUMMARY %s: %0d register accesses, %0d bus cycles compared, %0d bus cycles checked zero, %0d core cycles",
               test_name, register_accesses, bus_checked, bus_zero_checked, core_cycle);
      if (bus_checked < 100)
        fail("the bus was hardly checked");
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL (%0d errors)", error_count);
      $finish;
    endtask

    task run();
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", run_seed));
      random_state = random_state ^ (longint'(run_seed) * 64'h2545_F491_4F6C_DD1D);
      for (int k = 0; k < 8; k++)
        void'(random32());
      fading_rate = 0.98304 * core_period_ns;
      power_up();
      case (test_name)
        "workload": test_workload();
        "registers": test_registers();
        "reset_core": test_reset_core();
        "stale_memory": test_stale_memory();
        "reset_reg": test_reset_reg();
        "reset_bus": test_reset_bus();
        "refit": test_refit();
        "fullrate_refit": test_fullrate_refit();
        "estimator": test_estimator();
        "frames": test_frames();
        "generator": test_generator();
        default: fail($sformatf("no test named %s", test_name));
      endcase
      finish_run();
    endtask

    `include "lc_top_tests.svh"

  endclass

  lc_bench bench = new();

  // Clocks and pin processes

  // The three clocks start at unrelated phases and never line up.
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    #0.1234;
    forever begin
      clk_core = 1'b1;
      #(high_ns);
      clk_core = 1'b0;
      #(core_period_ns - high_ns);
    end
  end

  initial begin
    #0.3217;
    forever begin
      clk_bus = 1'b1;
      #0.5;
      clk_bus = 1'b0;
      #0.5;
    end
  end

  initial begin
    #2.7131;
    forever begin
      clk_reg = 1'b1;
      #5.0;
      clk_reg = 1'b0;
      #5.0;
    end
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    core_edge_time = $realtime;
  end

  always @(posedge clk_bus)
    bus_cycle <= bus_cycle + 1;

  always @(posedge clk_reg)
    reg_cycle <= reg_cycle + 1;

  always @(pins_changed) begin
    rst_core_n = core_reset_level;
    rst_bus_n = bus_reset_level;
    rst_reg_n = reg_reset_level;
    cfg_block_id = block_id_level;
  end

  always @(port_changed) begin
    reg_req = port_request;
    reg_we = port_write;
    reg_addr = port_address;
    reg_wdata = port_data;
  end

  always @(negedge clk_core) begin
    bench.core_step();
    for (int s = 0; s < 4; s++) begin
      lnk_valid[s] = drive_valid[s];
      lnk_i[16 * s +: 16] = drive_i[s];
      lnk_q[16 * s +: 16] = drive_q[s];
      lnk_ant[2 * s +: 2] = drive_ant[s];
      lnk_tag[6 * s +: 6] = drive_tag[s];
    end
  end

  always @(negedge clk_bus) begin
    bench.bus_step();
    nbr_in = bus_drive;
  end

  always @(negedge clk_reg)
    bench.port_monitor();

  initial
    bench.host_serve();

  initial begin
    #1.0;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    bench.fail("watchdog: the run did not end in time");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  initial
    bench.run();

endmodule
