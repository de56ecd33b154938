// Gaussian generator unit: taus88 uniform source and inverse CDF
module lc_gauss #(
    parameter UNIT = 0
) (
    input clk,
    input rst_n,
    input reseed,
    input [31:0] seed,
    input [1:0] slice_id,
    input [1:0] block_id,
    output [11:0] gauss
);

localparam [0:0] UNIT_BIT = UNIT;

wire load = ~rst_n | reseed;
wire [4:0] id = {block_id, slice_id, UNIT_BIT};

// Seed words, with the forced bits that keep each component off its zero cycle
wire [31:0] seed1 = (seed ^ 32'h2545F491 ^ {22'd0, id, 5'd0}) | 32'h00000002;
wire [31:0] seed2 = ({seed[20:0], seed[31:21]} ^ 32'h6C8E9CF5 ^ {10'd0, id, 17'd0}) | 32'h00000008;
wire [31:0] seed3 = ({seed[9:0], seed[31:10]} ^ 32'h9E3779B9 ^ {1'd0, id, 26'd0}) | 32'h00000010;

wire [31:0] uniform;

lc_taus88 source (
    .clk(clk),
    .load(load),
    .seed1(seed1),
    .seed2(seed2),
    .seed3(seed3),
    .uniform(uniform)
);

lc_icdf inverse (
    .clk(clk),
    .uniform(uniform),
    .gauss(gauss)
);

endmodule
