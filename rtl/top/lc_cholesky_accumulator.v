// 53-bit accumulator of the refit core
module lc_cholesky_accumulator (
    input             clk,
    input             enable,
    input             start,
    input      [52:0] start_value,
    input             negate,
    input      [2:0]  align,
    input      [33:0] product,
    output     [52:0] value
);

    reg  [52:0] total;
    reg  [52:0] addend;
    wire [52:0] extended = {{19{product[33]}}, product};
    wire [52:0] base = start ? start_value : total;

    // Product weights 2^0 to 2^20 in steps of 4
    always @(*) begin
        case (align)
            3'd0: addend = extended;
            3'd1: addend = {extended[48:0], 4'd0};
            3'd2: addend = {extended[44:0], 8'd0};
            3'd3: addend = {extended[40:0], 12'd0};
            3'd4: addend = {extended[36:0], 16'd0};
            default: addend = {extended[32:0], 20'd0};
        endcase
    end

    always @(posedge clk) begin
        if (enable) begin
            if (negate) begin
                total <= base - addend;
            end else begin
                total <= base + addend;
            end
        end
    end

    assign value = total;

endmodule
