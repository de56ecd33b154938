// Slice reset alone from an unknown start, with its control outputs watched
`timescale 1ns/1ps

module lc_slice_reset_tb;

  localparam integer HOLD_EDGES = 8;
  localparam integer RUN_EDGES = 32;

  reg clk_core = 1'b0;
  reg rst_n = 1'b1;
  reg watching = 1'b0;
  integer samples = 0;
  integer unknown [0:2];

  wire imp_valid;
  wire tap_valid;
  wire fw_busy;

  // core clock, 941 ps
  always begin
    #0.470 clk_core = 1'b1;
    #0.471 clk_core = 1'b0;
  end

  lc_slice dut (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .lnk_valid    (1'b0),
    .lnk_i        (16'd0),
    .lnk_q        (16'd0),
    .lnk_ant      (2'd0),
    .lnk_tag      (6'd0),
    .imp_valid    (imp_valid),
    .imp_i        (),
    .imp_q        (),
    .imp_ant      (),
    .fw_valid     (1'b0),
    .fw_addr      (10'd0),
    .fw_data      (32'd0),
    .fw_busy      (fw_busy),
    .tap_valid    (tap_valid),
    .tap_ant      (),
    .tap_tag      (),
    .tap_i        (),
    .tap_q        (),
    .cfg_slice_id (2'd0),
    .cfg_block_id (2'd0),
    .cfg_decim    (3'd0),
    .cfg_seed     (32'd0),
    .cfg_reseed   (1'b0),
    .scan_en      (1'b0),
    .scan_in      (2'd0),
    .scan_out     ()
  );

  // The reset falls between edges and is held for the interface's minimum.
  initial begin
    foreach (unknown[index])
      unknown[index] = 0;
    repeat (4) @(posedge clk_core);
    #0.2 rst_n = 1'b0;
    repeat (HOLD_EDGES) @(posedge clk_core);
    watching = 1'b1;
    #0.2 rst_n = 1'b1;
    repeat (RUN_EDGES) @(posedge clk_core);
    @(negedge clk_core);
    watching = 1'b0;
    if (samples > 0 && unknown[0] + unknown[1] + unknown[2] == 0)
      $display("RESET PASS lc_slice rst_n: imp_valid, tap_valid and fw_busy known in %0d samples", samples);
    else
      $error("RESET FAIL lc_slice rst_n: unknown samples of %0d, imp_valid %0d, tap_valid %0d, fw_busy %0d",
             samples, unknown[0], unknown[1], unknown[2]);
    $finish;
  end

  task automatic watch(input integer index, input string name, input logic value);
    if ($isunknown(value)) begin
      if (unknown[index] == 0)
        $display("RESET at %0t ps %s is %b", $realtime, name, value);
      unknown[index] = unknown[index] + 1;
    end
  endtask

  // outputs between edges
  always @(negedge clk_core) begin
    if (watching) begin
      samples = samples + 1;
      watch(0, "imp_valid", imp_valid);
      watch(1, "tap_valid", tap_valid);
      watch(2, "fw_busy", fw_busy);
    end
  end

endmodule
