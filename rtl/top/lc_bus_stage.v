// Neighbour bus, two register stages on the bus clock
module lc_bus_stage (
    input  wire         clk_bus,
    input  wire         rst_n,
    input  wire [527:0] bus_in,
    output wire [527:0] bus_out
);

    reg [527:0] west_stage;
    reg [527:0] east_stage;

    always @(posedge clk_bus) begin
        if (!rst_n) begin
            west_stage <= 528'd0;
            east_stage <= 528'd0;
        end else begin
            west_stage <= bus_in;
            east_stage <= west_stage;
        end
    end

    assign bus_out = east_stage;

endmodule
