// A slice whose busy flag is left out of reset, for the reset check's own test
module lc_slice (
  input         clk_core,
  input         rst_n,
  input         lnk_valid,
  input  [15:0] lnk_i,
  input  [15:0] lnk_q,
  input  [1:0]  lnk_ant,
  input  [5:0]  lnk_tag,
  output reg    imp_valid,
  output [15:0] imp_i,
  output [15:0] imp_q,
  output [1:0]  imp_ant,
  input         fw_valid,
  input  [9:0]  fw_addr,
  input  [31:0] fw_data,
  output reg    fw_busy,
  output reg    tap_valid,
  output [1:0]  tap_ant,
  output [5:0]  tap_tag,
  output [15:0] tap_i,
  output [15:0] tap_q,
  input  [1:0]  cfg_slice_id,
  input  [1:0]  cfg_block_id,
  input  [2:0]  cfg_decim,
  input  [31:0] cfg_seed,
  input         cfg_reseed,
  input         scan_en,
  input  [1:0]  scan_in,
  output [1:0]  scan_out
);

  assign imp_i = lnk_i;
  assign imp_q = lnk_q;
  assign imp_ant = lnk_ant;
  assign tap_ant = lnk_ant;
  assign tap_tag = lnk_tag;
  assign tap_i = 16'd0;
  assign tap_q = 16'd0;
  assign scan_out = 2'd0;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      imp_valid <= 1'b0;
      tap_valid <= 1'b0;
    end else begin
      imp_valid <= lnk_valid;
      tap_valid <= lnk_valid;
    end
  end

  // The fault: the flag toggles on a word but is never cleared.
  always @(posedge clk_core) begin
    fw_busy <= fw_busy ^ fw_valid;
  end

endmodule
