// Two-flop synchronizer for a level
module lc_sync_bit (
    input  wire clk,
    input  wire data_in,
    output wire data_out
);

    reg capture;
    reg settled;

    always @(posedge clk) begin
        capture <= data_in;
        settled <= capture;
    end

    assign data_out = settled;

endmodule
