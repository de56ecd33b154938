// Inverse normal CDF, five pipeline stages from uniform to Gaussian code
//
// Bit 31 of the uniform is the sign and bits 30:0 a tail value. We count the
// tail's leading zeros to pick an octave, normalize it, and look up a
// quadratic for that octave (or half octave) in the generated table. The
// quadratic is evaluated in Horner form on the ten fraction bits below the
// leading one and the magnitude is negated for a set sign bit.
module lc_icdf (
    input clk,
    input [31:0] uniform,
    output reg [11:0] gauss
);

// Normalize
wire [30:0] tail = uniform[30:0];
wire zero16 = ~|tail[30:15];
wire [30:0] shifted16 = zero16 ? {tail[14:0], 16'd0} : tail;
wire zero8 = ~|shifted16[30:23];
wire [30:0] shifted8 = zero8 ? {shifted16[22:0], 8'd0} : shifted16;
wire zero4 = ~|shifted8[30:27];
wire [30:0] shifted4 = zero4 ? {shifted8[26:0], 4'd0} : shifted8;
wire zero2 = ~|shifted4[30:29];
wire [30:0] shifted2 = zero2 ? {shifted4[28:0], 2'd0} : shifted4;
wire zero1 = ~shifted2[30];
wire [9:0] normal = zero1 ? shifted2[28:19] : shifted2[29:20];

reg [4:0] octave;
reg [9:0] fraction;
reg negative;

always @(posedge clk) begin
    octave <= {zero16, zero8, zero4, zero2, zero1};
    fraction <= normal;
    negative <= uniform[31];
end

// Coefficient lookup
wire [30:0] coefficients;

lc_icdf_table coefficient_table (
    .index({octave, fraction[9]}),
    .coefficients(coefficients)
);

reg [13:0] offset;
reg [9:0] slope;
reg [6:0] curve;
reg [9:0] table_fraction;
reg table_negative;

always @(posedge clk) begin
    offset <= coefficients[30:17];
    slope <= coefficients[16:7];
    curve <= coefficients[6:0];
    table_fraction <= fraction;
    table_negative <= negative;
end

// Slope at the fraction
wire [12:0] curve_term = curve * table_fraction[9:4];
wire [9:0] adjusted_next = slope - {2'd0, curve_term[12:5]};

reg [9:0] adjusted;
reg [13:0] adjusted_offset;
reg [9:0] adjusted_fraction;
reg adjusted_negative;

always @(posedge clk) begin
    adjusted <= adjusted_next;
    adjusted_offset <= offset;
    adjusted_fraction <= table_fraction;
    adjusted_negative <= table_negative;
end

// Magnitude, rounded by the offset's built-in half LSB
wire [19:0] product = adjusted * adjusted_fraction;
wire [22:0] difference = {adjusted_offset, 9'd0} - {3'd0, product};

reg [10:0] magnitude;
reg magnitude_negative;

always @(posedge clk) begin
    magnitude <= difference[22:12];
    magnitude_negative <= adjusted_negative;
end

// Sign
always @(posedge clk) begin
    gauss <= magnitude_negative ? -{1'b0, magnitude} : {1'b0, magnitude};
end

endmodule
