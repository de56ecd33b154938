// Signed 25x9 multiplier of the refit core, registered at its inputs and output
module lc_cholesky_multiplier (
    input             clk,
    input      [24:0] multiplicand,
    input      [8:0]  multiplier,
    output     [33:0] product
);

    reg signed [24:0] multiplicand_register;
    reg signed [8:0]  multiplier_register;
    reg signed [33:0] product_register;

    always @(posedge clk) begin
        multiplicand_register <= multiplicand;
        multiplier_register <= multiplier;
        product_register <= multiplicand_register * multiplier_register;
    end

    assign product = product_register;

endmodule
