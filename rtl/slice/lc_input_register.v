// Link sum capture at the north pins (rank E0)

module lc_input_register (
  input             clk,
  input             rst_n,
  input             lnk_valid,
  input      [15:0] lnk_i,
  input      [15:0] lnk_q,
  input      [1:0]  lnk_ant,
  input      [5:0]  lnk_tag,
  output reg        valid,
  output reg [15:0] sample_i,
  output reg [15:0] sample_q,
  output reg [1:0]  ant,
  output reg [5:0]  tag
);

  always @(posedge clk) begin
    if (!rst_n)
      valid <= 1'b0;
    else
      valid <= lnk_valid;
  end

  always @(posedge clk) begin
    sample_i <= lnk_i;
    sample_q <= lnk_q;
    ant <= lnk_ant;
    tag <= lnk_tag;
  end

endmodule
