// Profile buffer and row writer of the factor memory.
// We take one profile as twelve words, word 0 only while fw_busy is low and
// words 1 to 11 only after word 0, and hold them all so that the refit engine
// can move on to another slice. A row goes to the SRAMs as soon as its three
// words are held, in a cycle that the read side leaves free, rows in order.
// Writing row 3 ends the profile and drops fw_busy in the next cycle.

module lc_factor_write_port (
  input             clk,
  input             rst_n,
  input             fw_valid,
  input      [9:0]  fw_addr,
  input      [31:0] fw_data,
  output reg        fw_busy,
  input             write_slot,
  output            write_enable,
  output     [7:0]  write_address,
  output     [95:0] write_data,
  output            profile_written,
  output     [5:0]  write_profile
);

  wire [3:0] word = fw_addr[3:0];

  reg [383:0] buffer;
  reg [11:0]  held;
  reg [5:0]   profile;
  reg [1:0]   row;

  // word acceptance
  wire take_first = fw_valid & ~fw_busy & (word == 4'd0);
  wire take_next = fw_valid & held[0] & (word != 4'd0);

  // profile buffer
  genvar slot;
  generate
    for (slot = 0; slot < 12; slot = slot + 1) begin : word_slot
      wire take = (slot == 0) ? take_first : take_next;
      wire load = take & (word == slot);

      always @(posedge clk) begin
        if (load)
          buffer[32*slot +: 32] <= fw_data;
      end

      always @(posedge clk) begin
        if (!rst_n)
          held[slot] <= 1'b0;
        else if (profile_written)
          held[slot] <= 1'b0;
        else if (load)
          held[slot] <= 1'b1;
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (take_first)
      profile <= fw_addr[9:4];
  end

  // row writer
  wire [2:0] row_words = held[3*row +: 3];
  wire       row_ready = &row_words;

  assign write_enable = row_ready & write_slot;
  assign profile_written = write_enable & (row == 2'd3);
  assign write_address = {profile, row};
  assign write_data = buffer[96*row +: 96];
  assign write_profile = profile;

  always @(posedge clk) begin
    if (!rst_n)
      row <= 2'd0;
    else if (write_enable)
      row <= row + 2'd1;
  end

  // busy flag
  // It stays high for one cycle after reset with no word held, so a word
  // sent in that cycle is dropped like one sent during reset.
  always @(posedge clk) begin
    if (!rst_n)
      fw_busy <= 1'b1;
    else
      fw_busy <= take_first | (held[0] & ~profile_written);
  end

endmodule
