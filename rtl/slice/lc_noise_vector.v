// Four most recent complex Gaussian samples and the frame's active vector

module lc_noise_vector (
  input             clk,
  input             rst_n,
  input      [11:0] gauss_i,
  input      [11:0] gauss_q,
  input             load,
  output reg [95:0] active
);

  // entry j in bits 24j+23 to 24j, imaginary above real, newest in entry 0
  reg [95:0] history;

  always @(posedge clk) begin
    if (!rst_n)
      history <= 96'd0;
    else
      history <= {history[71:0], gauss_q, gauss_i};
  end

  always @(posedge clk) begin
    if (!rst_n)
      active <= 96'd0;
    else if (load)
      active <= history;
  end

endmodule
