// Two slices' generator pairs side by side, each pair with its own controls
module gauss_bench (
    input clk,
    input first_rst_n,
    input first_reseed,
    input [31:0] first_seed,
    input [1:0] first_slice_id,
    input [1:0] first_block_id,
    input second_rst_n,
    input second_reseed,
    input [31:0] second_seed,
    input [1:0] second_slice_id,
    input [1:0] second_block_id,
    output [11:0] first_gauss_i,
    output [11:0] first_gauss_q,
    output [11:0] second_gauss_i,
    output [11:0] second_gauss_q
);

lc_gauss #(.UNIT(0)) first_i (
    .clk(clk),
    .rst_n(first_rst_n),
    .reseed(first_reseed),
    .seed(first_seed),
    .slice_id(first_slice_id),
    .block_id(first_block_id),
    .gauss(first_gauss_i)
);

lc_gauss #(.UNIT(1)) first_q (
    .clk(clk),
    .rst_n(first_rst_n),
    .reseed(first_reseed),
    .seed(first_seed),
    .slice_id(first_slice_id),
    .block_id(first_block_id),
    .gauss(first_gauss_q)
);

lc_gauss #(.UNIT(0)) second_i (
    .clk(clk),
    .rst_n(second_rst_n),
    .reseed(second_reseed),
    .seed(second_seed),
    .slice_id(second_slice_id),
    .block_id(second_block_id),
    .gauss(second_gauss_i)
);

lc_gauss #(.UNIT(1)) second_q (
    .clk(clk),
    .rst_n(second_rst_n),
    .reseed(second_reseed),
    .seed(second_seed),
    .slice_id(second_slice_id),
    .block_id(second_block_id),
    .gauss(second_gauss_q)
);

endmodule
