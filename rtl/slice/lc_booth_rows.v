// Radix-4 Booth partial products of one signed product, as carry-save rows.
// Each of the six rows is a selected multiple of the multiplicand with its sign
// bit inverted, so no row needs sign extension. The negate bit of each digit
// sits in the two free columns below the next row, and the last one is left
// to the caller. The rows, the last negate bit and CORRECTION add up to the
// product modulo 2^WIDTH, negated when NEGATE is set.

module lc_booth_rows #(
  parameter integer MULTIPLICAND_WIDTH = 12,
  parameter integer NEGATE = 0,
  parameter integer WIDTH = 25
) (
  input  [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  [11:0]                   multiplier,
  output [6*WIDTH-1:0]            rows,
  output                          last_negative
);

  localparam integer PARTIAL_WIDTH = MULTIPLICAND_WIDTH + 1;

  wire [12:0]              digits = {multiplier, 1'b0};
  wire [PARTIAL_WIDTH-1:0] single = {multiplicand[MULTIPLICAND_WIDTH-1], multiplicand};
  wire [PARTIAL_WIDTH-1:0] double = {multiplicand, 1'b0};
  wire [5:0]               negative;

  genvar digit;
  generate
    for (digit = 0; digit < 6; digit = digit + 1) begin : booth_digit
      wire high = digits[2*digit+2];
      wire middle = digits[2*digit+1];
      wire low = digits[2*digit];
      wire one = middle ^ low;
      wire two = (high & ~middle & ~low) | (~high & middle & low);
      wire [PARTIAL_WIDTH-1:0] magnitude = ({PARTIAL_WIDTH{one}} & single) | ({PARTIAL_WIDTH{two}} & double);
      wire [PARTIAL_WIDTH-1:0] partial = magnitude ^ {PARTIAL_WIDTH{negative[digit]}};
      wire [WIDTH-1:0] row = {{(WIDTH-PARTIAL_WIDTH){1'b0}}, ~partial[PARTIAL_WIDTH-1], partial[PARTIAL_WIDTH-2:0]};

      assign negative[digit] = (NEGATE != 0) ? ~high : high;

      if (digit == 0) begin : first
        assign rows[0 +: WIDTH] = row;
      end else begin : later
        wire [WIDTH-1:0] carried = {{(WIDTH-1){1'b0}}, negative[digit-1]};

        assign rows[WIDTH*digit +: WIDTH] = (row << (2*digit)) | (carried << (2*digit-2));
      end
    end
  endgenerate

  assign last_negative = negative[5];

endmodule
