// Arithmetic right shift of the refit accumulator into saturated 25-bit and 24-bit values
module lc_cholesky_window (
    input      [46:0] upper,
    input      [4:0]  offset,
    output     [24:0] value,
    output     [23:0] coefficient,
    output            value_fits,
    output            coefficient_fits
);

    // Bits 52 to 6 of the accumulator come in, so the shift is offset + 6
    wire signed [46:0] operand = upper;
    wire signed [46:0] shifted = operand >>> offset;
    wire               sign = shifted[46];

    assign value_fits = (shifted[46:24] == {23{sign}});
    assign coefficient_fits = (shifted[46:23] == {24{sign}});

    assign value = value_fits ? shifted[24:0] : {sign, {24{~sign}}};
    assign coefficient = coefficient_fits ? shifted[23:0] : {sign, {23{~sign}}};

endmodule
