// Exact complex product of one 12+12-bit factor coefficient and one 12+12-bit
// Gaussian sample. The coefficient is registered at E2 straight from the SRAM
// output. S3 compresses the partial products of the two real products of each
// output component to carry-save form, and S4 adds sum and carry.
// MULTS_PER_PRODUCT = 3 selects the Gauss form, which shares one of its three
// real products between the components and gives the same result.

module lc_complex_multiplier #(
  parameter integer MULTS_PER_PRODUCT = 4
) (
  input             clk,
  input      [23:0] coefficient,
  input      [23:0] noise,
  output reg [23:0] product_real,
  output reg [24:0] product_imag
);

  // The real part fits in 24 bits, the imaginary part needs 25 (2^23 when
  // every operand is -2048), and each tree works modulo its own width.
  localparam integer WIDTH = 25;
  localparam integer REAL_WIDTH = 24;

  // factor register (E2)
  reg [23:0] factor;

  always @(posedge clk) begin
    factor <= coefficient;
  end

  wire [11:0] factor_real = factor[11:0];
  wire [11:0] factor_imag = factor[23:12];
  wire [11:0] noise_real = noise[11:0];
  wire [11:0] noise_imag = noise[23:12];

  // partial products (S3)
  wire [12*REAL_WIDTH-1:0] real_products;
  wire [12*WIDTH-1:0]      imag_products;
  wire [1:0]               real_last;
  wire [1:0]               imag_last;

  generate
    if (MULTS_PER_PRODUCT == 3) begin : gauss_form
      // real = (cr + ci) wr - (wr + wi) ci, imag = (cr + ci) wr + (wi - wr) cr
      wire [12:0] factor_sum = {factor_real[11], factor_real} + {factor_imag[11], factor_imag};
      wire [12:0] noise_sum = {noise_real[11], noise_real} + {noise_imag[11], noise_imag};
      wire [12:0] noise_difference = {noise_imag[11], noise_imag} - {noise_real[11], noise_real};
      wire [6*WIDTH-1:0]      shared_rows;
      wire [6*REAL_WIDTH-1:0] real_only_rows;
      wire [6*WIDTH-1:0]      imag_only_rows;
      wire                    shared_last;

      lc_booth_rows #(.MULTIPLICAND_WIDTH(13), .NEGATE(0), .WIDTH(WIDTH)) u_shared (
        .multiplicand  (factor_sum),
        .multiplier    (noise_real),
        .rows          (shared_rows),
        .last_negative (shared_last)
      );

      lc_booth_rows #(.MULTIPLICAND_WIDTH(13), .NEGATE(1), .WIDTH(REAL_WIDTH)) u_real_only (
        .multiplicand  (noise_sum),
        .multiplier    (factor_imag),
        .rows          (real_only_rows),
        .last_negative (real_last[1])
      );

      lc_booth_rows #(.MULTIPLICAND_WIDTH(13), .NEGATE(0), .WIDTH(WIDTH)) u_imag_only (
        .multiplicand  (noise_difference),
        .multiplier    (factor_real),
        .rows          (imag_only_rows),
        .last_negative (imag_last[1])
      );

      // shared rows cut to the real width
      genvar index;
      for (index = 0; index < 6; index = index + 1) begin : real_cut
        assign real_products[REAL_WIDTH*index +: REAL_WIDTH] = shared_rows[WIDTH*index +: REAL_WIDTH];
      end

      assign real_products[12*REAL_WIDTH-1:6*REAL_WIDTH] = real_only_rows;
      assign imag_products = {imag_only_rows, shared_rows};
      assign real_last[0] = shared_last;
      assign imag_last[0] = shared_last;
    end else begin : direct_form
      // real = cr wr - ci wi, imag = cr wi + ci wr
      wire [6*REAL_WIDTH-1:0] real_real_rows;
      wire [6*REAL_WIDTH-1:0] imag_imag_rows;
      wire [6*WIDTH-1:0]      real_imag_rows;
      wire [6*WIDTH-1:0]      imag_real_rows;

      lc_booth_rows #(.MULTIPLICAND_WIDTH(12), .NEGATE(0), .WIDTH(REAL_WIDTH)) u_real_real (
        .multiplicand  (factor_real),
        .multiplier    (noise_real),
        .rows          (real_real_rows),
        .last_negative (real_last[0])
      );

      lc_booth_rows #(.MULTIPLICAND_WIDTH(12), .NEGATE(1), .WIDTH(REAL_WIDTH)) u_imag_imag (
        .multiplicand  (factor_imag),
        .multiplier    (noise_imag),
        .rows          (imag_imag_rows),
        .last_negative (real_last[1])
      );

      lc_booth_rows #(.MULTIPLICAND_WIDTH(12), .NEGATE(0), .WIDTH(WIDTH)) u_real_imag (
        .multiplicand  (factor_real),
        .multiplier    (noise_imag),
        .rows          (real_imag_rows),
        .last_negative (imag_last[0])
      );

      lc_booth_rows #(.MULTIPLICAND_WIDTH(12), .NEGATE(0), .WIDTH(WIDTH)) u_imag_real (
        .multiplicand  (factor_imag),
        .multiplier    (noise_real),
        .rows          (imag_real_rows),
        .last_negative (imag_last[1])
      );

      assign real_products = {imag_imag_rows, real_real_rows};
      assign imag_products = {imag_real_rows, real_imag_rows};
    end
  endgenerate

  // constant row
  // Each product carries its six inverted sign weights, 2^MULTIPLICAND times
  // (1 + 4 + ... + 4^5), which we take back here for both products at once.
  // The two last negate bits are half-added into the free columns 10 and 11.
  localparam integer MULTIPLICAND = (MULTS_PER_PRODUCT == 3) ? 13 : 12;
  localparam [REAL_WIDTH-1:0] REAL_CORRECTION = {REAL_WIDTH{1'b0}} - (2730 << MULTIPLICAND);
  localparam [WIDTH-1:0] IMAG_CORRECTION = {WIDTH{1'b0}} - (2730 << MULTIPLICAND);

  wire [REAL_WIDTH-1:0] real_constant = REAL_CORRECTION | {{(REAL_WIDTH-12){1'b0}}, &real_last, ^real_last, 10'd0};
  wire [WIDTH-1:0]      imag_constant = IMAG_CORRECTION | {{(WIDTH-12){1'b0}}, &imag_last, ^imag_last, 10'd0};
  wire [13*REAL_WIDTH-1:0] real_rows = {real_constant, real_products};
  wire [13*WIDTH-1:0]      imag_rows = {imag_constant, imag_products};

  // carry-save compression (S3)
  wire [REAL_WIDTH-1:0] real_sum;
  wire [REAL_WIDTH-1:0] real_carry;
  wire [WIDTH-1:0]      imag_sum;
  wire [WIDTH-1:0]      imag_carry;

  lc_carry_save_tree #(.ROWS(13), .WIDTH(REAL_WIDTH)) u_real_tree (
    .rows  (real_rows),
    .sum   (real_sum),
    .carry (real_carry)
  );

  lc_carry_save_tree #(.ROWS(13), .WIDTH(WIDTH)) u_imag_tree (
    .rows  (imag_rows),
    .sum   (imag_sum),
    .carry (imag_carry)
  );

  // Columns 0 and 1 hold too few bits to carry into the final carry row, so
  // its three lowest bits are always zero and we leave them out.
  reg [REAL_WIDTH-1:0] real_sum_e3;
  reg [REAL_WIDTH-1:3] real_carry_e3;
  reg [WIDTH-1:0]      imag_sum_e3;
  reg [WIDTH-1:3]      imag_carry_e3;

  always @(posedge clk) begin
    real_sum_e3 <= real_sum;
    real_carry_e3 <= real_carry[REAL_WIDTH-1:3];
    imag_sum_e3 <= imag_sum;
    imag_carry_e3 <= imag_carry[WIDTH-1:3];
  end

  // carry-propagate add (S4)
  always @(posedge clk) begin
    product_real <= real_sum_e3 + {real_carry_e3, 3'b000};
    product_imag <= imag_sum_e3 + {imag_carry_e3, 3'b000};
  end

endmodule
