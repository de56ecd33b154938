// Core reset fan-out, two register stages to each slice
module lc_reset_fanout (
    input  wire       clk_core,
    input  wire       core_rst_n,
    output wire [3:0] slice_rst_n
);

    reg [3:0] first_stage;
    reg [3:0] second_stage;

    always @(posedge clk_core) begin
        first_stage <= {4{core_rst_n}};
        second_stage <= first_stage;
    end

    assign slice_rst_n = second_stage;

endmodule
