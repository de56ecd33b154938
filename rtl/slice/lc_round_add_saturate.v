// Impairment scaling at S6 and the sample add at S7.
// The row sum is scaled by 2^-7, rounded half up and saturated to 16 bits, and
// forced to zero for a profile that is not valid. S7 adds it to the delayed
// sample and saturates into the output register, which holds while no valid
// sample leaves.

module lc_round_add_saturate (
  input             clk,
  input             rst_n,
  input      [19:0] sum_real,
  input      [20:0] sum_imag,
  input             profile_valid_e5,
  output     [15:0] impairment_i,
  output     [15:0] impairment_q,
  input             valid_e6,
  input      [1:0]  ant_e6,
  input      [15:0] sample_i_e6,
  input      [15:0] sample_q_e6,
  output reg        imp_valid,
  output reg [15:0] imp_i,
  output reg [15:0] imp_q,
  output reg [1:0]  imp_ant
);

  function [15:0] saturate_20;
    input [19:0] value;
    begin
      if (value[19:15] == 5'b00000 || value[19:15] == 5'b11111)
        saturate_20 = value[15:0];
      else
        saturate_20 = value[19] ? 16'h8000 : 16'h7FFF;
    end
  endfunction

  function [15:0] saturate_17;
    input [16:0] value;
    begin
      if (value[16] == value[15])
        saturate_17 = value[15:0];
      else
        saturate_17 = value[16] ? 16'h8000 : 16'h7FFF;
    end
  endfunction

  // scale and round (S6)
  // The sums arrive from bit 6 of the row sum up, so adding 64 and shifting by
  // 7 becomes adding bit 6 to the bits above it.
  wire [18:0] rounded_real = sum_real[19:1] + {18'd0, sum_real[0]};
  wire [19:0] rounded_imag = sum_imag[20:1] + {19'd0, sum_imag[0]};

  assign impairment_i = profile_valid_e5 ? saturate_20({rounded_real[18], rounded_real}) : 16'd0;
  assign impairment_q = profile_valid_e5 ? saturate_20(rounded_imag) : 16'd0;

  reg [15:0] impairment_i_e6;
  reg [15:0] impairment_q_e6;

  always @(posedge clk) begin
    impairment_i_e6 <= impairment_i;
    impairment_q_e6 <= impairment_q;
  end

  // add and saturate (S7)
  wire [16:0] total_i = {sample_i_e6[15], sample_i_e6} + {impairment_i_e6[15], impairment_i_e6};
  wire [16:0] total_q = {sample_q_e6[15], sample_q_e6} + {impairment_q_e6[15], impairment_q_e6};

  always @(posedge clk) begin
    if (!rst_n)
      imp_valid <= 1'b0;
    else
      imp_valid <= valid_e6;
  end

  // A sample dropped by reset must not reach the data outputs either.
  always @(posedge clk) begin
    if (valid_e6 & rst_n) begin
      imp_i <= saturate_17(total_i);
      imp_q <= saturate_17(total_q);
      imp_ant <= ant_e6;
    end
  end

endmodule
