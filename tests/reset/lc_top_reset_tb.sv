// One reset of the block alone from an unknown start (+reset=NAME), with the
// control outputs of its domain watched
`timescale 1ns/1ps

module lc_top_reset_tb;

  localparam integer HOLD_EDGES = 8;
  localparam integer RUN_EDGES = 32;
  localparam integer CORE = 0;
  localparam integer REGISTER = 1;
  localparam integer BUS = 2;

  reg clk_core = 1'b0;
  reg clk_bus = 1'b0;
  reg clk_reg = 1'b0;
  reg rst_core_n = 1'b1;
  reg rst_bus_n = 1'b1;
  reg rst_reg_n = 1'b1;

  string reset_name;
  integer domain = -1;
  integer watch_from = HOLD_EDGES;
  reg watching = 1'b0;
  integer samples = 0;
  integer failures = 0;
  integer unknown [0:6];

  wire imp0_valid;
  wire imp1_valid;
  wire imp2_valid;
  wire imp3_valid;
  wire reg_ack;
  wire reg_err;
  wire [527:0] nbr_out;

  // clocks at their own periods
  always begin
    #0.470 clk_core = 1'b1;
    #0.471 clk_core = 1'b0;
  end

  always #0.5 clk_bus = ~clk_bus;

  always #5 clk_reg = ~clk_reg;

  wire reset_clock = domain == CORE ? clk_core : domain == REGISTER ? clk_reg : clk_bus;

  lc_top dut (
    .clk_core     (clk_core),
    .clk_bus      (clk_bus),
    .clk_reg      (clk_reg),
    .rst_core_n   (rst_core_n),
    .rst_bus_n    (rst_bus_n),
    .rst_reg_n    (rst_reg_n),
    .lnk0_valid   (1'b0),
    .lnk0_i       (16'd0),
    .lnk0_q       (16'd0),
    .lnk0_ant     (2'd0),
    .lnk0_tag     (6'd0),
    .lnk1_valid   (1'b0),
    .lnk1_i       (16'd0),
    .lnk1_q       (16'd0),
    .lnk1_ant     (2'd0),
    .lnk1_tag     (6'd0),
    .lnk2_valid   (1'b0),
    .lnk2_i       (16'd0),
    .lnk2_q       (16'd0),
    .lnk2_ant     (2'd0),
    .lnk2_tag     (6'd0),
    .lnk3_valid   (1'b0),
    .lnk3_i       (16'd0),
    .lnk3_q       (16'd0),
    .lnk3_ant     (2'd0),
    .lnk3_tag     (6'd0),
    .imp0_valid   (imp0_valid),
    .imp0_i       (),
    .imp0_q       (),
    .imp0_ant     (),
    .imp1_valid   (imp1_valid),
    .imp1_i       (),
    .imp1_q       (),
    .imp1_ant     (),
    .imp2_valid   (imp2_valid),
    .imp2_i       (),
    .imp2_q       (),
    .imp2_ant     (),
    .imp3_valid   (imp3_valid),
    .imp3_i       (),
    .imp3_q       (),
    .imp3_ant     (),
    .nbr_in       (528'd0),
    .nbr_out      (nbr_out),
    .reg_req      (1'b0),
    .reg_we       (1'b0),
    .reg_addr     (12'd0),
    .reg_wdata    (32'd0),
    .reg_ack      (reg_ack),
    .reg_err      (reg_err),
    .reg_rdata    (),
    .cfg_block_id (2'd0),
    .scan_en      (1'b0),
    .scan_en_bus  (1'b0),
    .scan_en_reg  (1'b0),
    .scan_in      (13'd0),
    .scan_out     ()
  );

  task automatic drive_reset(input logic level);
    case (domain)
      CORE: rst_core_n = level;
      REGISTER: rst_reg_n = level;
      default: rst_bus_n = level;
    endcase
  endtask

  // The bus reset shows zero from its third edge on, the others are given
  // the interface's minimum hold to act.
  initial begin
    foreach (unknown[index])
      unknown[index] = 0;
    if (!$value$plusargs("reset=%s", reset_name))
      reset_name = "";
    case (reset_name)
      "rst_core_n": domain = CORE;
      "rst_reg_n": domain = REGISTER;
      "rst_bus_n": begin
        domain = BUS;
        watch_from = 3;
      end
      default: begin
        $error("RESET FAIL lc_top: +reset= names no reset of the block ('%s')", reset_name);
        $finish;
      end
    endcase

    repeat (4) @(posedge reset_clock);
    #0.2 drive_reset(1'b0);
    repeat (watch_from) @(posedge reset_clock);
    watching = 1'b1;
    repeat (HOLD_EDGES - watch_from) @(posedge reset_clock);
    #0.2 drive_reset(1'b1);
    repeat (RUN_EDGES) @(posedge reset_clock);
    @(negedge reset_clock);
    watching = 1'b0;

    if (samples > 0 && failures == 0) begin
      case (domain)
        CORE: $display("RESET PASS lc_top rst_core_n: imp0_valid to imp3_valid known in %0d samples", samples);
        REGISTER: $display("RESET PASS lc_top rst_reg_n: reg_ack and reg_err known in %0d samples", samples);
        default: $display("RESET PASS lc_top rst_bus_n: nbr_out zero in %0d samples", samples);
      endcase
    end else begin
      $error("RESET FAIL lc_top %s: %0d faults in %0d samples", reset_name, failures, samples);
    end
    $finish;
  end

  task automatic watch(input integer index, input string name, input logic [527:0] value, input logic zero);
    if ($isunknown(value) || (zero && value != 528'd0)) begin
      if (unknown[index] == 0)
        $display("RESET at %0t ps %s is %0h", $realtime, name, value);
      unknown[index] = unknown[index] + 1;
      failures = failures + 1;
    end
  endtask

  // outputs between edges of the domain's clock
  always @(negedge reset_clock) begin
    if (watching) begin
      samples = samples + 1;
      case (domain)
        CORE: begin
          watch(0, "imp0_valid", imp0_valid, 1'b0);
          watch(1, "imp1_valid", imp1_valid, 1'b0);
          watch(2, "imp2_valid", imp2_valid, 1'b0);
          watch(3, "imp3_valid", imp3_valid, 1'b0);
        end
        REGISTER: begin
          watch(4, "reg_ack", reg_ack, 1'b0);
          watch(5, "reg_err", reg_err, 1'b0);
        end
        default: watch(6, "nbr_out", nbr_out, 1'b1);
      endcase
    end
  end

endmodule
