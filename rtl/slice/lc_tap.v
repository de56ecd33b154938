// Estimator tap: frame numbering, decimation and the tap register at E6.
// Frames are counted from 0 after reset at each valid antenna-0 sample, and a
// frame is tapped when the low cfg_decim bits of its number are zero. Every
// sample of a tapped frame shows its impairment on the tap one cycle before it
// leaves the slice, and the tap outputs hold in between.

module lc_tap (
  input             clk,
  input             rst_n,
  input             valid_e0,
  input      [1:0]  ant_e0,
  input      [5:0]  tag_e0,
  input      [2:0]  cfg_decim,
  input             valid_e5,
  input      [1:0]  ant_e5,
  input      [15:0] impairment_i,
  input      [15:0] impairment_q,
  output reg        tap_valid,
  output reg [1:0]  tap_ant,
  output reg [5:0]  tap_tag,
  output reg [15:0] tap_i,
  output reg [15:0] tap_q
);

  // decimation, sampled with the link sum
  reg [2:0] decimation_e0;

  always @(posedge clk) begin
    decimation_e0 <= cfg_decim;
  end

  // frame numbering (S1)
  // Seven bits are enough because decimation never exceeds 2^7 frames.
  wire       frame_start = valid_e0 & (ant_e0 == 2'd0);
  wire [6:0] decimation_mask = ~(7'h7F << decimation_e0);

  reg [6:0] frame_number;
  reg       frame_tapped;

  always @(posedge clk) begin
    if (!rst_n) begin
      frame_number <= 7'd0;
      frame_tapped <= 1'b0;
    end else if (frame_start) begin
      frame_number <= frame_number + 7'd1;
      frame_tapped <= (frame_number & decimation_mask) == 7'd0;
    end
  end

  // tap bit and tag, E2 to E5
  reg [3:0]  tapped_stages;
  reg [29:0] tag_stages;

  always @(posedge clk) begin
    tapped_stages <= {tapped_stages[2:0], frame_tapped};
    tag_stages <= {tag_stages[23:0], tag_e0};
  end

  // tap register (E6)
  wire tapped_e5 = valid_e5 & tapped_stages[3];

  always @(posedge clk) begin
    if (!rst_n)
      tap_valid <= 1'b0;
    else
      tap_valid <= tapped_e5;
  end

  always @(posedge clk) begin
    if (tapped_e5 & rst_n) begin
      tap_ant <= ant_e5;
      tap_tag <= tag_stages[29:24];
      tap_i <= impairment_i;
      tap_q <= impairment_q;
    end
  end

endmodule
