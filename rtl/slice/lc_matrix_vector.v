// Four complex multipliers and the adder tree, one factor row per cycle.
// Each multiplier registers its own 24-bit coefficient from the SRAM output
// before any fan-out. The row sum is exact in 26 bits for the real part and 27
// for the imaginary part, and we register it from bit 6 up at E5.

module lc_matrix_vector #(
  parameter integer MULTS_PER_PRODUCT = 4
) (
  input             clk,
  input      [95:0] row,
  input      [95:0] noise,
  output reg [19:0] sum_real,
  output reg [20:0] sum_imag
);

  wire [95:0] products_real;
  wire [99:0] products_imag;

  genvar column;
  generate
    for (column = 0; column < 4; column = column + 1) begin : multiplier
      lc_complex_multiplier #(.MULTS_PER_PRODUCT(MULTS_PER_PRODUCT)) u_product (
        .clk          (clk),
        .coefficient  (row[24*column +: 24]),
        .noise        (noise[24*column +: 24]),
        .product_real (products_real[24*column +: 24]),
        .product_imag (products_imag[25*column +: 25])
      );
    end
  endgenerate

  // adder tree (S5)
  wire [25:0] real_0 = {{2{products_real[23]}}, products_real[23:0]};
  wire [25:0] real_1 = {{2{products_real[47]}}, products_real[47:24]};
  wire [25:0] real_2 = {{2{products_real[71]}}, products_real[71:48]};
  wire [25:0] real_3 = {{2{products_real[95]}}, products_real[95:72]};
  wire [26:0] imag_0 = {{2{products_imag[24]}}, products_imag[24:0]};
  wire [26:0] imag_1 = {{2{products_imag[49]}}, products_imag[49:25]};
  wire [26:0] imag_2 = {{2{products_imag[74]}}, products_imag[74:50]};
  wire [26:0] imag_3 = {{2{products_imag[99]}}, products_imag[99:75]};
  wire [25:0] total_real = (real_0 + real_1) + (real_2 + real_3);
  wire [26:0] total_imag = (imag_0 + imag_1) + (imag_2 + imag_3);

  // Bits 5 to 0 cannot change the rounded impairment, so we drop them here.
  always @(posedge clk) begin
    sum_real <= total_real[25:6];
    sum_imag <= total_imag[26:6];
  end

endmodule
