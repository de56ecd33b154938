// Simulation model of the kit's 256x32 SRAM macro with a plain write.
// The kit's own model ORs a write into the old word, so a rewritten factor row
// would read as old OR new. The read is registered, returns the old word in a
// write cycle and holds while ce_in is low.

module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [31:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [31:0] wd_in;
  input             clk;
  input             ce_in;

  reg [31:0] memory [0:255];

  // A run that passes +fill_256x32=HEX starts with that word at every address.
  // The initial block runs after the simulator's own random or all-ones fill,
  // so the word is still there at the first reset. With +fill_edge=N as well,
  // the words are loaded at the falling edge after the N-th rising edge of
  // clk instead, so that the writes a reset still allows come before them.
  reg [31:0] fill;
  integer word;
  integer fill_edge;

  initial begin
    if ($value$plusargs("fill_256x32=%h", fill)) begin
      if ($value$plusargs("fill_edge=%d", fill_edge)) begin
        repeat (fill_edge)
          @(posedge clk);
        @(negedge clk);
      end
      for (word = 0; word < 256; word = word + 1)
        memory[word] = fill;
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
  end

endmodule
